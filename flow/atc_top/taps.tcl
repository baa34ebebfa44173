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

proc tap_arrivals {scene} {
  global banks bank_clock_pin
  lmap bank $banks {rising_arrival $bank/$bank_clock_pin $scene}
}

# Read the taps at both corners
# Returns the arrivals and spread of each corner and, last, the worse spread.
# Besides the worse spread, the result holds the taps' total lag behind the
# latest tap at both corners, which a swap of one of two equally early taps
# narrows although the spread stays.
proc tap_spreads {} {
  global timing_corners
  set result {}
  set worst 0.0
  set lag 0.0
  foreach scene [dict keys $timing_corners] {
    set arrivals [tap_arrivals $scene]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set spread [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}]
    dict set result $scene [list $arrivals $spread]
    set worst [expr {max($worst, $spread)}]
    foreach arrival $arrivals {
      set lag [expr {$lag + $latest - $arrival}]
    }
  }
  dict set result worst $worst
  dict set result lag $lag
  return $result
}

# Tell whether the taps of one trial are better than another's
# The worse spread counts first, and the total lag where the worse spreads
# are within 0.05 ps.
proc better_taps {trial best} {
  set trial_worst [dict get $trial worst]
  set best_worst [dict get $best worst]
  expr {$trial_worst < $best_worst - 0.05
    || ($trial_worst < $best_worst + 0.05 && [dict get $trial lag] < [dict get $best lag] - 0.1)}
}

proc format_spreads {spreads} {
  global timing_corners
  join [lmap scene [dict keys $timing_corners] {
    lassign [dict get $spreads $scene] arrivals spread
    format "%s %s ps, spread %.1f ps" [dict get $timing_corners $scene] \
      [join [lmap value $arrivals {format %.1f $value}] ", "] $spread
  }] "; "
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

# Trim the tap arrivals at both corners
# The arms are routed alike, so the taps differ only by what is left: the
# drops' neighbours and the banks' own pins. A swap to a slower threshold
# delays a tap by about three times as much at SS as at FF (6.8 against
# 2.1 ps for a tap buffer in release 1.0), so a swap that evens out SS can
# open FF, as it did there (5.8 ps at SS, 7.7 ps at FF). Each step therefore
# tries every cell of every tap that has a slower twin and keeps the swap
# that most narrows the worse of the two spreads, until both are within the
# aim or no swap narrows it. Where two taps are equally early, a swap of
# one leaves the spread and narrows the taps' total lag, and is kept too.
set tap_spread_aim 3
set spreads [tap_spreads]
puts "taps at [format_spreads $spreads]"
set swaps 0
while {[dict get $spreads worst] > $tap_spread_aim && $swaps < 12} {
  set best ""
  set best_spreads $spreads
  foreach bank $banks {
    foreach cell [dict get $chains $bank] {
      set twin [slower_twin [$cell getMaster]]
      if {$twin eq "NULL"} {
        continue
      }
      set master [$cell getMaster]
      unset_dont_touch [get_cells [$cell getName]]
      $cell swapMaster $twin
      set after [tap_spreads]
      $cell swapMaster $master
      set_dont_touch [get_cells [$cell getName]]
      if {[better_taps $after $best_spreads]} {
        set best $cell
        set best_spreads $after
      }
    }
  }
  if {$best eq ""} {
    break
  }
  set master [$best getMaster]
  set twin [slower_twin $master]
  unset_dont_touch [get_cells [$best getName]]
  $best swapMaster $twin
  set_dont_touch [get_cells [$best getName]]
  set spreads [tap_spreads]
  puts [format "%s: %s to %s, worse spread %.1f ps" [$best getName] [$master getName] [$twin getName] [dict get $spreads worst]]
  incr swaps
}
puts "$swaps cells swapped, taps at [format_spreads $spreads]"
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
