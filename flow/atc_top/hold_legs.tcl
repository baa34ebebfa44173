# Hold repair on the short legs

# Set the leg buffers
# Hold repair on its own buffered the end of the fill guard's write paths,
# which the size decode's long chain shares, and eight buffers took 270 ps
# from the worst setup path. The delay goes on the short leg before the join
# instead, and a leg keeps the ECO's setup margin.
set leg_buffer BUFx2_ASAP7_75t_R
set leg_setup_margin 20

# Set the window of the shared nets
# The repair also pads ends that meet the margin narrowly, and took the
# write registers from +21 to +54 ps at global route. Ends up to 50 ps above
# the margin therefore have their shared nets kept from it.
set leg_window 50

# Pick the pin of a hold path that takes the delay
# It is the input pin with the most setup slack, the one nearest the
# endpoint among equals, so a path that joins a longer one is delayed before
# the join and a path that joins none at its endpoint.
proc leg_pin {path skip} {
  set best ""
  set best_slack -1e30
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]
        || [get_full_name $pin] in $skip} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} {
      continue
    }
    if {$slack >= $best_slack - 1.0} {
      set best $pin
      set best_slack [expr {max($slack, $best_slack)}]
    }
  }
  return $best
}

# List the hold endpoints under a slack
proc hold_endpoints {limit} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $limit \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_pins -quiet [get_full_name [get_property $path endpoint]]]
    if {[llength $end]} {
      lappend ends $end
    }
  }
  return $ends
}

# Delay an endpoint's worst hold paths
# Buffers go in one at a time until the endpoint meets the margin. A pin
# whose setup slack would fall under the leg setup margin takes none, and
# the endpoint's own pin only with own_pin. Returns the new buffers.
proc delay_endpoint {end hold_margin own_pin} {
  global leg_buffer leg_setup_margin
  set added {}
  set skip {}
  for {set step 0} {$step < 12} {incr step} {
    set path [find_timing_paths -path_delay min -to $end]
    if {[get_property $path slack] >= $hold_margin} {
      break
    }
    set pin [leg_pin $path $skip]
    if {$pin eq "" || (!$own_pin && [get_full_name $pin] eq [get_full_name $end])} {
      break
    }
    set buffer [insert_buffer -buffer_cell $leg_buffer -load_pins [list $pin] \
      -buffer_name hold_leg -net_name hold_leg]
    if {[get_property $pin slack_max] < $leg_setup_margin} {
      remove_buffers [list $buffer]
      lappend skip [get_full_name $pin]
      continue
    }
    lappend added [get_full_name $buffer]
  }
  return $added
}

# Delay the endpoints behind shared nets
# An endpoint under the margin whose worst hold path runs through a shared
# net, as a scan input on a shared output does, gets its delay on its leg or
# at its own pin, because the repair can't buffer that net.
proc delay_behind_shared {hold_margin shared} {
  set added {}
  foreach end [hold_endpoints $hold_margin] {
    set path [find_timing_paths -path_delay min -to $end]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [dict exists $shared [get_full_name [get_nets -of_objects $pin]]]} {
        lappend added {*}[delay_endpoint $end $hold_margin 1]
        break
      }
    }
  }
  return $added
}

# Repair hold with the delay on the short legs
# Each endpoint near the margin whose worst hold path joins a longer path
# gets its delay on the leg before the join. The nets of that path whose
# drivers carry the longer path, after the join and before it, are shared,
# and take no hold buffer from the repair.
proc repair_hold_on_legs {hold_margin args} {
  global leg_window

  # Delay the legs and find the shared nets
  set block [ord::get_db_block]
  set legs {}
  set shared {}
  set ends [hold_endpoints [expr {$hold_margin + $leg_window}]]
  foreach end $ends {
    lappend legs {*}[delay_endpoint $end $hold_margin 0]
    set path [find_timing_paths -path_delay min -to $end]
    set pin [leg_pin $path {}]
    if {$pin eq "" || [get_full_name $pin] eq [get_full_name $end]} {
      continue
    }
    set leg_slack [get_property $pin slack_max]
    foreach point [get_property $path points] {
      set driver [get_property $point pin]
      if {[get_property $driver direction] ne "output"} {
        continue
      }
      if {[get_property $driver slack_max] >= $leg_slack - 1.0} {
        continue
      }
      set net [get_nets -of_objects $driver]
      set name [get_full_name $net]
      if {![dict exists $shared $name] && ![[$block findNet $name] isDoNotTouch]} {
        dict set shared $name $net
      }
    }
  }
  set behind [delay_behind_shared $hold_margin $shared]
  if {[llength $legs] + [llength $behind]} {
    set_dont_touch [get_cells [concat $legs $behind]]
  }
  puts [format "%d buffers on short legs and %d behind %d shared nets, for %d endpoints under %.0f ps" \
    [llength $legs] [llength $behind] [dict size $shared] [llength $ends] [expr {$hold_margin + $leg_window}]]

  # Repair the rest with the shared nets kept
  set nets [dict values $shared]
  if {[llength $nets]} {
    set_dont_touch $nets
  }
  repair_timing -hold -hold_margin $hold_margin {*}$args
  if {[llength $nets]} {
    unset_dont_touch $nets
  }
}
