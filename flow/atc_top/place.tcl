# Top placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/atc_top/settings.tcl
source $flow_dir/atc_top/boundary.tcl

read_kit $macro_lefs $macro_libs
open_stage 5_scan_stitch
set_routing_layers -signal $signal_layers_top -clock $clock_layers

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

# Report timing and area before timing repair
# Setup is judged with scan_en held low, as the func mode holds it. Shift
# runs at 10 ns, so scan enable paths never bind there.
set_case_analysis 0 [get_ports $scan_enable]
estimate_parasitics -placement
report_placement $results/atc_top_place.rpt
report_boundary_paths $results/atc_top_place_boundary.rpt
