# Bank boundary and east port paths

proc path_slack {paths} {
  set worst 1e30
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  list $worst $total $failing [llength $paths]
}

# Report the worst path to each endpoint of each group
proc report_boundary_paths {file} {
  global bank_master east_ports
  set banks [get_cells -filter "ref_name == $bank_master" *]
  set bank_inputs [get_pins -of_objects $banks -filter "direction == input && name != clk"]
  set bank_outputs [get_pins -of_objects $banks -filter "direction == output"]
  set groups [list \
    "into the banks" [list -to $bank_inputs] \
    "out of the banks" [list -from $bank_outputs] \
    "east inputs" [list -from [get_ports -filter "direction == input" $east_ports]] \
    "east outputs" [list -to [get_ports -filter "direction == output" $east_ports]]]

  set out [open $file w]
  puts $out [format "%-20s %10s %10s %8s %8s" "paths" "WNS ps" "TNS ps" "failing" "ends"]
  foreach {label points} $groups {
    set paths [find_timing_paths {*}$points -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e6]
    puts $out [format "%-20s %10.1f %10.1f %8d %8d" $label {*}[path_slack $paths]]
  }
  close $out

  sta::redirect_file_append_begin $file
  foreach {label points} $groups {
    sta::report_line "\n$label"
    report_checks {*}$points -path_delay max -group_path_count 15 -unique_paths_to_endpoint -format summary
    report_checks {*}$points -path_delay max -fields {fanout cap slew} -digits 1
  }
  sta::redirect_file_end
  set in [open $file]
  puts [read $in]
  close $in
}

# Hold the top's side of the partition budgets
# The bank's sign-off holds its side of each budget against its SDC, but the
# top's repairs see only the whole path into a bank's view, so a share can
# come out short on the top's side while the path meets (release 1.2 had to
# mend the sweep control minimum by hand). Each bank pin of a budget group
# therefore gets an exception that moves its check to the budget, where the
# budget is tighter than the pin's own check, before each repair:
#   an input's latest arrival at most the reference plus its maximum (SS),
#   its earliest at least the reference plus its minimum (FF);
#   an output is met by the top as if the bank drove it at the reference
#   plus the cycle less its maximum (SS), and at the reference less its
#   minimum (FF).
# The reference is the bank's mean clock arrival, as flat timing measures
# the shares: the arrival at the bank's clock pin plus the mean arrival at
# its registers behind it, which the bank's views give per corner. The scan
# groups are left out, since the functional mode takes out their setup and
# their hold has hundreds of ps in hand. The exceptions stay in this session
# only; the sign-off and hand-off constraints have none of them.
set budget_setup_margin 10
set budget_hold_margin 10
set budget_skip {scan_in scan_out}

