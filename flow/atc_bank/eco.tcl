# Bank hold ECO on the routed database

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/atc_bank/settings.tcl
source $flow_dir/hold_surplus.tcl

read_kit_corners $macro_lefs $macro_libs
read_db $results/10_detailed_route.odb
set ::clock_tree_built 1
read_timing
set_routing_layers -signal $signal_layers_bank -clock $clock_layers

# Read the extracted wires at each corner
foreach scene [dict keys $timing_corners] {
  read_spef -corner $scene $results/10_detailed_route.spef
}

# Report hold before the repair
# Setup is reported in the functional mode, as in the stage's other reports.
set report $results/atc_bank_eco.rpt
sta::redirect_file_begin $report
sta::report_line "before the hold ECO"
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 1
set_case_analysis 0 [get_ports $scan_enable]
report_worst_slack -max -digits 1
unset_case_analysis [get_ports $scan_enable]
sta::redirect_file_end

# Note the nets before the repair
remove_fillers
set before [net_pins]

# Repair slew on the extracted wires
# The router can take a net far round its placed length: in run r42 the write
# enable of way 3 ran 217 um against a 45 um span, and its path to ce_in fell
# from -13.8 ps at global route to -59.6 ps.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin

# Take back surplus hold buffers on the inputs
# Flat timing counts the bank's share of an input budget about 27 ps above
# the bank's own setup slack leaves: in run r43 fill_ppn[37] had +26.4 ps
# alone and took 258.4 of its 258 ps in flat timing, behind five hold
# buffers that left it 35.9 ps of hold at FF. Input paths under 40 ps of
# setup therefore give up hold buffers that they do not need.
remove_surplus_hold_buffers 40 $eco_hold_margin -from [all_inputs -no_clocks]

# Repair setup in the functional mode
# The repair aims at 10 ps, as the top's does, since the hold repair's new
# routes can take a few ps back.
set eco_setup_repair_margin 10
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -setup_margin $eco_setup_repair_margin
unset_case_analysis [get_ports $scan_enable]

# Repair hold on the extracted wires
# scan_en is left free, so that the shift paths are repaired as well, and the
# setup margin keeps the functional paths clear of the new buffers.
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin

# Buffer the inputs that still meet a cell other than a buffer
# Sign-off wants a buffer at every switching port. Hold repair gives most
# inputs one, but a port whose minimum delay already covers its hold checks
# gets none.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ name
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
      -buffer_name port_buffer_$name -net_name port_net_$name
    puts "buffered input [$bterm getName]"
  }
}
detailed_placement
check_placement -verbose

# Route the changed nets again
unroute_changed_nets $before
route_in_detail $signal_layers_bank $results/atc_bank_eco_drc.rpt

# Fill the rows again
fill_rows $fill_cells

# Write the routed bank
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 11_eco
set final $::env(FINAL)
write_final $final $design

# Extract and report
extract_spef $final/$design.spef
foreach scene [dict keys $timing_corners] {
  read_spef -corner $scene $final/$design.spef
}
sta::redirect_file_append_begin $report
sta::report_line "after the hold ECO"
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 1
set_case_analysis 0 [get_ports $scan_enable]
report_worst_slack -max -digits 1
unset_case_analysis [get_ports $scan_enable]
sta::redirect_file_end
set in [open $report]
puts [read $in]
close $in
set_case_analysis 0 [get_ports $scan_enable]
report_placement $results/atc_bank_final.rpt
unset_case_analysis [get_ports $scan_enable]
report_tree_and_hold $results/atc_bank_final.rpt
report_hold_buffers $results/atc_bank_final.rpt

# Report the worst port paths at each corner
# The hand-off check confirms its constraints' port reference against them.
set boundary $results/atc_bank_final_boundary.rpt
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
sta::redirect_file_begin $boundary
set_case_analysis 0 [get_ports $scan_enable]
foreach scene [dict keys $timing_corners] {
  foreach side {max min} {
    report_checks -from $inputs -path_delay $side -scenes $scene -digits 1
    report_checks -to $outputs -path_delay $side -scenes $scene -digits 1
  }
}
unset_case_analysis [get_ports $scan_enable]
sta::redirect_file_end
