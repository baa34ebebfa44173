# Top hold ECO on the routed database

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/atc_top/settings.tcl
source $flow_dir/atc_top/clock.tcl
source $flow_dir/atc_top/boundary.tcl
source $flow_dir/atc_top/hold_legs.tcl
source $flow_dir/hold_surplus.tcl

read_kit_views $macro_lefs $corner_macro_libs
read_db $results/11_detailed_route.odb
set ::clock_tree_built 1
tighten_outputs
set_routing_layers -signal $signal_layers_top -clock $htree_layers
apply_htree_hook

set block [ord::get_db_block]

# Read the extracted wires at each corner
foreach scene [dict keys $timing_corners] {
  read_spef -corner $scene $results/11_detailed_route.spef
}

# Note the nets before the repair
remove_fillers
set before [net_pins]

# Hold the top's side of the partition budgets in the repairs below
hold_budget_shares

# Repair slew on the extracted wires
# A net that met its slew at global route can miss it once routed: sign-off
# read 367 ps against the 320 ps limit at one repair buffer's input in a
# build of release 2.1.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin

# Repair setup on the extracted wires
# Paths that the router's wires left short of a few ps are mended here, in
# the functional mode. With the H-tree routed alone first (run r20), the
# rebuilt top came out with one path of the fill guard 2.0 ps short in the
# flow (1.5 ps in flat timing), though +29.5 ps at sign-off. The repair aims
# at 10 ps, because the new route of the nets that the hold repair below
# changes can take 5 ps from a path that it closed: run r40's poison compare
# fell from +5.0 to +0.1 ps that way with an aim of 5 ps.
set eco_setup_repair_margin 10

# Take back surplus hold buffers, keeping 12 ps of hold over the ECO's margin
# With the plain margin, cpl_ready kept 20.1 ps of hold in the flow and
# 9.3 ps at sign-off (run r43): sign-off's port reference arrived 4.4 ps
# earlier at FF, the capturing register's clock 5.3 ps later on its own
# extraction, and the hold time grew 0.6 ps.
remove_surplus_hold_buffers $eco_setup_repair_margin [expr {$eco_hold_margin + 12}]
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -setup_margin $eco_setup_repair_margin
unset_case_analysis [get_ports $scan_enable]

# Repair hold on the extracted wires
# scan_en is left free, so that the shift paths are repaired as well. The
# repair keeps a setup margin for the step to sign-off's extraction: without
# it, hold buffers on rst_n left its path to lookup_ready 18 ps short at
# sign-off, where the router's own extraction had read +11 ps.
repair_hold_on_legs $eco_hold_margin -setup_margin $eco_setup_margin
detailed_placement
check_placement -verbose

# Route the changed nets again
unroute_changed_nets $before
set markers [route_in_detail_round_htree $signal_layers_top $results/atc_top_eco_drc.rpt]

# Route the signal nets of any violation left once more
# A build of release 2.2 (run r43) kept one short at the south edge after the
# ECO's route, and extraction refuses a layout with shorts. The nets named in
# the report lose their wires and get new guides; clock nets keep theirs.
if {$markers > 0} {
  set in [open $results/atc_top_eco_drc.rpt]
  set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $in]] {set name}]]
  close $in
  global_route -start_incremental
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  global_route -end_incremental
  puts "$cleared nets of $markers violations to route again"
  set markers [route_in_detail_round_htree $signal_layers_top $results/atc_top_eco_drc.rpt]
}
if {$markers > 0} {
  error "$markers routing violations left after the ECO's second route"
}
report_htree_wires

# Fill the rows again
fill_rows $fill_cells

# Write the routed top
# The database is written before extraction, which drops the router's patches.
save_stage 12_eco

# Extract
extract_spef $results/12_eco.spef
