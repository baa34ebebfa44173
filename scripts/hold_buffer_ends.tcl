# Hold buffers by endpoint and clock root

# Default to the routed top of this build
foreach {name value} {ROUTED build/atc_top/final/atc_top.odb RESULTS build/atc_top/hold_buffers
    SDC constraints/atc_top.sdc BANK_ABSTRACT build/atc_bank/abstract} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/stage.tcl
source $flow_dir/atc_top/settings.tcl
source $flow_dir/scan.tcl
source $flow_dir/atc_top/clock.tcl

# A stage before routing has no SPEF, and its wires are estimated from the
# placement.
set routed $::env(ROUTED)
set spef [file rootname $routed].spef
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
set report_file $results/hold_buffer_ends.rpt

# Load the routed top
read_kit_views $macro_lefs $corner_macro_libs
read_db $routed
set ::clock_tree_built 1
read_timing
if {[file exists $spef]} {
  foreach scene [dict keys $timing_corners] {
    read_spef -corner $scene $spef
  }
} else {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
set block [ord::get_db_block]
puts "hold buffer ends: $routed read"

# Map each register to its clock root
# The walk starts at each root and passes buffers, inverters and clock gates,
# and notes the gate that a register sits behind. A bank counts as its tap.
set roots {}
foreach group {west centre east} {
  foreach kind {gates registers} {
    dict set roots ${kind}_$group [[[$block findInst htree_${kind}_$group] findITerm Y] getNet]
  }
}
foreach inst [$block getInsts] {
  if {[string match htree_tap_* [$inst getName]]} {
    dict set roots [string range [$inst getName] 6 end] [[$inst findITerm Y] getNet]
  }
}
set root_of [dict create]
set gate_of [dict create]
dict for {root start} $roots {
  set nets [list [list $start ""]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net gate
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^ICG} [$master getName]]} {
        lappend nets [list [[$inst findITerm GCLK] getNet] [string map {\\ {}} [$inst getName]]]
      } elseif {[$master isSequential] || [$master isBlock]} {
        set name [string map {\\ {}} [$inst getName]]
        dict set root_of $name $root
        dict set gate_of $name $gate
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] $gate]
          }
        }
      }
    }
  }
}
puts "hold buffer ends: [dict size $root_of] clocked cells mapped to [dict size $roots] roots"

# List the clock gates with their root, place and arrivals
# The arrivals are the late rising ones at the gate's clock pin and the mean
# of its registers' clock pins, at each corner.
set gate_rows {}
dict for {root start} $roots {
  set nets [list $start]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^ICG} [$master getName]]} {
        set sinks {}
        set gate_name [string map {\\ {}} [$inst getName]]
        dict for {name gate} $gate_of {
          if {$gate eq $gate_name} {
            lappend sinks $name
          }
        }
        # A register file's gates clock only a macro pin
        if {![llength $sinks]} {
          continue
        }
        set xs [lmap sink $sinks {um [lindex [centre [$block findInst [string map {[ \\[ ] \\]} $sink]]] 0]}]
        set row [list $gate_name $root {*}[lmap value [centre $inst] {format %.1f [um $value]}] [llength $sinks] \
          [format %.1f [tcl::mathfunc::min {*}$xs]] [format %.1f [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] [format %.1f [tcl::mathfunc::max {*}$xs]]]
        foreach scene {slow fast} {
          lappend row [format %.1f [rising_arrival $gate_name/CLK $scene]]
          set arrivals {}
          foreach sink $sinks {
            set clock [get_pins -quiet [list $sink/CLK]]
            if {[llength $clock]} {
              lappend arrivals [rising_arrival [get_full_name $clock] $scene]
            }
          }
          if {[llength $arrivals]} {
            lappend row [format %.1f [tcl::mathfunc::min {*}$arrivals]] \
              [format %.1f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]] [format %.1f [tcl::mathfunc::max {*}$arrivals]]
          } else {
            lappend row - - -
          }
        }
        lappend gate_rows $row
      } elseif {![$master isSequential] && ![$master isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}

proc root_name {pin} {
  global root_of
  if {[llength [get_ports -quiet $pin]]} {
    return port
  }
  set inst [get_name [get_cells -of_objects [get_pins $pin]]]
  expr {[dict exists $root_of $inst] ? [dict get $root_of $inst] : "none"}
}

# Read the early and late rising clock arrivals at a register's clock pin
proc clock_arrivals {pin scene} {
  if {[llength [get_ports -quiet $pin]]} {
    return {- -}
  }
  set cell [get_name [get_cells -of_objects [get_pins $pin]]]
  set clock [get_pins -quiet [list $cell/CLK]]
  if {![llength $clock]} {
    return {- -}
  }
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $clock
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {- -}
  }
  list [format %.1f $early] [format %.1f $late]
}

