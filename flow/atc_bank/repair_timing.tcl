# Bank setup repair

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/atc_bank/settings.tcl

read_kit $macro_lefs $macro_libs
open_stage 6_place
set_routing_layers -signal $signal_layers_bank -clock $clock_layers

# Repair setup
# Setup is repaired with scan_en held low, as the func mode holds it. Shift
# runs at 10 ns, so scan enable paths never bind there, and at the
# functional clock they would only draw buffers into the enable tree.
set_case_analysis 0 [get_ports $scan_enable]
estimate_parasitics -placement
repair_timing -setup

# Legalize the new and resized cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_macros
check_supplies

save_stage 7_repair_timing

# Report timing and area
estimate_parasitics -placement
report_placement $results/atc_bank_repair_timing.rpt

# Write the placed bank
write_def $results/atc_bank.def
write_verilog $results/atc_bank.v
