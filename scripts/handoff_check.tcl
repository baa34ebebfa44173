# Hand-off constraints check

set level $::env(LEVEL)
set mode $::env(MODE)
set scene $::env(CORNER)
set sdc $::env(SDC)
set label "handoff-check $level $mode $scene"
set failures {}
source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {message} {
  global failures label
  puts "$label: FAIL, $message"
  lappend failures $message
}

proc note {message} {
  global label
  puts "$label: $message"
}

# Note the case analysis as it is read
rename set_case_analysis handoff_set_case_analysis
proc set_case_analysis {args} {
  lappend ::case_analysis $args
  uplevel 1 [list handoff_set_case_analysis {*}$args]
}
set case_analysis {}

# List what check_setup finds, by its heading
proc setup_problems {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -generated_clocks
  set report [sta::redirect_string_end]
  set problems {}
  set heading ""
  foreach line [split $report \n] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*?)\.?$} $line -> heading]} {
      dict set problems $heading {}
    } elseif {$heading ne "" && [regexp {^\s+(\S.*?)\s*$} $line -> item]} {
      dict lappend problems $heading $item
    } elseif {[string trim $line] ne ""} {
      set heading "other warnings"
      dict lappend problems $heading [string trim $line]
    }
  }
  return $problems
}

proc run_check {} {
  global level mode scene sdc failures timing_corners

  # Refuse the sign-off helper
  set in [open $sdc]
  set text [read $in]
  close $in
  if {[regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival} $text word]} {
    fail "$sdc still names $word"
  }
  if {![regexp -line {^# Port reference: (\S+), ([-0-9.]+) ps early and ([-0-9.]+) ps late at the (\S+) corner$} \
      $text -> reference early late reference_scene]} {
    fail "$sdc has no port reference line"
    set reference ""
  } elseif {$reference_scene ne $scene} {
    fail "$sdc is written for the $reference_scene corner"
  }

  # Load one corner
  set lib_corner [dict get $timing_corners $scene]
  note "reading the $lib_corner Liberty, the macro views [join [lmap lib $::env(MACRO_LIBS) {file tail $lib}] {, }] and $::env(NETLIST)"
  foreach lib [concat [corner_libraries $lib_corner] $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $level

  # Read the constraints
  # Every warning fails, since one that names no object leaves a constraint
  # that matches nothing.
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set warnings [string trim [sta::redirect_string_end]]
  if {$warnings ne ""} {
    puts $warnings
  }
  if {$failed} {
    fail "read_sdc stopped: $message"
  }
  set unmatched {}
  foreach line [split $warnings \n] {
    if {[regexp -nocase {warning|error|not found} $line]} {
      lappend unmatched [string trim $line]
    }
  }
  if {[llength $unmatched]} {
    fail "[llength $unmatched] warnings while reading $sdc, the first: [lindex $unmatched 0]"
  } else {
    note "constraints read, every object found"
  }

  # Read the wires after the constraints
  # A load set after the parasitics would be timed wrongly until they are read again.
  note "reading $::env(SPEF)"
  read_spef $::env(SPEF)

  # Check every endpoint is constrained
  # A mode's case analysis leaves some endpoints untimed on purpose (scan_en
  # at 1 turns off the setup checks of the functional inputs), so the
  # unconstrained endpoints are listed again with the case analysis lifted,
  # and only those left then fail.
  set problems [setup_problems]
  set unconstrained {}
  if {[dict exists $problems "unconstrained endpoints"]} {
    set unconstrained [dict get $problems "unconstrained endpoints"]
  }
  dict unset problems "unconstrained endpoints"
  set scope "every endpoint"
  if {[llength $unconstrained] && [llength $::case_analysis]} {
    foreach record $::case_analysis {
      unset_case_analysis [lindex $record end]
    }
    set lifted [setup_problems]
    foreach record $::case_analysis {
      handoff_set_case_analysis {*}$record
    }
    set still {}
    if {[dict exists $lifted "unconstrained endpoints"]} {
      foreach pin [dict get $lifted "unconstrained endpoints"] {
        dict set still $pin 1
      }
    }
    set untimed [llength $unconstrained]
    set unconstrained [lmap pin $unconstrained {expr {[dict exists $still $pin] ? $pin : [continue]}}]
    set untimed [expr {$untimed - [llength $unconstrained]}]
    if {$untimed} {
      note "$untimed endpoints are left untimed by the mode's case analysis alone"
      set scope "every other endpoint"
    }
  }
  if {[llength $unconstrained]} {
    dict set problems "unconstrained endpoints" $unconstrained
  }
  dict for {problem items} $problems {
    fail "check_setup: [llength $items] $problem, such as [lrange $items 0 4]"
  }
  if {![dict size $problems]} {
    note "check_setup clean: $scope is constrained, and every port has its delay and clock"
  }

  # Report the worst slacks
  set figures {}
  set endpoints {}
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {![dict exists $figures $check] || $slack < [dict get $figures $check]} {
        dict set figures $check $slack
        dict set endpoints $check [get_full_name [get_property $path endpoint]]
      }
    }
    if {![dict exists $figures $check]} {
      fail "no $side path is timed"
    }
  }

  # Read the flow's own figures and reference
  set flow [flow_figures $::env(FLOW_REPORTS) $scene]
  if {$reference ne ""} {
    confirm_reference $::env(FLOW_REPORTS) $scene $early $late
  }

  # Split the setup slack as the flow's table does
  if {$scene eq "slow"} {
    set outputs [lmap port [all_outputs] {expr {[string match scan_out* [get_full_name $port]] ? [continue] : $port}}]
    foreach {group pins} [list "registers and macros" [all_registers -data_pins] \
        "outputs but scan_out" $outputs "scan_out" [get_ports -quiet {scan_out[*]}]] {
      set worst [worst_pin_slack $pins]
      if {$worst ne ""} {
        dict set figures "setup, $group" [lindex $worst 0]
        dict set endpoints "setup, $group" [lindex $worst 1]
      }
    }
  }

  # Print the slacks beside the flow's
  # The flow times the routed run with its own constraints, scan_en at 0
  # for setup and free for hold, so only the func mode has figures beside it.
  set out [open $::env(ROWS) a]
  foreach check {setup "setup, registers and macros" "setup, outputs but scan_out" "setup, scan_out" hold} {
    if {![dict exists $figures $check] || ([string match setup* $check] && $scene ne "slow")} {
      continue
    }
    set beside "-"
    if {$mode eq "func"} {
      if {[dict exists $flow $check]} {
        set beside [dict get $flow $check]
      } else {
        fail "no '$check' figure at the $scene corner in $::env(FLOW_REPORTS)"
        set beside missing
      }
    }
    note [format "%-34s %8.2f ps at %s, flow %s" "$check slack" [dict get $figures $check] \
      [dict get $endpoints $check] $beside]
    puts $out [join [list $level $mode $scene $check [dict get $figures $check] $beside] \t]
    if {[dict get $figures $check] < 0} {
      fail "$check slack is negative"
    }
  }
  close $out
}

