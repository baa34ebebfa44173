# Bank detailed route and fill

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/atc_bank/settings.tcl

read_kit_corners $macro_lefs $macro_libs
read_db $results/9_global_route.odb
set ::clock_tree_built 1
read_timing
set_routing_layers -signal $signal_layers_bank -clock $clock_layers

# Route
route_in_detail $signal_layers_bank $results/atc_bank_route_drc.rpt

# Check antennas
check_no_antennas $results/atc_bank_antenna.rpt

# Fill the rows
fill_rows $fill_cells

# Save the routed bank
# The database is written before extraction, which drops the router's patches.
save_stage 10_detailed_route

# Extract and report
extract_spef $results/10_detailed_route.spef
read_spef $results/10_detailed_route.spef
set_case_analysis 0 [get_ports $scan_enable]
report_placement $results/atc_bank_detailed_route.rpt
unset_case_analysis [get_ports $scan_enable]
report_tree_and_hold $results/atc_bank_detailed_route.rpt
report_hold_buffers $results/atc_bank_detailed_route.rpt
