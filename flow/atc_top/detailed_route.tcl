# Top detailed route and fill

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/atc_top/settings.tcl
source $flow_dir/atc_top/clock.tcl
source $flow_dir/atc_top/boundary.tcl

read_kit_views $macro_lefs $corner_macro_libs
read_db $::env(ROUTED)
set ::clock_tree_built 1
read_timing
set_routing_layers -signal $signal_layers_top -clock $htree_layers
apply_htree_hook

# Route
set signal_bottom [lindex [split $signal_layers_top -] 0]
set signal_top [lindex [split $signal_layers_top -] 1]
detailed_route -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top \
  -output_drc $results/atc_top_route_drc.rpt -verbose 1

# Count the markers left
# The stage goes on to the final files, because sign-off's routing check
# judges them afresh.
set in [open $results/atc_top_route_drc.rpt]
set markers [regexp -all {violation type} [read $in]]
close $in
puts "$markers routing violations left"

# Check antennas
# The kit's LEF has no antenna rules, so the check should find nothing, and
# the kit has no diode to repair with.
set antennas [check_antennas -report_file $results/atc_top_antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations, and the kit has no diode cell"
}

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the routed top
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 11_detailed_route

# Extract and report
# Setup is reported in the functional mode and hold with scan_en free.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/11_detailed_route.spef
read_spef $results/11_detailed_route.spef
set_case_analysis 0 [get_ports $scan_enable]
report_placement $results/atc_top_detailed_route.rpt
report_boundary_paths $results/atc_top_detailed_route_boundary.rpt
unset_case_analysis [get_ports $scan_enable]
report_tree_and_hold $results/atc_top_detailed_route.rpt
report_hold_buffers $results/atc_top_detailed_route.rpt
