# Top placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/atc_top/settings.tcl

read_kit $macro_lefs $macro_libs
open_stage 2_power
set_routing_layers -signal $signal_layers_top -clock $clock_layers

# Spread the cells with timing
global_placement -timing_driven -density $place_density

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
check_endpoints
check_macros
check_supplies

save_stage 3_place

# Report timing and area
estimate_parasitics -placement
report_placement $results/atc_top_place.rpt

# Write the placed top
write_def $results/atc_top.def
write_verilog $results/atc_top.v
