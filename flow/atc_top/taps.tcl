# Top tap balance on the routed database

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/atc_top/settings.tcl
source $flow_dir/atc_top/clock.tcl
source $flow_dir/atc_top/boundary.tcl

read_kit_views $macro_lefs $corner_macro_libs
read_db $results/12_eco.odb
set ::clock_tree_built 1
read_timing
foreach scene [dict keys $timing_corners] {
  read_spef -corner $scene $results/12_eco.spef
}

set db [ord::get_db]
set block [ord::get_db_block]

# List each tap's cells from the arm down
# They are the tap buffer and the delay buffers ahead of it.
set banks [lsort [lmap inst [get_cells -filter "ref_name == $bank_master" *] {get_full_name $inst}]]
set chains {}
foreach bank $banks {
  set cell [$block findInst htree_tap_$bank]
  set chain [list $cell]
  while {1} {
    set driver [[[$cell findITerm A] getNet] getFirstOutput]
    set cell [$driver getInst]
    if {![string match delay_* [$cell getName]]} {
      break
    }
    set chain [linsert $chain 0 $cell]
  }
  dict set chains $bank $chain
}

proc tap_arrivals {} {
  global banks bank_clock_pin
  lmap bank $banks {rising_arrival $bank/$bank_clock_pin slow}
}

# Name the slower twin of a cell
# The kit's thresholds run from SL to L to R, slowest last, and the twins
# share footprint and pins, so a swap needs no new wires.
proc slower_twin {master} {
  set name [$master getName]
  foreach {from to} {_SL _L _L _R} {
    if {[string match *_ASAP7_75t$from $name]} {
      set twin [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if {$twin ne "NULL"} {
        return $twin
      }
    }
  }
  return NULL
}

# Even out the tap arrivals
# The router gives the two arms different jogs round the spine's wiring, and
# the extracted taps came out 11.5 ps apart on the wider die. The earliest
# tap's cells are swapped, nearest the arm first, to their slower threshold,
# one at a time, while that narrows the spread.
set tap_spread_aim 3
set arrivals [tap_arrivals]
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "taps at %s ps, spread %.1f ps" [join [lmap value $arrivals {format %.1f $value}] ", "] $spread]
set swaps 0
while {$spread > $tap_spread_aim && $swaps < 12} {
  set earliest [lindex $banks [lsearch -exact $arrivals [tcl::mathfunc::min {*}$arrivals]]]
  set swapped 0
  foreach cell [dict get $chains $earliest] {
    set twin [slower_twin [$cell getMaster]]
    if {$twin eq "NULL"} {
      continue
    }
    set master [$cell getMaster]
    unset_dont_touch [get_cells [$cell getName]]
    $cell swapMaster $twin
    set after [tap_arrivals]
    set narrower [expr {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after]}]
    if {$narrower < $spread} {
      set_dont_touch [get_cells [$cell getName]]
      puts [format "%s: %s to %s, spread %.1f ps" [$cell getName] [$master getName] [$twin getName] $narrower]
      set arrivals $after
      set spread $narrower
      set swapped 1
      incr swaps
      break
    }
    $cell swapMaster $master
    set_dont_touch [get_cells [$cell getName]]
  }
  if {!$swapped} {
    break
  }
}
puts [format "%d cells swapped, taps at %s ps, spread %.1f ps" $swaps \
  [join [lmap value $arrivals {format %.1f $value}] ", "] $spread]
check_placement -verbose

# Write the routed top
save_stage 13_taps
set final $::env(FINAL)
write_final $final $design
file copy -force $results/12_eco.spef $final/$design.spef

# Report
set_case_analysis 0 [get_ports $scan_enable]
report_placement $results/atc_top_final.rpt
report_boundary_paths $results/atc_top_final_boundary.rpt
unset_case_analysis [get_ports $scan_enable]
report_tree_and_hold $results/atc_top_final.rpt
report_hold_buffers $results/atc_top_final.rpt
