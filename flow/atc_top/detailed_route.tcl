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

# Route the H-tree first, alone
# In release 1.0 the router took the tree with all other nets, and the arms
# wove round the spine's signals on M6: the west arm took 41 um of M7 and
# the east arm 30 um, which spread the taps by 11.5 ps at SS. Routed alone,
# each arm runs straight on one M6 track between the M8 straps and drops on
# one M7 column, as the mirror image of the other. The other nets are then
# routed round the tree's wires, which are held fixed for that route.
route_htree_alone $signal_layers_top $results/atc_top_htree_drc.rpt
report_htree_wires

# Route
route_in_detail_round_htree $signal_layers_top $results/atc_top_route_drc.rpt
report_htree_wires

# Check antennas
check_no_antennas $results/atc_top_antenna.rpt

# Fill the rows
fill_rows $fill_cells

# Write the routed top
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 11_detailed_route

# Extract and report
# Setup is reported in the functional mode and hold with scan_en free.
extract_spef $results/11_detailed_route.spef
read_spef $results/11_detailed_route.spef
set_case_analysis 0 [get_ports $scan_enable]
report_placement $results/atc_top_detailed_route.rpt
report_boundary_paths $results/atc_top_detailed_route_boundary.rpt
unset_case_analysis [get_ports $scan_enable]
report_tree_and_hold $results/atc_top_detailed_route.rpt
report_hold_buffers $results/atc_top_detailed_route.rpt
