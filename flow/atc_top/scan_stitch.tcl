# Top scan segments and final global placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/scan.tcl
source $flow_dir/atc_top/settings.tcl

read_kit $macro_lefs $macro_libs
open_stage 4_global_place

set block [ord::get_db_block]

proc bank_pin {bank pin} {
  set inst [[ord::get_db_block] findInst $bank]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} {
    error "no pin $bank/$pin"
  }
  return $iterm
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Name the input port that feeds a net, through buffers only
proc feeding_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq "" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return ""
}

# Check the order of the banks
# The netlist must already chain scan_in through the banks, each scan_in
# fed straight from the port or from the bank before it.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous ""
  foreach bank $scan_banks {
    set net [[bank_pin $bank "scan_in\[$chain\]"] getNet]
    if {$previous eq ""} {
      set ok [expr {$net ne "NULL" && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$chain\]"] >= 0}]
    } else {
      set ok [expr {$net ne "NULL" && $net eq [[bank_pin $previous "scan_out\[$chain\]"] getNet]}]
    }
    if {!$ok} {
      error "chain $chain does not reach $bank/scan_in\[$chain\] from [expr {$previous eq "" ? "its port" : $previous}]"
    }
    set previous $bank
  }
}
set last_bank [lindex $scan_banks end]

# Open each chain on a lockup latch
# The latch is open while the clock is low, so the first bank takes its
# scan_in from a latch that opens on the falling edge, as every other bank
# does from the bank before it. The bank's scan_in budget counts on that.
set clock_net [port_net $clock_port]
set latch_master [[ord::get_db] findMaster $lockup_latch]
set first_bank [lindex $scan_banks 0]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bank_iterm [bank_pin $first_bank "scan_in\[$chain\]"]
  set port_net [$bank_iterm getNet]
  set latch [odb::dbInst_create $block $latch_master "scan_head_$chain"]
  set net [odb::dbNet_create $block "scan_head_out_$chain"]
  $bank_iterm disconnect
  $bank_iterm connect $net
  [$latch findITerm D] connect $port_net
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $net
  lassign [pin_centre $bank_iterm] x y
  $latch setLocation [expr {$x - [$latch_master getWidth] / 2}] [expr {$y - [$latch_master getHeight]}]
  $latch setPlacementStatus PLACED
}
puts "$scan_chains chains open on lockup latches before $first_bank"

# Pick the last flop of each segment
# It is the flop nearest its scan_out pin among those that capture a south
# port, else among all, as long as it is no synchronizer stage and its QN
# drives no port of its own.
set flops {}
set captures {}
set others {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set flop [list $inst {*}[centre $inst]]
  lappend flops $flop
  set output [[$inst findITerm QN] getNet]
  set synchronizer 0
  foreach pattern $synchronizers {
    if {[string match $pattern [$inst getName]]} {
      set synchronizer 1
    }
  }
  if {$synchronizer || ($output ne "NULL" && [llength [$output getBTerms]])} {
    continue
  }
  set port [feeding_port [[$inst findITerm D] getNet]]
  set capture 0
  foreach pattern $scan_tail_ports {
    if {[string match $pattern $port]} {
      set capture 1
    }
  }
  if {$capture} {
    lappend captures $flop
  } else {
    lappend others $flop
  }
}
puts "[llength $captures] flops capture a south port"
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set pin [port_centre "scan_out\[$chain\]"]
  if {[llength $captures]} {
    set candidates $captures
  } else {
    set candidates $others
  }
  set best -1
  set best_distance 0
  set index 0
  foreach flop $candidates {
    set reach [distance [lrange $flop 1 2] $pin]
    if {$best < 0 || $reach < $best_distance} {
      set best $index
      set best_distance $reach
    }
    incr index
  }
  lappend tails [lindex $candidates $best 0]
  if {[llength $captures]} {
    set captures [lreplace $captures $best $best]
  } else {
    set others [lreplace $others $best $best]
  }
}

