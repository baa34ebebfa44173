# Stage helpers

source [file join [file dirname [info script]] settings.tcl]

set results $::env(RESULTS)
file mkdir $results

proc read_kit {macro_lefs macro_libs} {
  global tech_lef cell_lefs corner
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lib [concat [corner_libraries $corner] $macro_libs] {
    read_liberty $lib
  }
}

# Read the constraints
# A constraint whose objects match nothing stops the stage.
proc read_timing {{sdc ""}} {
  global platform dont_use
  if {$sdc eq ""} {
    set sdc $::env(SDC)
  }
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set warnings [sta::redirect_string_end]
  puts -nonewline $warnings
  if {$failed} {
    error $message
  }
  foreach line [split $warnings \n] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
      error "constraint matches nothing: $line"
    }
  }
  source $platform/setRC.tcl
  set_dont_use $dont_use
}

proc open_stage {name} {
  global results
  read_db $results/$name.odb
  read_timing
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
  puts "stage $name saved in $results"
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

# Check the constraints cover every endpoint
proc check_endpoints {} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -verbose
  set report [sta::redirect_string_end]
  puts -nonewline $report
  # An input port is no endpoint. Once path exceptions are set (the top's
  # budget shares), the timer also lists the inputs whose loads it does not
  # time, such as the register port's data into registers behind an
  # always-enabled clock gate, which it leaves untimed and sign-off times.
  set ends {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "*unconstrained*" $name]} continue
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} continue
    lappend ends $name
  }
  if {[llength $ends] || ([string match "*unconstrained*" $report] && ![regexp {There are [0-9]+ unconstrained} $report])} {
    error "unconstrained endpoints: [lrange $ends 0 9]"
  }
}

# Check the macros are legal
# Each lies in the core on the placement grid, is fixed and overlaps no other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
      error "macro $name is off the site grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "[expr {[llength $boxes] / 2}] macros are legal"
}

# Check every supply pin is on its net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  puts "every supply pin is connected"
}

# Sum the setup slack of some endpoints
# Returns the worst slack, the total of the negative slacks and the count of failing endpoints.
proc endpoint_slack {pins} {
  set worst 1e30
  set total 0.0
  set failing 0
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} {
      continue
    }
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  list $worst $total $failing
}

# Count the cells of each threshold voltage
proc report_threshold_mix {} {
  set counts [dict create R 0 L 0 SL 0]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr cells
    }
  }
  format "cells by threshold: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" \
    {*}[lmap vt {R L SL} {expr {100.0 * [dict get $counts $vt] / max($cells, 1)}}]
}

# Report area, timing and the worst paths
proc report_placement {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set macro_area 0.0
  set cell_area 0.0
  set cells 0
  set taps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + [master_area $master]}]
      if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr taps
      } else {
        incr cells
      }
    }
  }
  set die [$block getDieArea]
  set out [open $file w]
  puts $out [format "die %.3f x %.3f um, core %.3f x %.3f um" \
    [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
  puts $out [format "cells %d, taps and endcaps %d, cell area %.1f um2, macro area %.1f um2" \
    $cells $taps $cell_area $macro_area]
  puts $out [format "utilization %.1f%% (macros, cells and taps over the core)" \
    [expr {100 * ($macro_area + $cell_area) / $core_area}]]
  puts $out [report_threshold_mix]
  puts $out ""
  puts $out [format "%-28s %10s %10s %8s" "endpoints" "WNS ps" "TNS ps" "failing"]
  set scan_out [get_ports -quiet {scan_out[*]}]
  set outputs {}
  foreach port [all_outputs] {
    if {![string match {scan_out*} [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  foreach {label pins} [list \
      "registers and macros" [all_registers -data_pins] \
      "outputs but scan_out" $outputs \
      "scan_out" $scan_out \
      "all" [concat [all_registers -data_pins] [all_outputs]]] {
    lassign [endpoint_slack $pins] worst total failing
    if {$worst > 1e29} {
      puts $out [format "%-28s %10s" $label untimed]
    } else {
      puts $out [format "%-28s %10.1f %10.1f %8d" $label $worst $total $failing]
    }
  }
  puts $out ""
  close $out
  sta::redirect_file_append_begin $file
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay max -group_path_count 10 -unique_paths_to_endpoint -format summary
  report_checks -path_delay max -fields {fanout cap slew} -digits 1
  sta::report_line "register to register"
  report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 10 -unique_paths_to_endpoint -format summary
  report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -fields {fanout cap slew} -digits 1
  sta::redirect_file_end
  set in [open $file]
  puts [read $in]
  close $in
}

# Read the kit with a slow and a fast corner
# Setup binds at the slow corner and hold at the fast one, so the repairs
# after the clock tree see both.
proc read_kit_corners {macro_lefs macro_libs} {
  global tech_lef cell_lefs timing_corners
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners {*}[dict keys $timing_corners]
  dict for {name corner} $timing_corners {
    foreach lib [concat [corner_libraries $corner] $macro_libs] {
      read_liberty -corner $name $lib
    }
  }
}

# Sum the area of the logic cells, taps and fill left out
proc logic_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

# Report the clock tree and hold at each corner
# The report goes on the end of a file that report_placement began.
proc report_tree_and_hold {file} {
  global timing_corners
  sta::redirect_string_begin
  foreach name [dict keys $timing_corners] {
    sta::report_line "clock tree and hold at the $name corner"
    report_clock_latency -scenes $name -digits 1
    report_clock_skew -setup -scenes $name -digits 1
    report_clock_skew -hold -scenes $name -digits 1
    report_checks -path_delay min -scenes $name -group_path_count 10 -format end
  }
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay min -fields {fanout cap slew} -digits 1
  set text [sta::redirect_string_end]
  set out [open $file a]
  puts -nonewline $out $text
  close $out
  puts -nonewline $text
}

# Report the hold buffers against the logic area
# Hold repair names each buffer that it adds hold<N>.
proc report_hold_buffers {file} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  set line [format "hold buffers %d, %.1f um2, %.2f%% of the logic area (%.1f um2)" \
    $count $area [expr {100 * $area / [logic_area]}] [logic_area]]
  set out [open $file a]
  puts $out $line
  close $out
  puts $line
}

# Route the nets in detail
# A stage goes on to its files with violations left, because sign-off's
# routing check judges them afresh. Returns the count left in the report.
proc route_in_detail {signal_layers drc_report} {
  lassign [split $signal_layers -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $drc_report -verbose 1
  set in [open $drc_report]
  set markers [regexp -all {violation type} [read $in]]
  close $in
  puts "$markers routing violations left"
  return $markers
}

# Check antennas
# The kit's LEF has no antenna rules, so the check should find nothing, and
# the kit has no diode to repair with.
proc check_no_antennas {report} {
  set antennas [check_antennas -report_file $report]
  if {$antennas > 0} {
    error "$antennas antenna violations, and the kit has no diode cell"
  }
}

# Fill the rows and check the routed level
proc fill_rows {fill_cells} {
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  check_macros
  check_supplies
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Extract the routed wires into a SPEF file
proc extract_spef {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}

# Write the final database, DEF and netlist
proc write_final {final design} {
  file mkdir $final
  write_db $final/$design.odb
  write_def $final/$design.def
  write_verilog $final/$design.v
}

# Note each net's pins and each cell's place
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
    }]]
  }
  return $pins
}

# Take the wires off the nets that an ECO changed
# A net whose pins changed or moved loses its wires, and the incremental
# global route gives it new guides for the detailed route that follows.
proc unroute_changed_nets {before} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  global_route -start_incremental
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "[llength $changed] nets to route again"
}
