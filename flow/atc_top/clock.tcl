# Top clock helpers

# Read the kit with each corner's own macro views
# macro_libs maps each corner name of timing_corners to its list of views.
proc read_kit_views {macro_lefs macro_libs} {
  global tech_lef cell_lefs timing_corners
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners {*}[dict keys $timing_corners]
  dict for {name corner} $timing_corners {
    foreach lib [concat [corner_libraries $corner] [dict get $macro_libs $name]] {
      read_liberty -corner $name $lib
    }
  }
}

# Read the late rising clock arrival at a pin
proc rising_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 [get_pins $pin]
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clock arrival at $pin"
  }
  return $late
}

# List the nets of the H-tree
# They are the clock port's net and the nets driven by the trunk, arm and
# tap buffers, which are named htree_root, htree_arm_* and htree_tap_*.
proc htree_nets {} {
  global clock_port
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $clock_port] getNet]]
  foreach inst [$block getInsts] {
    if {[regexp {^htree_(root|arm_|tap_)} [$inst getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $nets
}

# List the layers of a range such as M6-M7
proc layer_range {range} {
  lassign [split $range -] low high
  set tech [[ord::get_db] getTech]
  set first [[$tech findLayer $low] getRoutingLevel]
  set last [[$tech findLayer $high] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $first && $level <= $last} {
      lappend layers [$layer getName]
    }
  }
  return $layers
}

# Apply the router's options for the H-tree
# They come from a hook, which the tree, routing and repair stages source.
proc apply_htree_hook {} {
  global htree_layers
  if {[info exists ::env(HTREE_HOOK)] && $::env(HTREE_HOOK) ne ""} {
    source $::env(HTREE_HOOK)
  }
}