proc gate_name {pin} {
  global gate_of
  if {[llength [get_ports -quiet $pin]]} {
    return ""
  }
  set inst [get_name [get_cells -of_objects [get_pins $pin]]]
  expr {[dict exists $gate_of $inst] ? [dict get $gate_of $inst] : ""}
}

# Find the chains of hold buffers
# A chain is a run of hold buffers, each driving the next alone, and is
# judged at its last buffer.
set members {}
foreach inst [$block getInsts] {
  if {![regexp {^hold(_leg)?\d+$} [$inst getName]]} continue
  set cell $inst
  while {1} {
    set loads [lmap iterm [[[$cell findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![regexp {^hold(_leg)?\d+$} [[[lindex $loads 0] getInst] getName]]} break
    set cell [[lindex $loads 0] getInst]
  }
  dict lappend members [$cell getName] [$inst getName]
}
puts "hold buffer ends: [dict size $members] chains"

# Judge each chain by its worst hold path
# Hold binds at FF on most paths, and at SS on some ports, so both corners
# are read and the worse one is kept.
set rows {}
foreach {tail cells} $members {
  set plain [llength [lsearch -all -regexp $cells {^hold\d+$}]]
  set worst ""
  foreach scene {fast slow} {
    set path [find_timing_paths -path_delay min -scene $scene -through [get_pins $tail/Y]]
    if {[llength $path] && ($worst eq "" || [get_property $path slack] < [get_property [lindex $worst 0] slack])} {
      set worst [list $path $scene]
    }
  }
  if {$worst eq ""} {
    lappend rows [list $tail [llength $cells] $plain untimed - - - - - - - - - [join $cells ,]]
    continue
  }
  lassign $worst path scene
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  lappend rows [list $tail [llength $cells] $plain [format %.1f [get_property $path slack]] $start $end \
    [root_name $start] [root_name $end] [gate_name $end] [gate_name $start] \
    [dict get {fast FF slow SS} $scene] [lindex [clock_arrivals $start $scene] 0] [lindex [clock_arrivals $end $scene] 1] [join $cells ,]]
}

# Sum by the endpoint's module, the pair of roots, the capture gate and the slack
set by_module {}
set by_roots {}
set by_gate {}
set by_slack {}
set total 0
foreach row $rows {
  lassign $row tail count plain slack start end launch capture gate
  incr total $plain
  set module [expr {$capture eq "port" ? "output ports" : [lindex [split $end ./] 0]}]
  dict incr by_module $module $plain
  dict incr by_roots "$launch -> $capture" $plain
  dict incr by_gate [expr {$gate eq "" ? "no gate, $capture" : $gate}] $plain
  dict incr by_slack [expr {$slack eq "untimed" ? "untimed" : min(int(floor($slack / 10)) * 10, 100)}] $plain
}
proc write_counts {out title counts {limit 1000}} {
  puts $out "\n$title"
  foreach {key value} [lrange [lsort -stride 2 -index 1 -integer -decreasing $counts] 0 [expr {2 * $limit - 1}]] {
    puts $out [format "  %-60s %6d" $key $value]
  }
}
set out [open $report_file w]
puts $out "hold buffers (hold<N>) $total in [llength $rows] chains, judged at the worse of SS and FF"
write_counts $out "by the endpoint's module" $by_module
write_counts $out "by launch and capture root" $by_roots
write_counts $out "by capture gate (the 40 largest)" $by_gate 40
puts $out "\nby the chain's worst hold slack, in bands of 10 ps"
foreach band [lsort -integer [lmap key [dict keys $by_slack] {expr {$key eq "untimed" ? [continue] : $key}}]] {
  puts $out [format "  %4d to %3s ps %6d" $band [expr {$band == 100 ? "" : $band + 10}] [dict get $by_slack $band]]
}
if {[dict exists $by_slack untimed]} {
  puts $out [format "  untimed       %6d" [dict get $by_slack untimed]]
}
puts $out "\nclock gates: name, root, x, y, registers, their least, mean and greatest x, CLK arrival and the least, mean and greatest register arrival at SS, the same at FF"
foreach row [lsort -index 1 $gate_rows] {
  puts $out [join $row "\t"]
}
puts $out "\nchains: last buffer, buffers, plain hold buffers, worst hold slack, start, end, launch root, capture root, capture gate, launch gate, its corner, early launch clock and late capture clock there, the chain's buffers"
foreach row [lsort -index 5 $rows] {
  puts $out [join $row "\t"]
}
close $out
puts "hold buffer ends: report in $report_file"
