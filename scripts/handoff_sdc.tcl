# Hand-off constraints of a level

set level $::env(LEVEL)
set mode $::env(MODE)
set mode_sdc $::env(SDC)
set final $::env(FINAL)
set out_dir $::env(OUT_DIR)
set run $::env(RUN)
set commit $::env(COMMIT)

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/stage.tcl
source $flow_dir/$level/settings.tcl
puts "handoff-sdc: $level, $mode mode, from $mode_sdc"

# Load the routed level as its route stage does
# The stage reads the constraints with the slow and fast corners loaded and
# before the extracted wires, and the sign-off helper takes its reference
# register then, so the reference is found here in the same way.
if {$level eq "atc_top"} {
  source $flow_dir/atc_top/clock.tcl
  read_kit_views $macro_lefs $corner_macro_libs
} else {
  read_kit_corners $macro_lefs $macro_libs
}
read_db $final/$design.odb
set ::clock_tree_built 1

# Record every constraint with the file and line it comes from
set sdc_commands {
  create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_transition
  set_clock_uncertainty set_clock_gating_check set_propagated_clock set_case_analysis
  set_disable_timing set_sense set_ideal_network set_driving_cell set_drive set_input_transition
  set_load set_timing_derate set_input_delay set_output_delay set_false_path set_multicycle_path
  set_max_delay set_min_delay group_path set_max_transition set_max_capacitance set_max_fanout
  set_operating_conditions set_wire_load_model set_units
}
set records {}
namespace eval ::handoff {}
foreach command $sdc_commands {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::handoff::$command
  proc ::$command {args} [format {
    set frame [info frame -1]
    set file [expr {[dict exists $frame file] ? [file normalize [dict get $frame file]] : ""}]
    set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
    lappend ::records [list %1$s $args $file $line]
    uplevel 1 [list ::handoff::%1$s {*}$args]
  } $command]
}

# Read the mode's constraints
# A constraint whose objects match nothing stops the run, as in the flow.
sta::redirect_string_begin
set failed [catch {source $mode_sdc} message]
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
if {$failed} {
  error "handoff-sdc: $mode_sdc: $message"
}
foreach line [split $warnings \n] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    error "handoff-sdc: constraint matches nothing: $line"
  }
}
foreach command $sdc_commands {
  if {[info commands ::handoff::$command] ne ""} {
    rename ::$command ""
    rename ::handoff::$command ::$command
  }
}

# Check that every constraint line was recorded
# Plain Tcl (set, source and control words) is left out of the hand-off, so
# any other command that did not reach a recorder would be lost silently.
set sdc_dir [file dirname [file normalize $mode_sdc]]
set sdc_files [list [file normalize $mode_sdc]]
foreach record $records {
  set file [lindex $record 2]
  if {[file dirname $file] eq $sdc_dir && $file ni $sdc_files} {
    lappend sdc_files $file
  }
}
set recorded {}
foreach record $records {
  dict set recorded [lindex $record 2]:[lindex $record 3] 1
}
array set file_lines {}
foreach file $sdc_files {
  set in [open $file]
  set file_lines($file) [split [read $in] \n]
  close $in
  set command ""
  set number 0
  foreach text $file_lines($file) {
    incr number
    if {$command eq ""} {
      set first $number
    }
    append command $text \n
    if {![info complete $command]} {
      continue
    }
    set word [lindex [regexp -inline {^\s*(\S*)} $command] 1]
    if {$word ne "" && ![string match #* $word] && $word ni {set source if foreach dict}
        && ![dict exists $recorded $file:$first]} {
      error "handoff-sdc: $file:$first: $word is not recorded, so the hand-off would lose it"
    }
    set command ""
  }
}

# Find the reference register of the port delays
set reference ""
set clock ""
foreach record $records {
  lassign $record command arguments
  if {$command ni {set_input_delay set_output_delay}} {
    continue
  }
  set index [lsearch -exact $arguments -reference_pin]
  if {$index < 0} {
    continue
  }
  set pin [get_full_name [lindex $arguments $index+1]]
  if {$reference ne "" && $pin ne $reference} {
    error "handoff-sdc: port delays refer to both $reference and $pin"
  }
  set reference $pin
  if {[lsearch -exact $arguments -clock_fall] >= 0} {
    error "handoff-sdc: a port delay against the falling clock at a reference pin is not written"
  }
  set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
}
if {$reference eq ""} {
  error "handoff-sdc: no port delay has a reference pin, so the clock tree was not seen"
}
puts "handoff-sdc: the routed run's reference register is $reference"

# Read the extracted wires and measure the reference at each corner
foreach scene [dict keys $timing_corners] {
  read_spef -corner $scene $final/$design.spef
}
set arrivals {}
foreach scene [dict keys $timing_corners] {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 6 [get_pins $reference]
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "handoff-sdc: no rising $clock arrival at $reference at the $scene corner:\n$text"
  }
  dict set arrivals $scene [list $early $late]
  puts [format "handoff-sdc: %s corner, reference %.3f ps early and %.3f ps late" $scene $early $late]
}

