# Bank partition: sign-off configuration
include = "signoff/atc_bank.limits.toml"
design = "designs/atc_bank.json"
patience = 3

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

# Scan chains pass between banks through a lockup latch that opens half a cycle late
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12.0

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12.0

# Partition budgets: the top takes the larger share of each boundary cycle
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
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
