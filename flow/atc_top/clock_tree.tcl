# Top register trees and timing repair

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/atc_top/settings.tcl
source $flow_dir/scan.tcl
source $flow_dir/atc_top/clock.tcl
source $flow_dir/atc_top/boundary.tcl
source $flow_dir/atc_top/hold_legs.tcl

read_kit_views $macro_lefs $corner_macro_libs
open_stage 8_htree
set_routing_layers -signal $signal_layers_top -clock $htree_layers
apply_htree_hook
set_wire_rc -clock -layer $clock_wire_layer

set db [ord::get_db]
set block [ord::get_db_block]

# List the register clock pins below a net
# The walk goes through buffers, inverters and clock gates.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^ICG} [$master getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[$master isSequential] && ![$master isBlock]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {![$master isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins scene} {
  if {![llength $pins]} {
    error "no register pins to average"
  }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [rising_arrival $pin $scene]}]
  }
  expr {$total / [llength $pins]}
}

proc arrival_range {pins scene} {
  set arrivals [lmap pin $pins {rising_arrival $pin $scene}]
  list [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]
}

# Read the bank's clock latency from its view
# The view gives it against the slew at the clock pin, which is read off the
# tap. A view of a bank without its tree gives none, and the top's registers
# are then balanced to the taps alone.
proc view_latency {lib pin kind slew} {
  set in [open $lib]
  set text [read $in]
  close $in
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "no pin $pin in $lib"
  }
  set end [string first "    pin(" $text [expr {$start + 1}]]
  set group [string range $text $start $end]
  set at [string first "timing_type : ${kind}_clock_tree_path;" $group]
  if {$at < 0 || ![regexp {cell_rise\((\w+)\)[^v]*values\("([^"]+)"\)} [string range $group $at end] -> template values]} {
    return 0.0
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set at [string first "lu_table_template($template)" $text]
  if {$at < 0 || ![regexp {index_1\("([^"]+)"\)} [string range $text $at end] -> slews]} {
    error "no template $template in $lib"
  }
  set slews [split $slews ,]
  set last [expr {[llength $slews] - 1}]
  for {set index 0} {$index < $last && $slew > [lindex $slews [expr {$index + 1}]]} {incr index} {}
  if {$index == $last} {
    return [lindex $values $last]
  }
  set low [lindex $slews $index]
  set high [lindex $slews [expr {$index + 1}]]
  set share [expr {max(0.0, double($slew - $low) / ($high - $low))}]
  expr {[lindex $values $index] + $share * ([lindex $values [expr {$index + 1}]] - [lindex $values $index])}
}

# Read the late rising slew at a pin
proc rising_slew {pin} {
  sta::redirect_string_begin
  report_slews [get_pins $pin]
  set text [sta::redirect_string_end]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising slew at $pin"
  }
  return $late
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set bank_latency {}
foreach scene [dict keys $timing_corners] {
  set lib [lindex [dict get $corner_macro_libs $scene] 0]
  set slew [rising_slew [get_full_name [lindex [get_cells -filter "ref_name == $bank_master" *] 0]]/$bank_clock_pin]
  dict set bank_latency $scene [list [view_latency $lib $bank_clock_pin min $slew] [view_latency $lib $bank_clock_pin max $slew]]
}
puts "bank clock latency from the views (min max): $bank_latency"

# Take the register files' gates off the tree
# The tree builder would else put the register files on a macro tree of
# their own. Each clock pin is driven by its own gate, so the gate's clock
# pin leaves the tree, and the gate drives the pin through a buffer once
# the tree is built.
set regfile_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $regfile_master} {
    continue
  }
  foreach pin $regfile_clock_pins {
    set pin_iterm [$inst findITerm $pin]
    set gate [[[$pin_iterm getNet] getFirstOutput] getInst]
    if {![regexp {^ICG} [[$gate getMaster] getName]]} {
      error "[$inst getName]/$pin is not driven by a clock gate"
    }
    dict lappend regfile_clocks $inst [list $pin_iterm $gate]
    [$gate findITerm CLK] disconnect
  }
}

