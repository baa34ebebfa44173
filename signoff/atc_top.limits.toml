# Top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000

# The specification's 3% per rail is shared: 0.5% in the bank, 2.5% at the top
[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_32x46 = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# West edge: lookup request
[[timing.port]]
name = ["lookup_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]

# East edge: result, invalidation, completion, fill
[[timing.port]]
name = ["result_*", "inval_*", "cpl_*", "fill_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.420]

# South edge: register port, reset and scan
[[timing.port]]
name = ["reg_*", "rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Scan shift: tester budgets as a share of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every port and mode: outside driver and load
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Workload figures printed by the testbench
[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 9

[[goal]]
figure = "bench_max_invalidation_cycles"
max = 1100

# Outline at RTL freeze: four banks, the spine and channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 85000