# Find the worst setup slack of some endpoints
# Returns the slack and the endpoint, or nothing when none is timed.
proc worst_pin_slack {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  return $worst
}

# Read the flow's worst slacks at a corner
# The route reports give the worst setup slack over every corner, split by
# endpoint group in their first table, and the hold slacks of each corner's
# worst endpoints under their own heading.
proc flow_figures {reports scene} {
  set figures {}
  foreach report $reports {
    if {![file readable $report]} {
      fail "$report is missing"
      continue
    }
    set in [open $report]
    set section ""
    foreach line [split [read $in] \n] {
      if {[regexp {^worst slack max (\S+)} $line -> slack] && ![dict exists $figures setup] && $scene eq "slow"} {
        dict set figures setup $slack
      }
      if {[regexp {^(registers and macros|outputs but scan_out|scan_out)\s+(\S+)} $line -> group slack]
          && ![dict exists $figures "setup, $group"] && $scene eq "slow"} {
        dict set figures "setup, $group" $slack
      }
      if {[regexp {^clock tree and hold at the (\S+) corner} $line -> section]} {
        continue
      }
      if {[regexp {^worst slack min} $line]} {
        set section ""
      }
      if {$section eq $scene && [regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
        if {![dict exists $figures hold] || $slack < [dict get $figures hold]} {
          dict set figures hold $slack
        }
      }
    }
    close $in
  }
  return $figures
}

# Compare the reference with the flow's port paths
# A path from an input starts at the reference's arrival, late for setup and
# early for hold, and a path to an output ends at it, early for setup and late
# for hold. The reports round to 0.1 ps.
proc confirm_reference {reports scene early late} {
  set paths {}
  foreach report $reports {
    if {![file readable $report]} {
      fail "the flow's report $report is missing"
      continue
    }
    set in [open $report]
    set path {}
    foreach line [split [read $in] \n] {
      if {[regexp {^Startpoint: (\S+)( \(input port)?} $line -> start input]} {
        if {[dict size $path]} {
          lappend paths $path
        }
        set path [dict create start $start input [expr {$input ne ""}] output 0 delays {}]
      } elseif {![dict size $path]} {
        continue
      } elseif {[regexp {^Endpoint: (\S+) \(output port} $line -> end]} {
        dict set path output 1
        dict set path end $end
      } elseif {[regexp {^Path Type: (max|min)} $line -> side]} {
        dict set path side $side
      } elseif {[regexp {^Corner: (\S+)} $line -> corner]} {
        dict set path corner $corner
      } elseif {[regexp {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \(propagated\)} $line -> delay]} {
        dict lappend path delays $delay
      }
    }
    if {[dict size $path]} {
      lappend paths $path
    }
    close $in
  }

  set compared 0
  set worst 0.0
  set example ""
  foreach path $paths {
    if {![dict exists $path corner] || [dict get $path corner] ne $scene || ![dict exists $path side]} {
      continue
    }
    set side [dict get $path side]
    set delays [dict get $path delays]
    set checks {}
    if {[dict get $path input] && [llength $delays]} {
      lappend checks [lindex $delays 0] [expr {$side eq "max" ? $late : $early}] "from [dict get $path start]"
    }
    if {[dict get $path output] && [llength $delays]} {
      lappend checks [lindex $delays end] [expr {$side eq "max" ? $early : $late}] "to [dict get $path end]"
    }
    foreach {shown written where} $checks {
      incr compared
      set gap [expr {abs($shown - $written)}]
      if {$gap > $worst || $example eq ""} {
        set worst [expr {max($worst, $gap)}]
        set example "$side path $where, flow $shown ps, hand-off $written ps"
      }
    }
  }
  if {!$compared} {
    if {$scene eq "slow"} {
      fail "no port path at the slow corner in the flow's reports to confirm the reference"
    } else {
      note "reference not confirmed: the flow's reports hold no port path at the $scene corner"
    }
    return
  }
  if {$worst > 0.05 + 1e-6} {
    fail [format "reference differs from the flow's by %.3f ps (%s)" $worst $example]
  } else {
    note [format "reference matches the flow's port paths at this corner (%d compared) to %.3f ps (%s)" \
      $compared $worst $example]
  }
}

if {[catch run_check message]} {
  fail "stopped: $message"
}
if {[llength $failures]} {
  puts "$label: FAIL"
  exit 1
}
puts "$label: PASS"
exit 0
