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

# Pair the banks west and east of the spine's centre
# Returns west and east bank names by turns; a pair's clock pins share their
# height.
proc tap_twins {} {
  global bank_master bank_clock_pin
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set axis [expr {([$core xMin] + [$core xMax]) / 2}]
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
      set box [[$inst findITerm $bank_clock_pin] getBBox]
      lappend pins [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set twins {}
  foreach west [lsort -index 0 $pins] {
    foreach east $pins {
      if {[lindex $west 1] < $axis && [lindex $east 1] > $axis && [lindex $west 2] == [lindex $east 2]} {
        lappend twins [lindex $west 0] [lindex $east 0]
      }
    }
  }
  if {[llength $twins] != [llength $pins]} {
    error "the banks' clock pins do not pair west and east"
  }
  return $twins
}

# List the delay buffers ahead of a bank's tap buffer, from the arm down
proc tap_chain {bank} {
  set block [ord::get_db_block]
  set cell [$block findInst htree_tap_$bank]
  set chain {}
  while {1} {
    set cell [[[[$cell findITerm A] getNet] getFirstOutput] getInst]
    if {![string match delay_* [$cell getName]]} {
      return $chain
    }
    set chain [linsert $chain 0 $cell]
  }
}

# Place cells as a mirror image about the core's middle
# twins names west and east cells by turns. A west cell goes on the row and
# sites nearest its centre (rows stop at the banks' halos), in the row's
# orientation, and its twin on the mirrored sites, flipped about y; a cell
# in no pair is centred on the middle. The rows and sites are symmetric
# about the core's middle, but the well taps are not, so a pair or a centre
# cell moves out site by site until it clears them.
proc mirror_tree_cells {cells twins} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set axis_2 [expr {[$core xMin] + [$core xMax]}]
  set east_of [dict create]
  set west_of [dict create]
  foreach {west east} $twins {
    dict set east_of $west $east
    dict set west_of $east $west
  }
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [lsearch -exact $cells $inst] < 0} {
      set box [$inst getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst $cells {
    set name [$inst getName]
    if {[dict exists $west_of $name]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    lassign [centre $inst] x y
    set row ""
    set distance 0
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      set apart [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {[$box xMin] <= $x && $x < [$box xMax] && ($row eq "" || $apart < $distance)} {
        set row $candidate
        set distance $apart
      }
    }
    if {$row eq ""} {
      error "$name lies on no row"
    }
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set row_y [lindex [$row getOrigin] 1]
    set row_top [expr {$row_y + [[$row getSite] getHeight]}]
    set orient [$row getOrient]
    set paired [dict exists $east_of $name]
    if {$paired} {
      set left [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
    } else {
      set left [expr {$origin + round(($axis_2 / 2.0 - $width / 2.0 - $origin) / $site) * $site}]
    }
    # Step out of the well taps, both twins alike
    set placed 0
    foreach step [concat 0 {*}[lmap i [lsearch -all [lrepeat 40 x] x] {list [expr {$i + 1}] [expr {-$i - 1}]}]] {
      set west_left [expr {$left + $step * $site}]
      set spans [list $west_left]
      if {$paired} {
        lappend spans [expr {$axis_2 - $west_left - $width}]
      }
      set clear 1
      foreach span $spans {
        foreach box $fixed {
          lassign $box x0 y0 x1 y1
          if {$x0 < $span + $width && $span < $x1 && $y0 < $row_top && $row_y < $y1} {
            set clear 0
          }
        }
      }
      if {$clear} {
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "no clear sites for $name"
    }
    $inst setOrient $orient
    $inst setLocation $west_left $row_y
    $inst setPlacementStatus PLACED
    if {$paired} {
      set twin [$block findInst [dict get $east_of $name]]
      $twin setOrient [dict get {R0 MY MX R180} $orient]
      $twin setLocation [expr {$axis_2 - $west_left - $width}] $row_y
      $twin setPlacementStatus PLACED
    }
  }
}

# List the nets that are routed before all others
# They are the H-tree's nets and the nets between the taps' delay buffers.
proc htree_first_nets {} {
  set block [ord::get_db_block]
  set nets [htree_nets]
  foreach inst [$block getInsts] {
    if {[string match delay_tap_* [$inst getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $nets
}

# Route the H-tree alone
# All other signal nets are held back for this route by marking them
# special, which the router leaves as it finds them, and get their mark
# back after it. The tree's global routes are dropped, so that the router
# finds each net's shortest way on the tree's layers over an empty die but
# for the cells' pins and the power grid.
proc route_htree_alone {signal_layers drc_report} {
  set block [ord::get_db_block]
  set tree [htree_first_nets]
  set names [lmap net $tree {$net getName}]
  foreach net $tree {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [lsearch -exact $names [$net getName]] < 0} {
      $net setSpecial
      lappend held $net
    }
  }
  # Quiet the router's note on each net that it leaves as it is
  if {[info commands hold_back_notes] ne ""} {
    hold_back_notes 1
  }
  lassign [split $signal_layers -] bottom top
  set failed [catch {
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
      -output_drc $drc_report -verbose 1
  } message]
  if {[info commands hold_back_notes] ne ""} {
    hold_back_notes 0
  }
  foreach net $held {
    $net clearSpecial
  }
  if {$failed} {
    error $message
  }
  puts "H-tree routed alone: [llength $tree] nets, [llength $held] held back"
}

# Keep the tracks beside both arms free
# In run r28 the router ran other nets on the next M6 track beside the east
# arm for 152 um against 100 um beside the west one, which gave the east arm
# 3.7 fF more coupling and its taps about 5 ps more delay at SS. The tree's
# rule of double spacing is not kept on M6 and M7, so for the route of the
# other nets each straight M6 and M7 run of both arms gets an obstruction
# on either side, from half a pitch beyond its edge over two pitches: the
# two nearest tracks on each side stay empty, alike on both arms. The
# obstructions go once the route is done, so no later stage sees them.
set arm_nets {clknet_htree_arm_west clknet_htree_arm_east}
set arm_track_gap 0.048
set arm_track_band 0.128

proc hold_arm_tracks {} {
  global arm_nets arm_track_gap arm_track_band htree_layers
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set gap [expr {round($arm_track_gap * $units)}]
  set band [expr {round($arm_track_band * $units)}]
  lassign [split $htree_layers -] lowest highest
  set layers {}
  set tech [[ord::get_db] getTech]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[$tech findLayer $lowest] getRoutingLevel] &&
        [$layer getRoutingLevel] <= [[$tech findLayer $highest] getRoutingLevel]} {
      lappend layers [$layer getName]
    }
  }
  set held {}
  foreach name $arm_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "arm net $name has no wire to keep the tracks beside"
    }
    set runs 0
    set shape [odb::dbShape]
    set itr [odb::dbWireShapeItr]
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      if {[lsearch -exact $layers [$layer getName]] < 0} continue
      set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
      # Only runs longer than a micron; stubs at vias need no guard
      if {max($x1 - $x0, $y1 - $y0) < $units} continue
      if {$x1 - $x0 > $y1 - $y0} {
        set boxes [list [list $x0 [expr {$y1 + $gap}] $x1 [expr {$y1 + $gap + $band}]] \
                        [list $x0 [expr {$y0 - $gap - $band}] $x1 [expr {$y0 - $gap}]]]
      } else {
        set boxes [list [list [expr {$x1 + $gap}] $y0 [expr {$x1 + $gap + $band}] $y1] \
                        [list [expr {$x0 - $gap - $band}] $y0 [expr {$x0 - $gap}] $y1]]
      }
      foreach box $boxes {
        lappend held [odb::dbObstruction_create $block $layer {*}$box]
      }
      incr runs
    }
    if {$runs == 0} {
      error "arm net $name has no run on $htree_layers"
    }
    puts "arm $name: tracks held beside $runs runs"
  }
  return $held
}

proc free_arm_tracks {held} {
  foreach obstruction $held {
    odb::dbObstruction_destroy $obstruction
  }
  puts "arm tracks freed: [llength $held] obstructions"
}

# Route in detail round the H-tree
# As route_in_detail, but the tree's wires, routed alone before, are FIXED
# for the route and ROUTED again after it. As ROUTED wires the router moved
# them to make way: in a trial it rerouted the whole east arm, which then
# took 60 um of M7 through the spine. The router does not count violations
# on fixed wires, so the markers are counted by a check of the whole design
# after the route.
proc route_in_detail_round_htree {signal_layers drc_report} {
  lassign [split $signal_layers -] bottom top
  set tree [htree_first_nets]
  foreach net $tree {
    $net setWireType FIXED
  }
  set held [hold_arm_tracks]
  set failed [catch {
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
      -output_drc $drc_report -verbose 1
  } message]
  free_arm_tracks $held
  foreach net $tree {
    $net setWireType ROUTED
  }
  if {$failed} {
    error $message
  }
  if {[info commands check_routes] eq ""} {
    error "the router's hook has no check of a routed design, so the violations on the fixed tree would go uncounted"
  }
  check_routes $signal_layers $drc_report
  set in [open $drc_report]
  set markers [regexp -all {violation type} [read $in]]
  close $in
  puts "$markers routing violations left"
  return $markers
}

# Report the H-tree's wires
# Each net's length by layer, from the drawn wires, in the log.
proc report_htree_wires {} {
  report_wire_length -net [lmap net [htree_first_nets] {$net getName}] -detailed_route -verbose
}
