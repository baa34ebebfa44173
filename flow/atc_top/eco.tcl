# Top hold ECO on the routed database

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/atc_top/settings.tcl
source $flow_dir/atc_top/clock.tcl
source $flow_dir/atc_top/boundary.tcl

read_kit_views $macro_lefs $corner_macro_libs
read_db $results/11_detailed_route.odb
set ::clock_tree_built 1
read_timing
set_routing_layers -signal $signal_layers_top -clock $htree_layers
apply_htree_hook

set block [ord::get_db_block]

# Read the extracted wires at each corner
foreach scene [dict keys $timing_corners] {
  read_spef -corner $scene $results/11_detailed_route.spef
}

# Note each net's pins and each cell's place
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
    }]]
  }
  return $pins
}

remove_fillers
set before [net_pins]

# Repair hold on the extracted wires
# scan_en is left free, so that the shift paths are repaired as well. The
# repair keeps a setup margin for the step to sign-off's extraction: without
# it, hold buffers on rst_n left its path to lookup_ready 18 ps short at
# sign-off, where the router's own extraction had read +11 ps.
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
detailed_placement
check_placement -verbose

# Route the changed nets again
# A net whose pins changed or moved loses its wires, and the incremental
# global route gives it new guides before the detailed route.
set after [net_pins]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
global_route -start_incremental
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "[llength $changed] nets routed again"

route_in_detail $signal_layers_top $results/atc_top_eco_drc.rpt

# Fill the rows again
fill_rows $fill_cells

# Write the routed top
# The database is written before extraction, which drops the router's patches.
save_stage 12_eco

# Extract
extract_spef $results/12_eco.spef
