# Bank floorplan and scan check

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/atc_bank/settings.tcl

# Utilization may stray this far from the aim, in points
set utilization_tolerance 1.5

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Utilization
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area [$inst getMaster]]}]
}
set percent [expr {100 * $used / ([um [$core dx]] * [um [$core dy]])}]
result [expr {abs($percent - 100 * $utilization) <= $utilization_tolerance}] \
  [format "utilization %.1f%%, aim %.0f%% within %.1f points" $percent [expr {100 * $utilization}] $utilization_tolerance]

# SRAMs by way
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master && [regexp {way[^0-9]*([0-9]+)} [$inst getName] -> way]} {
    dict set srams $way $inst
  }
}
result [expr {[lsort [dict keys $srams]] eq {0 1 2 3}}] "one SRAM in each of ways 0 to 3"

# Orientation and pin edges
# Ways 0 and 2 are mirrored so that each pair's pin edges face the channel
# between them.
set want_orient {0 MY 1 R0 2 MY 3 R0}
set want_side {0 east 1 west 2 east 3 west}
set pin_x {}
dict for {way inst} $srams {
  set orient [$inst getOrient]
  result [expr {$orient eq [dict get $want_orient $way]}] "way $way orientation $orient"
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] <= [$box xMin]} {
      incr west
    } elseif {[$pin xMax] >= [$box xMax]} {
      incr east
    }
  }
  set side [expr {$west > 0 && $east == 0 ? "west" : ($east > 0 && $west == 0 ? "east" : "both")}]
  result [expr {$side eq [dict get $want_side $way]}] "way $way pins on its $side edge"
  dict set pin_x $way [expr {$side eq "east" ? [$box xMax] : [$box xMin]}]
}
foreach {left right} {0 1 2 3} {
  if {[dict exists $pin_x $left] && [dict exists $pin_x $right]} {
    set channel [um [expr {[dict get $pin_x $right] - [dict get $pin_x $left]}]]
    result [expr {abs($channel - $channel_width) < 0.5}] [format "ways %d and %d face a channel of %.1f um, %.1f planned" $left $right $channel $channel_width]
  }
}

# Keep-outs
# No cell stands in an SRAM's halo, and every pin edge has its hold buffer strip.
set intruders 0
set boxes [lmap inst [dict values $srams] {$inst getBBox}]
set halo [expr {round($sram_halo * [$block getDbUnitsPerMicron]) - 1}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  foreach box $boxes {
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] "$intruders cells inside the SRAM halos of $sram_halo um"
set strips 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set strip [$blockage getBBox]
  dict for {way x} $pin_x {
    if {[$strip xMin] - $halo <= $x + $halo && $x - $halo <= [$strip xMax] + $halo} {
      incr strips
    }
  }
}
result [expr {$strips >= 4}] "$strips hold buffer strips beside the SRAM pin edges"

# Ports on the south edge, on the port layer
set die [$block getDieArea]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[$shape yMin] != [$die yMin] || [[$shape getTechLayer] getName] ne $port_layer} {
        lappend misplaced [$bterm getName]
      }
    }
  }
}
result [expr {[llength $misplaced] == 0}] "[llength $misplaced] ports off the south edge or off $port_layer [lrange $misplaced 0 4]"
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set offset [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
result [expr {abs($offset) < 1.0}] [format "clk %.2f um from the middle of the edge" $offset]

# Scan chains
# Each chain is traced back from its scan_out port through the lockup latch
# and the flops' SI pins to its scan_in port, across any buffer or inverter
# that the repairs put into it.
proc driver {net} {
  while {1} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq "" || ![regexp {^(BUF|INV|HB)} [[[$source getInst] getMaster] getName]]} {
      return $source
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
}
set chained 0
set chains 0
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
  incr chains
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set last [expr {$net eq "NULL" ? "" : [driver $net]}]
  set latch_ok [expr {$last ne "" && [[[$last getInst] getMaster] getName] eq $lockup_latch}]
  result $latch_ok "chain $chain ends on a $lockup_latch"
  if {!$latch_ok} {
    continue
  }
  set net [[[$last getInst] findITerm D] getNet]
  set length 0
  while {[set source [driver $net]] ne "" && [string match SDFH* [[[$source getInst] getMaster] getName]]} {
    incr length
    set net [[[$source getInst] findITerm SI] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  set start_ok [expr {$net ne "NULL" && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$chain\]"] >= 0}]
  result $start_ok "chain $chain starts at scan_in\[$chain\] with $length flops"
  incr chained $length
}
set flops 0
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr flops
  } elseif {[string match DFF* $name]} {
    incr plain
  }
}
result [expr {$chains == $scan_chains}] "$chains scan chains, $scan_chains planned"
result [expr {$chained == $flops && $plain == 0}] "$chained of $flops scan flops on chains, $plain flops without scan"

# Routing layers
# Signals and supplies must stay on M5 and below.
set top_layer [[[ord::get_db_tech] findLayer M5] getRoutingLevel]
regexp {M([0-9]+)-M([0-9]+)} $signal_layers_bank -> low high
result [expr {$low >= 1 && $high <= 5}] "signal layers $signal_layers_bank within M1 to M5"
set high_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer} {
        lappend high_layers [$layer getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_layer} {
        lappend high_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
result [expr {[llength $high_layers] == 0}] "no wire above M5 ([llength $high_layers] shapes)"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
