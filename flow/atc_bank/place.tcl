# Bank placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/atc_bank/settings.tcl

read_kit $macro_lefs $macro_libs
open_stage 5_scan_stitch
set_routing_layers -signal $signal_layers_bank -clock $clock_layers

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 6_place

# Report timing, area and scan
estimate_parasitics -placement
report_placement $results/atc_bank_place.rpt

# Write the placed bank
write_def $results/atc_bank.def
write_verilog $results/atc_bank.v
