# Bank global route

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/atc_bank/settings.tcl

read_kit_corners $macro_lefs $macro_libs
read_db $results/8_clock_tree.odb
set ::clock_tree_built 1
read_timing
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers_bank -clock $clock_layers

# Route
# The router stops with an error if overflow remains.
global_route -congestion_report_file $results/atc_bank_congestion.rpt -verbose

# Repair timing on the routes
# Setup is repaired in the functional mode and hold with scan_en free, as
# after the clock tree.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/atc_bank_congestion_repair.rpt

# Check
check_placement -verbose
global_connect
check_macros
check_supplies

save_stage 9_global_route

# Report timing, the tree and area
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports $scan_enable]
report_placement $results/atc_bank_global_route.rpt
unset_case_analysis [get_ports $scan_enable]
report_tree_and_hold $results/atc_bank_global_route.rpt
report_hold_buffers $results/atc_bank_global_route.rpt
