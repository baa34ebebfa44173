# Top floorplan and scan check

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/atc_top/settings.tcl

# The last flop of a segment may stand this far from its scan_out pin, in um
set tail_reach 20.0

puts "reading $::env(DEF)"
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

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Banks in place
dict for {number orient} $bank_orient {
  set inst [$block findInst u_bank$number]
  if {$inst eq "NULL"} {
    result 0 "no bank u_bank$number"
    continue
  }
  result [expr {[$inst getOrient] eq $orient && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
    "u_bank$number in [$inst getOrient], [$inst getPlacementStatus], $orient planned"
}

# Clock pin at the middle of the south edge
set die [$block getDieArea]
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set offset [um [expr {[lindex [box_centre $clock_box] 0] - ([$die xMin] + [$die xMax]) / 2}]]
result [expr {abs($offset) < 1.0 && [$clock_box yMin] == [$die yMin]}] [format "clk on the south edge, %.2f um from its middle" $offset]

# Scan chains
# Each chain is traced back from its scan_out port through the top's segment,
# the banks in reverse order and its head latch on to its scan_in port, across
# any buffer or inverter that the repairs put into it, clock-inverter cells
# (CKINVDC) that the repairs use as inverters included.
# The net that a walk through buffers ends on is kept in ::reached.
set repeater_pattern {^(BUF|INV|HB|CKINV)}
proc driver {net} {
  while {$net ne "NULL"} {
    set ::reached $net
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq "" || ![regexp $::repeater_pattern [[[$source getInst] getMaster] getName]]} {
      return $source
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return ""
}

proc port_names {net} {
  if {$net eq "NULL"} {
    return {}
  }
  lmap bterm [$net getBTerms] {$bterm getName}
}

set lengths {}
set chained 0
set chains 0
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
  incr chains
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set last [driver [$bterm getNet]]
  set tail_ok [expr {$last ne "" && [string match SDFH* [[[$last getInst] getMaster] getName]]}]
  result $tail_ok "chain $chain ends on a rising-edge scan flop[expr {$tail_ok ? " ([[$last getInst] getName])" : ""}]"
  if {!$tail_ok} {
    continue
  }
  lassign [box_centre [[$last getInst] getBBox]] flop_x flop_y
  lassign [box_centre [$bterm getBBox]] pin_x pin_y
  set reach [um [expr {abs($flop_x - $pin_x) + abs($flop_y - $pin_y)}]]
  result [expr {$reach <= $tail_reach}] [format "chain %d last flop %.1f um from scan_out\[%d\], %.0f allowed" $chain $reach $chain $tail_reach]

  # Walk the top's segment
  set length 0
  set source $last
  while {$source ne "" && [string match SDFH* [[[$source getInst] getMaster] getName]]} {
    incr length
    set source [driver [[[$source getInst] findITerm SI] getNet]]
  }
  lappend lengths $length
  incr chained $length

  # Walk the banks
  set order ok
  foreach bank [lreverse $scan_banks] {
    if {$source eq "" || [[$source getInst] getName] ne $bank || [[$source getMTerm] getName] ne "scan_out\[$chain\]"} {
      set order "broken before $bank"
      break
    }
    set net [[[$source getInst] findITerm "scan_in\[$chain\]"] getNet]
    set source [driver $net]
  }
  if {$order eq "ok"} {
    # Each chain enters bank 2 through a head latch (scan_head_N, a DLL cell)
    # that opens on the falling edge.
    if {$source ne "" && [string match scan_head_* [[$source getInst] getName]] &&
        [string match DLL* [[[$source getInst] getMaster] getName]]} {
      set source [driver [[[$source getInst] findITerm D] getNet]]
    } else {
      set order "has no head latch before [lindex $scan_banks 0]"
    }
  }
  if {$order eq "ok"} {
    set start_ok [expr {$source eq "" && [lsearch -exact [port_names $::reached] "scan_in\[$chain\]"] >= 0}]
    if {!$start_ok} {
      set order "does not start at scan_in\[$chain\]"
    }
  }
  result [expr {$order eq "ok"}] "chain $chain runs scan_in\[$chain\], [join $scan_banks {, }], $length top flops, scan_out\[$chain\]: $order"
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
result [expr {$chained == $flops && $plain == 0}] "$chained of $flops top scan flops on chains, $plain flops without scan"
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  result [expr {$spread <= 1}] "segments of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}

# Scan enable tree
# The port drives one buffer or inverter, and buffers and inverters alone lead
# to every scan flop's and clock gate's SE and to each bank's scan_en, each
# through an even number of inverters.
set enable_net [[$block findBTerm $scan_enable] getNet]
set port_loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_loads $iterm
  }
}
set first_load [expr {[llength $port_loads] ? [[[[lindex $port_loads 0] getInst] getMaster] getName] : ""}]
result [expr {[llength $port_loads] == 1 && [regexp $repeater_pattern $first_load]}] \
  "$scan_enable drives [llength $port_loads] pins, one buffer or inverter planned"
set reached [dict create]
set strays {}
set nets [list [list $enable_net 0]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net inverted
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend nets [list [[$inst findITerm Y] getNet] $inverted]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {!$inverted && ([string match SDFH* $master] || [string match ICG* $master]) && [[$iterm getMTerm] getName] eq "SE"} {
      dict set reached [$inst getName] 1
    } elseif {!$inverted && $master eq $bank_master && [[$iterm getMTerm] getName] eq $scan_enable} {
      dict set reached [$inst getName] 1
    } else {
      lappend strays "[$inst getName]/[[$iterm getMTerm] getName][expr {$inverted ? " (inverted)" : ""}]"
    }
  }
}
set wanted 0
set missed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master] || $master eq $bank_master} {
    incr wanted
    if {![dict exists $reached [$inst getName]]} {
      incr missed
    }
  }
}
result [expr {$missed == 0 && [llength $strays] == 0}] \
  "$scan_enable reaches [expr {$wanted - $missed}] of $wanted scan flops, clock gates and banks through buffers and inverter pairs, [llength $strays] other loads [lrange $strays 0 4]"

if {$failures} {
  puts "top floorplan check: $failures failed"
  exit 1
}
puts "top floorplan check: all passed"
