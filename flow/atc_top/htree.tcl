# Top clock H-tree

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/scan.tcl
source $flow_dir/atc_top/settings.tcl
source $flow_dir/atc_top/clock.tcl

read_kit_views $macro_lefs $corner_macro_libs
read_db $::env(PLACED)
read_timing
set_routing_layers -signal $signal_layers_top -clock $htree_layers
set_wire_rc -clock -layer $clock_wire_layer

set db [ord::get_db]
set block [ord::get_db_block]

# Add a buffer of the tree at a point
# The buffer is centred on the point, and its output drives a new clock net
# named after it. Net and instance names differ, since a SPEF reader takes a
# node of a net that shares an instance's name for a pin of that instance.
proc add_clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {[dbu $x] - [$cell getWidth] / 2}] [expr {[dbu $y] - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $output
}

# Find the taps
# Each tap is a bank's clock pin, in the middle of its edge on the spine.
set clock_net [port_net $clock_port]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set iterm [$inst findITerm $bank_clock_pin]
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName]/$bank_clock_pin is not on $clock_port"
    }
    lappend taps [list $inst $iterm {*}[lmap value [pin_centre $iterm] {um $value}]]
  }
}
if {[llength $taps] != 4} {
  error "[llength $taps] banks found, four expected"
}
set centre_x [expr {[tcl::mathop::+ {*}[lmap tap $taps {lindex $tap 2}]] / 4}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap tap $taps {lindex $tap 3}]] / 4}]

# Find the branch points
# Both banks of a side share the x of their clock pins, so each drop is
# straight and the two arms are equally long.
set branches {}
foreach tap $taps {
  lassign $tap inst iterm x y
  set side [expr {$x < $centre_x ? "west" : "east"}]
  dict lappend branches $side $x
}
foreach side {west east} {
  set xs [dict get $branches $side]
  if {[llength $xs] != 2 || abs([lindex $xs 0] - [lindex $xs 1]) > $grid_x} {
    error "the $side clock pins do not line up: $xs"
  }
  dict set branches $side [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
}
set arm [expr {$centre_x - [dict get $branches west]}]
if {abs($arm - ([dict get $branches east] - $centre_x)) > $grid_x} {
  error "the arms differ: $arm and [expr {[dict get $branches east] - $centre_x}] um"
}

# Check the trunk's channel
# The trunk runs north from the clock pin to the centre, between the south banks.
set pin_box [[$block findBTerm $clock_port] getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
if {abs($pin_x - $centre_x) > $grid_x} {
  error [format "the clock pin at x %.3f is off the centre at %.3f" $pin_x $centre_x]
}
foreach tap $taps {
  set box [[lindex $tap 0] getBBox]
  if {[um [$box xMin]] < $centre_x && $centre_x < [um [$box xMax]] && [um [$box yMin]] < $centre_y} {
    error "[[lindex $tap 0] getName] lies across the trunk"
  }
}
puts [format "clock pin (%.3f, %.3f), centre (%.3f, %.3f), branch points at x %.3f and %.3f, arms %.3f um" \
  $pin_x $pin_y $centre_x $centre_y [dict get $branches west] [dict get $branches east] $arm]

# Keep the arms between the mesh's M8 straps
# The via stacks from the M5 straps up to each M8 strap block M6 along it,
# and an arm that runs under a strap jogs round every stack. In run r09 the
# arms ran under one, the west arm came out with 20% more resistance than
# the east one, and the taps spread by 18 ps. The arms and the roots on them
# run along the middle of the gap between straps nearest the spine's middle.
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend straps [list [um [$box yMin]] [um [$box yMax]]]
      }
    }
  }
}
set straps [lsort -real -index 0 [lsort -unique $straps]]
set arm_y ""
foreach lower [lrange $straps 0 end-1] upper [lrange $straps 1 end] {
  set middle [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
  if {[lindex $upper 0] > [lindex $lower 1] && ($arm_y eq "" || abs($middle - $centre_y) < abs($arm_y - $centre_y))} {
    set arm_y $middle
  }
}
if {$arm_y eq ""} {
  error "no gap between the M8 straps near the spine's middle"
}
set core_y [um [[$block getCoreArea] yMin]]
set arm_y [expr {$core_y + (floor(($arm_y - $core_y) / $row_height) + 0.5) * $row_height}]
puts [format "the arms run at y %.3f, between the M8 straps" $arm_y]

# Place each clock gate among its registers
# The placer leaves a gate beside its enable logic, up to 200 um from the
# registers it clocks (run r33). Its tree then spans that distance, and the
# gate joins the root nearest itself and not its registers. Each gate moves
# to the middle of its registers' bounding box; legalizing follows below.
set moved_gates 0
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {![regexp {^ICG} [[$gate getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lassign [centre [$load getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    continue
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set master [$gate getMaster]
  $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  incr moved_gates
}
puts "$moved_gates clock gates placed among their registers"

# Take the sinks off the clock port
# The banks go to their taps below, and the top's registers, clock gates and
# SRAMs to the roots of the nearest branch point.
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne $bank_master} {
    lappend sinks $iterm [lindex [pin_centre $iterm] 0]
  }
  $iterm disconnect
}

# Build the trunk
set root_height [um [[$db findMaster $htree_buffer] getHeight]]
set trunk [add_clock_buffer htree_root $htree_buffer $clock_net $centre_x [expr {$core_y + $root_height / 2}]]

# Build the arms
set width [um [[$db findMaster $htree_buffer] getWidth]]
set arms [dict create \
  west [add_clock_buffer htree_arm_west $htree_buffer $trunk [expr {$centre_x - $width}] $arm_y] \
  east [add_clock_buffer htree_arm_east $htree_buffer $trunk [expr {$centre_x + $width}] $arm_y]]

# Name the twins of the mirror image
# Each west cell of the tree has an east twin, the same distance from the
# spine's centre; the taps pair by the height of their banks.
set htree_twins [list htree_arm_west htree_arm_east htree_gates_west htree_gates_east \
  htree_registers_west htree_registers_east]
foreach west $taps {
  foreach east $taps {
    if {[lindex $west 2] < $centre_x && [lindex $east 2] > $centre_x && abs([lindex $west 3] - [lindex $east 3]) < $grid_y} {
      lappend htree_twins htree_tap_[[lindex $west 0] getName] htree_tap_[[lindex $east 0] getName]
    }
  }
}
if {[llength $htree_twins] != 10} {
  error "the taps do not pair west and east: $htree_twins"
}

# Build the drops
# Each tap buffer stands in the spine just outside its bank's halo, so that
# the net into the bank is a short stub.
set tap_height [um [[$db findMaster $htree_buffer] getHeight]]
foreach tap [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $taps] {
  lassign $tap inst iterm x y
  set side [expr {$x < $centre_x ? "west" : "east"}]
  set toward [expr {$centre_y > $y ? 1 : -1}]
  set buffer_y [expr {$y + $toward * ($bank_halo + $tap_height / 2)}]
  set net [add_clock_buffer htree_tap_[$inst getName] $htree_buffer [dict get $arms $side] [dict get $branches $side] $buffer_y]
  $iterm connect $net
  puts [format "tap of %s at (%.3f, %.3f)" [$inst getName] $x $y]
}

# Add the register roots
# Each branch point gets one root for the clock gates and one for the
# registers that no gate drives, so that each can be delayed on its own.
# The centre roots hang on the trunk and the side roots on the arms.
set register_roots {}
foreach group {west centre east} {
  if {$group eq "centre"} {
    set input $trunk
    set x $centre_x
    set y [expr {$arm_y + $row_height}]
  } else {
    set input [dict get $arms $group]
    set x [dict get $branches $group]
    set y $arm_y
  }
  foreach kind {gates registers} {
    dict set register_roots $group $kind [add_clock_buffer htree_${kind}_$group $register_root_buffer $input $x $y]
    set y [expr {$y + ($group eq "centre" ? 1 : -1) * $row_height}]
  }
}
set west_edge [expr {([dict get $branches west] + $centre_x) / 2}]
set east_edge [expr {([dict get $branches east] + $centre_x) / 2}]
set counts {}
foreach {iterm x} $sinks {
  set x [um $x]
  set group [expr {$x < $west_edge ? "west" : ($x < $east_edge ? "centre" : "east")}]
  set kind [expr {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]] ? "gates" : "registers"}]
  $iterm connect [dict get $register_roots $group $kind]
  dict incr counts "$group $kind"
}
puts "register sinks by root: $counts"

# Give the tree its rule
# The trunk, arms and drops get double width and spacing on their layers.
set tree_layers [layer_range $htree_layers]
set rule {}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend rule [$layer getName] [expr {[$layer getName] in $tree_layers ? "*2" : "*1"}]
  }
}
create_ndr -name $htree_rule -width $rule -spacing $rule
set htree_nets [htree_nets]
foreach net $htree_nets {
  assign_ndr -ndr $htree_rule -net [$net getName]
}
apply_htree_hook