# Read the session's units
sta::redirect_string_begin
report_units
set text [sta::redirect_string_end]
if {![regexp {time 1(\S+)} $text -> time_unit] || ![regexp {capacitance 1(\S+)} $text -> cap_unit]} {
  error "handoff-sdc: no time or capacitance unit in:\n$text"
}

# Write objects by name
# Whole buses are written as name[*], and the whole port lists as the
# commands that give them.
proc bus_counts {names} {
  set counts {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
      dict incr counts $base
    }
  }
  return $counts
}

proc compress {names all} {
  set whole [bus_counts $all]
  set chosen [bus_counts $names]
  set written {}
  set done {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> base] && [dict get $chosen $base] == [dict get $whole $base]} {
      if {![dict exists $done $base]} {
        lappend written "$base\[*\]"
        dict set done $base 1
      }
    } else {
      lappend written $name
    }
  }
  return $written
}

proc name_list {names} {
  set lines {}
  set line ""
  foreach name $names {
    if {$line ne "" && [string length "$line $name"] > 90} {
      lappend lines $line
      set line $name
    } else {
      set line [string trim "$line $name"]
    }
  }
  lappend lines $line
  return "{[join $lines "\n    "]}"
}

proc port_names {ports} {
  lsort [lmap port $ports {get_full_name $port}]
}

proc objects_text {handles} {
  set groups {}
  foreach handle $handles {
    regexp {_p_(\w+)$} $handle -> type
    dict lappend groups $type $handle
  }
  set parts {}
  dict for {type members} $groups {
    switch $type {
      Port {
        set names [lmap port $members {get_full_name $port}]
        set sorted [lsort $names]
        if {$sorted eq [port_names [all_inputs]]} {
          lappend parts {[all_inputs]}
        } elseif {$sorted eq [port_names [all_inputs -no_clocks]]} {
          lappend parts {[all_inputs -no_clocks]}
        } elseif {$sorted eq [port_names [all_outputs]]} {
          lappend parts {[all_outputs]}
        } else {
          set all [lmap port [get_ports *] {get_full_name $port}]
          lappend parts "\[get_ports [name_list [compress $names $all]]\]"
        }
      }
      Pin {
        set names [lmap pin $members {get_full_name $pin}]
        set all {}
        set seen {}
        foreach pin $members {
          set inst [$pin instance]
          if {![dict exists $seen [get_full_name $inst]]} {
            dict set seen [get_full_name $inst] 1
            lappend all {*}[lmap other [get_pins -of_objects $inst] {get_full_name $other}]
          }
        }
        lappend parts "\[get_pins [name_list [compress $names $all]]\]"
      }
      Instance {
        lappend parts "\[get_cells [name_list [lmap inst $members {get_full_name $inst}]]\]"
      }
      Net {
        lappend parts "\[get_nets [name_list [lmap net $members {get_full_name $net}]]\]"
      }
      Clock {
        lappend parts "\[get_clocks [name_list [lsort -unique [lmap item $members {get_name $item}]]]\]"
      }
      LibertyCell {
        lappend parts "\[get_lib_cells [name_list [lsort -unique [lmap cell $members {string cat */ [get_name $cell]}]]]\]"
      }
      default {
        error "handoff-sdc: no writer for objects of type $type"
      }
    }
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[concat [join $parts]\]"
}

proc is_handles {value} {
  if {[catch {llength $value} count] || $count == 0} {
    return 0
  }
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_\w+$} $item]} {
      return 0
    }
  }
  return 1
}

proc argument_text {value} {
  if {[is_handles $value]} {
    return [objects_text $value]
  }
  if {[llength $value] == 1 && [string is wordchar -strict [string map {. {} - {} * {} / {}} $value]]} {
    return $value
  }
  return "{$value}"
}

proc number_text {value} {
  set text [format %.3f $value]
  set text [string trimright [string trimright $text 0] .]
  expr {$text in {"" -0} ? 0 : $text}
}

# Resolve a port delay against the reference
# An input delay adds the reference's late arrival (max) or early arrival
# (min), and an output delay takes off its early arrival (max) or late
# arrival (min), as the timer does with a reference pin.
proc port_delay_lines {command arguments early late} {
  set options {}
  set sides {}
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-clock -reference_pin}} {
      dict set options $word [lindex $arguments [incr index]]
    } elseif {$word in {-max -min}} {
      lappend sides [string range $word 1 end]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend options $word {}
    } else {
      lappend positional $word
    }
  }
  if {[llength $positional] != 2} {
    error "handoff-sdc: cannot read $command $arguments"
  }
  lassign $positional delay ports
  if {![llength $sides]} {
    set sides {max min}
  }
  set lines {}
  foreach side $sides {
    set arrival [expr {($command eq "set_input_delay") == ($side eq "max") ? $late : $early}]
    set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    set words [list $command -clock [dict get $options -clock]]
    dict for {option setting} $options {
      if {$option ni {-clock -reference_pin}} {
        lappend words $option
      }
    }
    lappend words -$side [number_text $value] [objects_text $ports]
    lappend lines [join $words]
  }
  return $lines
}