# Order the other flops
# They are cut into one slice a chain from west to east. Each slice is walked
# in columns, up one and down the next, with each clock gate's flops kept
# together, from the end that makes the shorter way from the last bank's
# scan_out pin to the segment's last flop. Tcl's lsort is stable, so sorting
# by column keeps each column's order in y.
set rest {}
foreach flop $flops {
  if {[lsearch -exact $tails [lindex $flop 0]] < 0} {
    lappend rest $flop
  }
}
set rest [lsort -integer -index 1 $rest]
set count [llength $rest]
set column [dbu $scan_column]
set segments {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set slice [lrange $rest [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
  set west [lindex $slice 0 1]
  set keyed {}
  foreach flop $slice {
    lassign $flop inst x y
    set index [expr {($x - $west) / $column}]
    lappend keyed [list $inst $index [expr {$index % 2 ? -$y : $y}] $x $y]
  }
  set walk [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  set walk [group_by_clock $walk]
  set start [pin_centre [bank_pin $last_bank "scan_out\[$chain\]"]]
  set tail [centre [lindex $tails $chain]]
  set forward [expr {[distance $start [lrange [lindex $walk 0] 3 4]] + [distance [lrange [lindex $walk end] 3 4] $tail]}]
  set backward [expr {[distance $start [lrange [lindex $walk end] 3 4]] + [distance [lrange [lindex $walk 0] 3 4] $tail]}]
  if {$backward < $forward} {
    set walk [lreverse $walk]
  }
  lappend segments [concat [lmap flop $walk {lindex $flop 0}] [list [lindex $tails $chain]]]
}

# Stitch the segments
# The last bank's scan_out net now ends at the segment's first flop, and the
# port moves to the segment's last flop.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set start_net [[bank_pin $last_bank "scan_out\[$chain\]"] getNet]
  if {[$bterm getNet] ne "NULL"} {
    $bterm disconnect
  }
  $start_net rename "${last_bank}_scan_out_$chain"
  set end_net [stitch_chain $start_net [lindex $segments $chain] $chain]
  $bterm connect $end_net
  set tail [lindex $segments $chain end]
  puts [format "chain %d: %d top flops, ends on %s, %.1f um from scan_out\[%d\]" $chain \
    [llength [lindex $segments $chain]] [$tail getName] [um [distance [centre $tail] [port_centre "scan_out\[$chain\]"]]] $chain]
}

# Build the scan enable tree
# The flops are taken in chain order, then the clock gates and the banks'
# scan_en pins from west to east. Any other load stops the stage.
set enable_net [port_net $scan_enable]
set flop_pins {}
foreach segment $segments {
  foreach flop $segment {
    lappend flop_pins [$flop findITerm SE]
  }
}
set loads [enable_loads $enable_net $flop_pins]
foreach iterm [lrange $loads [llength $flop_pins] end] {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {!([string match ICG* [$master getName]] && $pin eq "SE") && !([$master getName] eq $bank_master && $pin eq $scan_enable)} {
    error "$scan_enable drives [[$iterm getInst] getName]/$pin"
  }
}
build_enable_tree $enable_net $loads $scan_buffer $scan_fanout

global_connect

# Place again with timing
estimate_parasitics -placement
set_routing_layers -signal $signal_layers_top -clock $clock_layers
global_placement -timing_driven -incremental -density $place_density

# Bring each segment's last flop to its pin
# Placement pulls these flops towards their functional loads, so they are
# set down beside their scan_out pins for the legalizer to settle.
set core_y [[$block getCoreArea] yMin]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set tail [lindex $tails $chain]
  set pin [port_centre "scan_out\[$chain\]"]
  $tail setLocation [expr {[lindex $pin 0] - [[$tail getMaster] getWidth] / 2}] $core_y
  $tail setPlacementStatus PLACED
}

# Check the constraints, macros and supplies
check_endpoints
check_macros
check_supplies

save_stage 5_scan_stitch
write_verilog $results/5_scan_stitch.v
