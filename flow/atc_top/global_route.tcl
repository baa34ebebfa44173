# Top global route

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/atc_top/settings.tcl
source $flow_dir/atc_top/clock.tcl
source $flow_dir/atc_top/boundary.tcl
source $flow_dir/atc_top/hold_legs.tcl

read_kit_views $macro_lefs $corner_macro_libs
read_db $::env(CLOCKED)
set ::clock_tree_built 1
tighten_outputs
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers_top -clock $htree_layers
apply_htree_hook

set block [ord::get_db_block]

# Route
# The router stops with an error if overflow remains, and writes a
# congestion report only then, so an earlier run's reports are removed first.
file delete $results/atc_top_congestion.rpt $results/atc_top_congestion_repair.rpt
global_route -congestion_report_file $results/atc_top_congestion.rpt -verbose

# Report timing before repair
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports $scan_enable]
report_worst_slack -max -digits 1
report_tns -digits 1
unset_case_analysis [get_ports $scan_enable]
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Hold the top's side of the partition budgets in the repairs below
hold_budget_shares

# Repair timing on the routes
# Setup is repaired in the functional mode and hold with scan_en free, as
# after the clock tree.
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup
unset_case_analysis [get_ports $scan_enable]
repair_hold_on_legs $hold_margin

# Repair slew again after hold repair
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/atc_top_congestion_repair.rpt

# Stop on overflow after the repairs
# The incremental route only warns when overflow remains, but it writes its
# congestion report only then as well.
if {[file exists $results/atc_top_congestion_repair.rpt]} {
  error "overflow remains after the incremental route, see $results/atc_top_congestion_repair.rpt"
}

# Check
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_endpoints
check_macros
check_supplies

save_stage 10_global_route

# Report the layers of the H-tree's guides
# The tree is meant to stay on its own layers, so guides on any other layer
# are counted here.
set tree_layers [layer_range $htree_layers]
set report [open $results/atc_top_htree_guides.rpt w]
puts $report [format "%-28s %s" net "guides by layer"]
foreach net [htree_nets] {
  set layers [dict create]
  foreach guide [$net getGuides] {
    dict incr layers [[$guide getLayer] getName]
  }
  set outside [dict filter $layers script {layer count} {expr {$layer ni $tree_layers}}]
  puts $report [format "%-28s %s%s" [$net getName] $layers \
    [expr {[dict size $outside] ? "  (off the tree's layers)" : ""}]]
}
close $report
set report [open $results/atc_top_htree_guides.rpt]
puts [read $report]
close $report

# Report timing, the boundary paths and area
# Setup is reported in the functional mode and hold with scan_en free.
relax_outputs
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports $scan_enable]
report_placement $results/atc_top_global_route.rpt
report_boundary_paths $results/atc_top_global_route_boundary.rpt
unset_case_analysis [get_ports $scan_enable]
report_tree_and_hold $results/atc_top_global_route.rpt
report_hold_buffers $results/atc_top_global_route.rpt
