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
