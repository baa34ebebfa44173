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

# Partition budgets: the top takes the larger share of each boundary cycle
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after synthesis by the layout flow"