# Place the tree as a mirror image
# The rows and sites are symmetric about the core's middle, the spine's
# centre. Each west cell goes on the sites nearest its point, its east twin
# on the mirrored sites, flipped so that its pins mirror the west cell's,
# and the centre cells on the middle. Release 1.0 left the tree to the
# legalizer, which put the east arm buffer 0.8 um further out than the west
# one, the bank 3 tap buffer 0.3 um off bank 1's, and the arms began at
# different places. The cells are fixed before legalizing, which moves the
# logic round them.
set htree_cells {}
foreach inst [$block getInsts] {
  if {[string match htree_* [$inst getName]]} {
    lappend htree_cells $inst
  }
}
mirror_tree_cells $htree_cells $htree_twins
foreach inst $htree_cells {
  $inst setPlacementStatus FIRM
}

# Legalize and fix the tree
# The tree's cells are set FIRM and dont_touch, so that later legalizing and
# repairs leave the four taps alike.
detailed_placement
foreach inst $htree_cells {
  set_dont_touch [get_cells [$inst getName]]
  lassign [centre $inst] x y
  puts [format "%-28s %-22s (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
foreach net $htree_nets {
  set_dont_touch [get_nets [$net getName]]
}
check_placement -verbose

save_stage 8_htree

# Report the tap arrivals
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report [open $results/atc_top_htree_taps.rpt w]
puts $report [format "%-10s %12s %12s" tap "slow ps" "fast ps"]
set arrivals {}
foreach tap $taps {
  set pin [[lindex $tap 0] getName]/$bank_clock_pin
  set slow [rising_arrival $pin slow]
  set fast [rising_arrival $pin fast]
  dict lappend arrivals slow $slow
  dict lappend arrivals fast $fast
  puts $report [format "%-10s %12.1f %12.1f" [[lindex $tap 0] getName] $slow $fast]
}
puts $report [format "%-10s %12.1f %12.1f" spread \
  {*}[lmap scene {slow fast} {expr {[tcl::mathfunc::max {*}[dict get $arrivals $scene]] - [tcl::mathfunc::min {*}[dict get $arrivals $scene]]}}]]
close $report
set in [open $results/atc_top_htree_taps.rpt]
puts [read $in]
close $in
