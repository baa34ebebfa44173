# Top level: sign-off configuration
include = ["signoff/atc_top.limits.toml", "signoff/atc_top.power.toml"]
design = "designs/atc_top.json"
patience = 4

# Release 2.0's speed grade: 1.2 GHz
[[goal]]
figure = "period_ns"
max = 0.833

# Release 2.1's power recovery, on the workload at TT
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 12.8

[[goal]]
figure = "power_mw"
max = 140

[files]
synth = "build/atc_top/synth/atc_top.v"
def = "build/atc_top/final/atc_top.def"
gds = "build/atc_top/final/atc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/atc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atc_top.shift.sdc"]

[[macro]]
name = "atc_bank"
lef = "build/atc_bank/abstract/atc_bank.lef"
gds = "build/atc_bank/final/atc_bank.gds"
lib = { slow = "build/atc_bank/abstract/atc_bank_slow.lib", fast = "build/atc_bank/abstract/atc_bank_fast.lib", typical = "build/atc_bank/abstract/atc_bank_typical.lib" }
report = "build/signoff/atc_bank/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0, scan_in = 0, "u_bank2/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after synthesis by the layout flow; scan_in carries no data while scan_en is low, so it is held in the functional comparison, and so is bank 2's scan_in, which the layout feeds from the head latches in place of the port"

[[allow]]
what = "unread_input"
names = [
    "reg_addr[0]", "reg_addr[1]",
    "reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]",
    "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]",
    "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]",
    "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"
]
reason = "registers sit at word addresses, so the two byte-address bits are ignored, and the only writable bit is CONTROL's FLUSH (reg_wdata[0], read and so not listed); counters clear on any write, whatever its data"

# The functional constraints take the setup of scan_in out, so its head latches count as a crossing there
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["scan_head_*"]
modes = ["func"]
reason = "scan_in is a test input that carries no data while scan_en is low, so the func constraints take its setup out; in shift it is timed against clk into the head latch, which opens on the falling edge"

[[allow]]
what = "latch"
names = ["scan_head_*"]
reason = "each scan chain enters the first bank through a lockup latch, so that every bank takes scan_in half a cycle after the edge, as its budget assumes"
