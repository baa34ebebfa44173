# Bank partition: sign-off configuration
include = "signoff/atc_bank.limits.toml"
design = "designs/atc_bank.json"
patience = 3

# Release 2.0's speed grade: 1.2 GHz
[[goal]]
figure = "period_ns"
max = 0.833

# Release 2.1's power recovery, on the workload at TT
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 3.6

[[goal]]
figure = "power_mw"

[files]
synth = "build/atc_bank/synth/atc_bank.v"
def = "build/atc_bank/final/atc_bank.def"
gds = "build/atc_bank/final/atc_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/atc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atc_bank.shift.sdc"]

# Partition budgets, as the constraints' budget table gives them
[[timing.port]]
name = ["req_valid", "req_fill"]
modes = ["func"]
input_ns = [0.010, 0.395]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12.0

[[timing.port]]
name = ["req_vpn*", "req_pasid*", "fill_size*", "fill_ppn*", "fill_perm*"]
modes = ["func"]
input_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12.0

[[timing.port]]
name = ["sweep_load", "sweep_start", "clear_all"]
modes = ["func"]
input_ns = [0.015, 0.490]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12.0

[[timing.port]]
name = ["sweep_index*", "sweep_base*", "sweep_size*", "sweep_pasid*"]
modes = ["func"]
input_ns = [0.020, 0.585]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12.0

[[timing.port]]
name = ["rst_n", "scan_en"]
modes = ["func"]
input_ns = [0.035, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12.0

# Scan chains pass between banks through a lockup latch that opens half a cycle late
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.345, 0.700]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12.0

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [4.900, 5.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12.0

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [-4.900, 4.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.100, 0.150]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12.0

[[timing.port]]
name = ["rsp_valid", "rsp_hit", "rsp_ppn*", "rsp_perm*"]
modes = ["func"]
output_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12.0

[[timing.port]]
name = ["sweep_done"]
modes = ["func"]
output_ns = [0.0, 0.540]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.385]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [1, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after synthesis by the layout flow"

# The top's queue memory, simulated where the bank is tested inside the top
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain leaves the bank through a lockup latch, because neighbouring banks sit on different clock branches"
