# Hold buffers in surplus

# Take back hold buffers in surplus
# The clock-tree and global-route stages buffer hold against the clock of
# their stage, and no later stage removes a buffer, so a path can end with
# more hold than it needs and too little setup: in run r42 the top's
# inval_addr[41] kept 57 ps of hold at FF behind six buffers, with 0.9 ps of
# setup at SS. A repair hold buffer with one load, on a path under the setup
# aim, goes when the endpoint keeps the hold margin without the buffer's
# delay at the fast corner. Extra arguments narrow the paths, as -from does.
proc remove_surplus_hold_buffers {setup_aim hold_margin args} {
  global scan_enable
  set_case_analysis 0 [get_ports $scan_enable]
  set ends {}
  foreach path [find_timing_paths {*}$args -path_delay max -slack_max $setup_aim \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set buffers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] && [regexp {^hold\d+$} [get_full_name $cell]]
          && [get_property $pin direction] eq "output"} {
        lappend buffers [get_full_name $cell]
      }
    }
    if {[llength $buffers]} {
      lappend ends [list [get_property $path endpoint] $buffers]
    }
  }
  unset_case_analysis [get_ports $scan_enable]

  set removed {}
  foreach entry $ends {
    lassign $entry end buffers
    foreach name [lreverse $buffers] {
      set slack [get_property [find_timing_paths -path_delay min -to $end] slack]
      set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
      if {[llength $loads] != 1} {
        continue
      }
      set delay [expr {[get_property [get_pins $name/Y] arrival_min_fall] - [get_property [get_pins $name/A] arrival_min_fall]}]
      if {$slack - max($delay, 0.0) < $hold_margin + 2.0} {
        break
      }
      remove_buffers [list $name]
      lappend removed $name
    }
  }
  puts "[llength $removed] surplus hold buffers taken back from [llength $ends] endpoints under $setup_aim ps of setup"
}