# Latest late or earliest early data arrival at a pin at a scene; empty where
# the pin is not timed, such as scan_en under case analysis
proc data_arrival {pin scene late} {
  sta::redirect_string_begin
  set failed [catch {report_arrival -scene $scene -digits 3 [get_pins $pin]} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  set values {}
  foreach {match early latest} [regexp -all -inline {\(\S+ [\^v]\) [rf] ([-0-9.]+):([-0-9.]+)} $text] {
    lappend values [expr {$late ? $latest : $early}]
  }
  if {![llength $values]} {
    return ""
  }
  expr {$late ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}
}

# Required time of the worst path to a pin at a scene, setup or hold; empty
# where the pin has no such check
proc check_required {pin scene kind} {
  sta::redirect_string_begin
  set failed [catch {report_checks -to [get_pins $pin] -scene $scene -path_delay $kind -format end -digits 3} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  if {![regexp -line "^[string map {[ \\[ ] \\]} $pin] \\S+\\s+(\[-0-9.\]+)\\s+(\[-0-9.\]+)" $text -> required actual]} {
    return ""
  }
  return $required
}

proc hold_budget_shares {} {
  global bank_master budget_setup_margin budget_hold_margin budget_skip flow_dir
  source [file join [file dirname $flow_dir] constraints atc_bank.budgets.tcl]
  foreach view {slow fast} {
    source $::env(BANK_ABSTRACT)/atc_bank_$view.clock.tcl
  }
  set period [get_property [get_clocks clk] period]

  # Measure every pin first, since each exception makes the timer start again
  set exceptions {}
  set counts [dict create max 0 min 0 pins 0 untimed 0]
  foreach bank [get_cells -filter "ref_name == $bank_master" *] {
    set name [get_full_name $bank]
    set ref_slow [expr {[rising_arrival $name/clk slow] + $bank_clock_mean(slow)}]
    set ref_fast [expr {[rising_arrival $name/clk fast] + $bank_clock_mean(fast)}]
    dict for {group budget} $bank_budgets {
      if {$group in $budget_skip} continue
      lassign $budget direction patterns earliest latest
      foreach pin [get_pins [lmap pattern $patterns {string cat $name/ $pattern}]] {
        set pin [get_full_name $pin]
        dict incr counts pins
        if {$direction eq "input"} {
          set late [check_required $pin slow max]
          set early [check_required $pin fast min]
          if {$late eq "" || $early eq ""} {
            dict incr counts untimed
            continue
          }
          set setup_shift [expr {$ref_slow + $latest - $budget_setup_margin - $late}]
          set hold_shift [expr {$ref_fast + $earliest + $budget_hold_margin - $early}]
          set through -to
        } else {
          set late [data_arrival $pin slow 1]
          set early [data_arrival $pin fast 0]
          if {$late eq "" || $early eq ""} {
            dict incr counts untimed
            continue
          }
          set setup_shift [expr {$late - ($ref_slow + $boundary_cycle - $latest + $budget_setup_margin)}]
          set hold_shift [expr {$early - ($ref_fast - $earliest - $budget_hold_margin)}]
          set through -through
        }
        if {$setup_shift < 0} {
          lappend exceptions [list set_max_delay [expr {$period + $setup_shift}] $through $pin]
          dict incr counts max
        }
        if {$hold_shift > 0} {
          lappend exceptions [list set_min_delay $hold_shift $through $pin]
          dict incr counts min
        }
      }
    }
  }

  # Then set them
  foreach exception $exceptions {
    lassign $exception command value through pin
    $command $value $through [get_pins $pin]
  }
  puts "budget shares: [dict get $counts pins] bank pins, [dict get $counts max] held to their maximum and [dict get $counts min] to their minimum, [dict get $counts untimed] untimed"
}

# Keep a setup margin on the top's outputs
# The hand-off constraints give the port reference as a value, which shares
# no clock path with the launching register and so gets none of the
# reconvergence credit that the flow and sign-off take, about 7 ps on the
# register port's outputs (run r34). The repairs after the tree therefore
# close every output this much inside its budget. The margin lives only in
# the repair sessions: their reports, the views and the sign-off and hand-off
# constraints keep the plain budgets.
set output_setup_margin 8

# Read the constraints with each output's latest time moved in by the margin
# The SDC's own output delays are kept, so that relax_outputs can give them
# back without reading the SDC again, which would set its loads after the
# wires.
proc tighten_outputs {} {
  set ::output_delays {}
  rename ::set_output_delay ::plain_set_output_delay
  proc ::set_output_delay {args} {
    set delay ""
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-clock -reference_pin}} {
        incr index
      } elseif {$delay eq "" && [string is double -strict $word]} {
        set delay $index
      }
    }
    if {"-max" in $args && $delay ne ""} {
      lappend ::output_delays $args
      set args [lreplace $args $delay $delay [expr {[lindex $args $delay] + $::output_setup_margin}]]
    }
    plain_set_output_delay {*}$args
  }
  set failed [catch read_timing message]
  rename ::set_output_delay {}
  rename ::plain_set_output_delay ::set_output_delay
  if {$failed} {
    error $message
  }
  puts "[llength $::output_delays] output delays held $::output_setup_margin ps inside their budgets"
}

proc relax_outputs {} {
  foreach args $::output_delays {
    set_output_delay {*}$args
  }
  puts "[llength $::output_delays] output delays back at their budgets"
}