# List the register roots and the clock gates below them
set register_roots {}
set gates {}
foreach group {west centre east} {
  foreach kind {gates registers} {
    set net [[[$block findInst htree_${kind}_$group] findITerm Y] getNet]
    dict set register_roots "$group $kind" $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^ICG} [[$inst getMaster] getName]]} {
        lappend gates $inst
      }
    }
  }
}
set tree_nets [concat [dict values $register_roots] [lmap gate $gates {[$gate findITerm GCLK] getNet}]]
puts "[llength $tree_nets] nets get a tree, [llength $gates] of them behind clock gates"

# Build the register trees
# The router's own options for the tree, such as a bound on skew, come from
# a hook.
set tree_options {}
if {[info exists ::env(CLOCK_TREE_HOOK)] && $::env(CLOCK_TREE_HOOK) ne ""} {
  source $::env(CLOCK_TREE_HOOK)
}
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] {*}$tree_options

set ::clock_tree_built 1
read_timing
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Add delay buffers ahead of a pin
# The buffers stand beside the pin's cell and take the pin from its net.
proc insert_delays {iterm count name {cell ""}} {
  global delay_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [expr {$cell eq "" ? $delay_buffer : $cell}]]
  lassign [[$iterm getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    set inst [odb::dbInst_create $block $master ${name}_$index]
    set output [odb::dbNet_create $block clknet_${name}_$index]
    $output setSigType CLOCK
    $iterm disconnect
    $iterm connect $output
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Add delay buffers behind a net's driver
# The buffers stand beside the driver and take over all the net's loads.
proc insert_delays_net {net count name driver {cell ""}} {
  global delay_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [expr {$cell eq "" ? $delay_buffer : $cell}]]
  lassign [$driver getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master ${name}_$index]
    set output [odb::dbNet_create $block clknet_${name}_$index]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Take a delay buffer out again
# Its loads go back to the net that feeds it.
proc remove_delay {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# List the clock gates below a net
proc tree_gates {net} {
  set gates {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [$inst getMaster]
      if {[regexp {^ICG} [$master getName]]} {
        lappend gates $inst
      } elseif {![$master isSequential] && ![$master isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $gates
}

# Even out the gated trees
# The tree builder balances each gate's tree alone, and some gates drive
# registers spread over 100 um, so the gated trees were 80 to 270 ps deep.
# Each gate gets delay buffers ahead of its clock pin until its registers
# are as late as the latest gate's of the same root. A weak buffer there
# adds about 42 ps, and with it alone the gated registers of run r33 ended
# 79 ps apart at SS, which hold repair paid for between gates. The strong
# buffer of the roots makes up the rest, and a second pass mends what the
# steps, which are measured at one gate, leave over.
set gates {}
set gate_roots {}
dict for {root net} $register_roots {
  foreach gate [tree_gates $net] {
    lappend gates $gate
    dict set gate_roots $gate $root
  }
}
proc gate_means {} {
  global gates
  set means {}
  foreach gate $gates {
    dict set means $gate [mean_arrival [tree_sinks [[$gate findITerm GCLK] getNet]] slow]
  }
  return $means
}
set gate_means [gate_means]
set depths [lmap gate $gates {expr {[dict get $gate_means $gate] - [rising_arrival [$gate getName]/CLK slow]}}]
puts [format "%d gated trees %.1f to %.1f ps deep, registers at %.1f to %.1f ps on the slow corner" [llength $gates] \
  [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
  [tcl::mathfunc::min {*}[dict values $gate_means]] [tcl::mathfunc::max {*}[dict values $gate_means]]]

# Measure each buffer's step ahead of the earliest gate
set earliest [lindex [lsort -stride 2 -index 1 -real $gate_means] 0]
set gate_steps {}
foreach cell [list $delay_buffer $gate_fine_buffer] {
  insert_delays [$earliest findITerm CLK] 1 delay_step $cell
  estimate_parasitics -placement
  dict set gate_steps $cell [expr {[mean_arrival [tree_sinks [[$earliest findITerm GCLK] getNet]] slow] - [dict get $gate_means $earliest]}]
  remove_delay delay_step_0
  estimate_parasitics -placement
}
set weak_step [dict get $gate_steps $delay_buffer]
set strong_step [dict get $gate_steps $gate_fine_buffer]
puts [format "ahead of a gate a weak buffer adds %.1f ps and a strong one %.1f ps" $weak_step $strong_step]

# Add the buffers that land each gate nearest its root's latest
set added 0
foreach pass {first second} {
  set latest {}
  dict for {gate mean} $gate_means {
    set root [dict get $gate_roots $gate]
    if {![dict exists $latest $root] || $mean > [dict get $latest $root]} {
      dict set latest $root $mean
    }
  }
  dict for {gate mean} $gate_means {
    set gap [expr {[dict get $latest [dict get $gate_roots $gate]] - $mean}]
    set best {0 0}
    set best_miss [expr {abs($gap)}]
    for {set weak 0} {$weak * $weak_step <= $gap + $weak_step} {incr weak} {
      for {set strong 0} {$strong < 4} {incr strong} {
        set miss [expr {abs($gap - $weak * $weak_step - $strong * $strong_step)}]
        if {$miss < $best_miss - 0.1} {
          set best [list $weak $strong]
          set best_miss $miss
        }
      }
    }
    lassign $best weak strong
    regsub -all {[^A-Za-z0-9]+} [$gate getName] _ name
    if {$weak} {
      insert_delays [$gate findITerm CLK] $weak delay_${name}_$pass
    }
    if {$strong} {
      insert_delays [$gate findITerm CLK] $strong delay_${name}_${pass}_strong $gate_fine_buffer
    }
    incr added [expr {$weak + $strong}]
  }
  estimate_parasitics -placement
  set gate_means [gate_means]
}
detailed_placement
estimate_parasitics -placement
set gate_means [gate_means]
puts [format "%d delay buffers ahead of the gates, gated registers at %.1f to %.1f ps on the slow corner" $added \
  [tcl::mathfunc::min {*}[dict values $gate_means]] [tcl::mathfunc::max {*}[dict values $gate_means]]]
dict for {root net} $register_roots {
  if {[lindex $root 1] eq "gates"} {
    set means [lmap gate $gates {expr {[dict get $gate_roots $gate] eq $root ? [dict get $gate_means $gate] : [continue]}}]
    puts [format "%s: gated registers at %.1f to %.1f ps" $root [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  }
}

# Find the tap arrivals
set taps [lsort [lmap inst [get_cells -filter "ref_name == $bank_master" *] {get_full_name $inst}]]
set tap_arrivals {}
foreach bank $taps {
  dict lappend tap_arrivals slow [rising_arrival $bank/$bank_clock_pin slow]
}
set tap_mean [expr {[tcl::mathop::+ {*}[dict get $tap_arrivals slow]] / [llength $taps]}]

# Delay the register roots to the banks' registers
# The aim is the middle of the bank's own latency range. Each root's delay
# buffers stand at its branch point and are added one at a time, because the
# first one, which drives the whole tree, adds more than the others. Each step
# takes the weaker or the stronger buffer, whichever lands nearer the aim,
# and none once neither does: one weak buffer ahead of the centre gates
# added 93 ps and overshot by 54 ps. Where a root is later than the banks
# already, the others are delayed to it.
set root_sinks {}
set root_means {}
dict for {root net} $register_roots {
  set sinks [tree_sinks $net]
  dict set root_sinks $root $sinks
  dict set root_means $root [mean_arrival $sinks slow]
}
set bank_mean [expr {$tap_mean + [tcl::mathop::+ {*}[dict get $bank_latency slow]] / 2}]
set target [expr {max($bank_mean, [tcl::mathfunc::max {*}[dict values $root_means]])}]
puts [format "taps at %.1f ps, registers aimed at %.1f ps on the slow corner" $tap_mean $target]
proc delay_root {root net sinks now} {
  global target delay_buffer register_root_buffer root_delays
  set block [ord::get_db_block]
  set driver [$block findInst htree_[lindex $root 1]_[lindex $root 0]]
  set count 0
  while {$count < 20} {
    dict incr root_delays $root
    set name delay_[join $root _]_[dict get $root_delays $root]
    set best ""
    set best_gap [expr {abs($target - $now)}]
    foreach cell [list $delay_buffer $register_root_buffer] {
      insert_delays_net $net 1 $name $driver $cell
      estimate_parasitics -placement
      set gap [expr {abs($target - [mean_arrival $sinks slow])}]
      remove_delay ${name}_0
      if {$gap < $best_gap} {
        set best $cell
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      break
    }
    insert_delays_net $net 1 $name $driver $best
    estimate_parasitics -placement
    set now [mean_arrival $sinks slow]
    incr count
  }
  list $count $now
}
set root_delays {}
dict for {root net} $register_roots {
  dict set root_delays $root -1
  set before [dict get $root_means $root]
  lassign [delay_root $root $net [dict get $root_sinks $root] $before] count now
  puts [format "%s: %.1f ps before, %d delay buffers, %.1f ps after" $root $before $count $now]
}

# Delay the taps to the top's registers
# Where the top's registers stay later than the banks', every tap buffer
# gets the same delay buffers ahead of it, so that the four taps keep equal
# stages. As for the roots, each step takes the weaker or the stronger
# buffer, whichever lands nearer the aim, and none once neither does: with
# the weak one alone the banks stayed 13.5 ps early on a wider die.
set tap_buffers [lmap bank $taps {$block findInst htree_tap_$bank}]
proc bank_registers_mean {} {
  global taps bank_clock_pin bank_latency
  expr {[tcl::mathop::+ {*}[lmap bank $taps {rising_arrival $bank/$bank_clock_pin slow}]] / [llength $taps] \
    + [tcl::mathop::+ {*}[dict get $bank_latency slow]] / 2}
}
proc delay_taps {buffers name cell} {
  foreach buffer $buffers {
    set arm [[[$buffer findITerm A] getNet] getName]
    unset_dont_touch [get_cells [$buffer getName]]
    unset_dont_touch [get_nets $arm]
    insert_delays [$buffer findITerm A] 1 ${name}_[$buffer getName] $cell
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets $arm]
  }
  estimate_parasitics -placement
}
proc undelay_taps {buffers name} {
  set block [ord::get_db_block]
  foreach buffer $buffers {
    set delay ${name}_[$buffer getName]_0
    set arm [[[[$block findInst $delay] findITerm A] getNet] getName]
    unset_dont_touch [get_cells [$buffer getName]]
    unset_dont_touch [get_nets $arm]
    remove_delay $delay
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets $arm]
  }
  estimate_parasitics -placement
}
set before $bank_mean
set now $before
set count 0
while {$count < 20} {
  set name delay_tap_$count
  set best ""
  set best_gap [expr {abs($target - $now)}]
  foreach cell [list $delay_buffer $register_root_buffer] {
    delay_taps $tap_buffers $name $cell
    set gap [expr {abs($target - [bank_registers_mean])}]
    undelay_taps $tap_buffers $name
    if {$gap < $best_gap} {
      set best $cell
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    break
  }
  delay_taps $tap_buffers $name $best
  set now [bank_registers_mean]
  incr count
}
puts [format "bank registers: %.1f ps before, %d delay buffers at each tap, %.1f ps after" $before $count $now]

foreach inst [$block getInsts] {
  if {[string match delay_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Hang each SRAM's gates on the register tree
# One buffer at the SRAM drives both of its gates, fed from the tree of the
# ungated registers. Leaf inverters are passed by, since their input
# carries the inverted clock.
set leaves {}
dict for {root net} $register_roots {
  if {[lindex $root 1] ne "registers"} {
    continue
  }
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      lappend nets $output
      if {![regexp {^BUFx} [[$inst getMaster] getName]]} {
        continue
      }
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
}
set regfile_buffer_master [$db findMaster $regfile_clock_buffer]
set regfile_pins {}
dict for {regfile iterms} $regfile_clocks {
  lassign [pin_centre [lindex $iterms 0 0]] x y
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    lassign [centre $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  regsub -all {[^A-Za-z0-9]+} [$regfile getName] _ name
  set buffer [odb::dbInst_create $block $regfile_buffer_master clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set gate_width [[[lindex $iterms 0 1] getMaster] getWidth]
  $buffer setLocation [expr {$x - 2 * [$regfile_buffer_master getWidth] - $gate_width - [dbu $regfile_halo]}] $y
  $buffer setPlacementStatus PLACED

  # Put both gates beside their pins, each behind its own pin buffer
  foreach pair $iterms {
    lassign $pair pin_iterm gate
    set pin_name [[$pin_iterm getMTerm] getName]
    set gated_net [$pin_iterm getNet]
    set pin_buffer [odb::dbInst_create $block $regfile_buffer_master clkbuf_${name}_$pin_name]
    set pin_net [odb::dbNet_create $block clknet_${name}_$pin_name]
    $pin_net setSigType CLOCK
    $pin_iterm disconnect
    [$pin_buffer findITerm A] connect $gated_net
    [$pin_buffer findITerm Y] connect $pin_net
    $pin_iterm connect $pin_net
    [$gate findITerm CLK] connect $net
    lassign [pin_centre $pin_iterm] pin_x pin_y
    set step [expr {[$regfile_buffer_master getWidth] + [dbu $regfile_halo]}]
    $pin_buffer setLocation [expr {$pin_x - $step}] $pin_y
    $gate setLocation [expr {$pin_x - $step - [[$gate getMaster] getWidth]}] $pin_y
    $pin_buffer setPlacementStatus PLACED
    $gate setPlacementStatus PLACED
    lappend regfile_pins "[$regfile getName]/$pin_name"
  }

  # Feed it from the level that clocks it nearest the target
  # The candidates are the nets of the clock's own sense on the way from the
  # root down to the nearest leaf buffer.
  set candidates {}
  set candidate [[$nearest findITerm A] getNet]
  set inverted 0
  while {$candidate ne "NULL"} {
    if {!$inverted} {
      lappend candidates $candidate
    }
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL" || [string match htree_* [[$driver getInst] getName]]} {
      break
    }
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set candidate [[[$driver getInst] findITerm A] getNet]
  }
  set pin [lindex $regfile_pins end]
  set best ""
  set best_gap 1e30
  foreach candidate $candidates {
    [$buffer findITerm A] connect $candidate
    estimate_parasitics -placement
    set gap [expr {abs([rising_arrival $pin slow] - $target)}]
    if {$gap < $best_gap} {
      set best $candidate
      set best_gap $gap
    }
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $best
  puts [format "%s fed from %s, %.1f ps from the target" [$regfile getName] [$best getName] $best_gap]
}
detailed_placement

# Balance the roots again with the SRAMs on
# Each SRAM's clock buffer loads the net that feeds it, often the last net of
# a root's delay chain, and took the east registers 9 ps past the aim in
# run r33, later than every other root at FF, so that the east inputs took
# two more hold buffers each. A root that ends up late loses delay buffers
# from its branch point end, and every root is then delayed to the aim again.
foreach inst [$block getInsts] {
  if {[string match delay_* [$inst getName]]} {
    unset_dont_touch [get_cells [$inst getName]]
  }
}
dict for {root net} $register_roots {
  set sinks [dict get $root_sinks $root]
  set before [mean_arrival $sinks slow]
  set now $before
  set removed 0
  while {$now > $target} {
    set first ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match delay_* [[$iterm getInst] getName]]} {
        set first [$iterm getInst]
      }
    }
    if {$first eq ""} {
      break
    }
    remove_delay [$first getName]
    estimate_parasitics -placement
    set now [mean_arrival $sinks slow]
    incr removed
  }
  lassign [delay_root $root $net $sinks $now] added now
  if {$removed || $added} {
    puts [format "%s: %.1f ps with the SRAMs on, %d delay buffers taken out and %d added, %.1f ps after" \
      $root $before $removed $added $now]
  }
}
foreach inst [$block getInsts] {
  if {[string match delay_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
detailed_placement

# Mirror the taps' delay buffers
# The arms' drops end on the first delay buffer of each tap, so the east
# taps' delay buffers go on the mirror image of the west ones' legal places,
# as the tree's own cells do, and are fixed there. In release 1.0 the
# legalizer put bank 1's first delay buffer 0.3 um from bank 3's, and the
# east drop ran in two columns.
set delay_twins {}
foreach {west east} [tap_twins] {
  set west_chain [tap_chain $west]
  set east_chain [tap_chain $east]
  if {[llength $west_chain] != [llength $east_chain]} {
    error "the taps of $west and $east have different delay chains"
  }
  foreach west_cell $west_chain east_cell $east_chain {
    lappend delay_twins [$west_cell getName] [$east_cell getName]
  }
}
set delay_cells [lmap name $delay_twins {$block findInst $name}]
mirror_tree_cells $delay_cells $delay_twins
foreach inst $delay_cells {
  $inst setPlacementStatus FIRM
}
detailed_placement

# Time the ports against the tree
# The SDC sets its port delays against the mean clock arrival once the tree
# is marked built, and the kit's RC script resets the clock wires. The
# outputs keep their setup margin for the repairs below.
tighten_outputs
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Report the tree across both levels
proc report_htree {file} {
  global timing_corners taps bank_clock_pin bank_latency root_sinks regfile_pins
  set out [open $file w]
  foreach scene [dict keys $timing_corners] {
    puts $out "$scene corner"
    puts $out [format "  %-24s %9s %9s %9s" "" "min ps" "mean ps" "max ps"]
    set arrivals [lmap bank $taps {rising_arrival $bank/$bank_clock_pin $scene}]
    foreach bank $taps arrival $arrivals {
      puts $out [format "  %-24s %9s %9.1f" "tap of $bank" "" $arrival]
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts $out [format "  %-24s %9.1f" "tap spread" $spread]
    lassign [dict get $bank_latency $scene] latency_min latency_max
    set low [expr {[tcl::mathfunc::min {*}$arrivals] + $latency_min}]
    set high [expr {[tcl::mathfunc::max {*}$arrivals] + $latency_max}]
    puts $out [format "  %-24s %9.1f %9s %9.1f" "bank registers" $low "" $high]
    dict for {root sinks} $root_sinks {
      lassign [arrival_range $sinks $scene] first mean last
      set low [expr {min($low, $first)}]
      set high [expr {max($high, $last)}]
      puts $out [format "  %-24s %9.1f %9.1f %9.1f" "$root" $first $mean $last]
    }
    lassign [arrival_range $regfile_pins $scene] first mean last
    set low [expr {min($low, $first)}]
    set high [expr {max($high, $last)}]
    puts $out [format "  %-24s %9.1f %9.1f %9.1f" "queue SRAMs" $first $mean $last]
    puts $out [format "  %-24s %9.1f" "skew, both levels" [expr {$high - $low}]]
    puts $out [format "  %-24s %9.1f" "insertion" $high]
  }
  close $out
  set in [open $file]
  puts [read $in]
  close $in
}
report_htree $results/atc_top_htree_balanced.rpt

# Hold the top's side of the partition budgets in the repairs below
hold_budget_shares

# Repair setup
# Setup is repaired with scan_en held low, as the func mode holds it.
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup
unset_case_analysis [get_ports $scan_enable]

# Repair hold at both corners
# scan_en is left free here, so that the shift paths get their hold buffers.
repair_hold_on_legs $hold_margin

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_endpoints
check_macros
check_supplies

save_stage 9_clock_tree

# Report timing, the tree and area
# Setup is reported in the functional mode and hold with scan_en free.
relax_outputs
estimate_parasitics -placement
report_htree $results/atc_top_htree.rpt
set_case_analysis 0 [get_ports $scan_enable]
report_placement $results/atc_top_clock_tree.rpt
report_boundary_paths $results/atc_top_clock_tree_boundary.rpt
unset_case_analysis [get_ports $scan_enable]
report_tree_and_hold $results/atc_top_clock_tree.rpt
report_hold_buffers $results/atc_top_clock_tree.rpt

# Report the register files' gate enables
set_case_analysis 0 [get_ports $scan_enable]
dict for {regfile pairs} $regfile_clocks {
  foreach pair $pairs {
    report_checks -to [get_pins [[lindex $pair 1] getName]/ENA] -format end
  }
}
unset_case_analysis [get_ports $scan_enable]