# Write one file a corner
set title [string trimleft [lindex $file_lines([lindex $sdc_files 0]) 0] "# "]
proc relative {path} {
  if {[file pathtype $path] eq "relative"} {
    return $path
  }
  return [file normalize $path]
}

# Copy the comment lines of a paragraph that are not written yet
# Reasons stand above their command or just after it, within the paragraph.
proc copy_comments {out file from to} {
  global file_lines emitted
  for {set number $from} {$number <= $to} {incr number} {
    set text [string trim [lindex $file_lines($file) $number-1]]
    if {[string match #* $text] && ![dict exists $emitted $file:$number]} {
      puts $out $text
      dict set emitted $file:$number 1
    }
  }
}

proc paragraph_end {file line} {
  global file_lines
  set lines $file_lines($file)
  while {$line < [llength $lines] && [string trim [lindex $lines $line]] ne ""} {
    incr line
  }
  return $line
}

file mkdir $out_dir
dict for {scene times} $arrivals {
  lassign $times early late
  set view_corner [dict get $timing_corners $scene]
  set file_name $out_dir/$design.$mode.$scene.sdc
  set out [open $file_name w]
  puts $out "# $title, $scene corner ($view_corner)"
  puts $out "# Generated by scripts/handoff_sdc.tcl from [relative $mode_sdc] and the routed database; edit those, not this file."
  if {$run eq ""} {
    puts $out "# Routed at commit $commit, database [relative $final/$design.odb]"
  } else {
    puts $out "# Routed run $run, commit $commit, database [relative $final/$design.odb]"
  }
  puts $out [format "# Port reference: %s, %s ps early and %s ps late at the %s corner" \
    $reference [number_text $early] [number_text $late] $scene]
  puts $out ""
  puts $out "set_units -time $time_unit -capacitance $cap_unit"

  set emitted {}
  set paragraph ""
  set previous {}
  set referenced 0
  foreach record $records {
    lassign $record command arguments file line
    if {$file ni $sdc_files} {
      if {$command ne "set_propagated_clock"} {
        error "handoff-sdc: $command was set outside the constraints ($file:$line)"
      }
      continue
    }
    set start $line
    while {$start > 1 && [string trim [lindex $file_lines($file) $start-2]] ne ""} {
      incr start -1
    }
    set converted [expr {$command in {set_input_delay set_output_delay} && "-reference_pin" in $arguments}]

    # Close the previous paragraph
    if {"$file:$start" ne $paragraph && [llength $previous]} {
      copy_comments $out {*}$previous [paragraph_end {*}$previous]
    }

    # Begin the port reference's own paragraph before its first use
    if {$converted && !$referenced} {
      puts $out ""
      puts $out "# Routed clock tree"
      foreach clock_record $records {
        if {[lindex $clock_record 0] eq "set_propagated_clock" && [lindex $clock_record 2] ni $sdc_files} {
          puts $out "set_propagated_clock [objects_text [lindex $clock_record 1]]"
        }
      }
      puts $out ""
      puts $out "# Port reference"
      puts $out "# The routed run timed each port from the clock arrival at $reference,"
      puts $out [format "# %s ps early and %s ps late here. Input delays add the late arrival (max)" \
        [number_text $early] [number_text $late]]
      puts $out "# or the early one (min) to their budget, and output delays take off the early"
      puts $out "# arrival (max) or the late one (min). The routed run also gave each output path"
      puts $out "# the clock pessimism common to its launching register and the reference, which"
      puts $out "# a number cannot carry, so output paths time a few ps tighter here than there."
      set referenced 1
      set paragraph ""
    }

    # Copy the comments of the paragraph down to the command
    if {"$file:$start" ne $paragraph} {
      puts $out ""
      set paragraph $file:$start
    }
    copy_comments $out $file $start [expr {$line - 1}]

    if {$converted} {
      foreach text [port_delay_lines $command $arguments $early $late] {
        puts $out $text
      }
    } else {
      puts $out [join [concat $command [lmap argument $arguments {argument_text $argument}]]]
    }
    set previous [list $file $line]
  }
  if {[llength $previous]} {
    copy_comments $out {*}$previous [paragraph_end {*}$previous]
  }
  close $out
  puts "handoff-sdc: wrote $file_name"
}
