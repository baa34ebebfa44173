# Netlist cones of the ECO

# Read a flat netlist
# Each instance goes into cells_TAG as its master and pins, and each net that
# an output pin drives into drivers_TAG. Output ports go into outputs_TAG.
# A bus on a macro pin, written whole or as a concatenation, is split into
# bits named as the macro's pins are.
proc read_netlist {tag file} {
  upvar #0 cells_$tag cells drivers_$tag drivers outputs_$tag outputs
  array unset cells
  array unset drivers
  set outputs {}
  set widths [dict create]
  set in [open $file]
  set text [read $in]
  close $in
  regsub -all {/\*.*?\*/} $text "" text
  regsub -all {//[^\n]*} $text "" text
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output|wire|inout)\s+(\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> kind range high low names]} {
      foreach name [split $names ,] {
        set name [string trim [string trimleft [string trim $name] \\]]
        if {$range ne ""} {
          dict set widths $name [list $high $low]
        }
        if {$kind eq "output"} {
          if {$range eq ""} {
            lappend outputs $name
          } else {
            for {set bit $low} {$bit <= $high} {incr bit} {
              lappend outputs "$name\[$bit\]"
            }
          }
        }
      }
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
      continue
    }
    if {$master eq "module"} {
      continue
    }
    set name [string trimleft $name \\]
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\{[^\}]*\}|\\\S+|[^()\s]*)\s*\)} $body] {
      if {$net eq ""} {
        continue
      }
      if {[string index $net 0] eq "\{"} {
        set bits [lmap bit [split [string trim $net "{} "] ,] {string trimleft [string trim $bit] \\}]
      } else {
        set net [string trimleft $net \\]
        if {[dict exists $widths $net]} {
          lassign [dict get $widths $net] high low
          set bits {}
          for {set bit $high} {$bit >= $low} {incr bit -1} {
            lappend bits "$net\[$bit\]"
          }
        } else {
          set bits [list $net]
        }
      }
      if {[llength $bits] == 1} {
        dict set pins $pin [lindex $bits 0]
      } else {
        set index [llength $bits]
        foreach bit $bits {
          incr index -1
          dict set pins "$pin\[$index\]" $bit
        }
      }
    }
    set cells($name) [list $master $pins]
    dict for {pin net} $pins {
      if {[pin_is_output $master $pin]} {
        set drivers($net) [list $name $pin]
      }
    }
  }
  puts "$file: [array size cells] cells, [array size drivers] driven nets"
}

# Tell the direction of a master's pin
proc pin_is_output {master pin} {
  global pin_outputs
  if {![info exists pin_outputs($master,$pin)]} {
    set dbmaster [[ord::get_db] findMaster $master]
    if {$dbmaster eq "NULL"} {
      error "no master $master in the libraries"
    }
    set mterm [$dbmaster findMTerm $pin]
    set pin_outputs($master,$pin) [expr {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"}]
  }
  return $pin_outputs($master,$pin)
}

# Tell whether a master ends a cone
# Registers, clock gates, latches and macros do.
proc is_leaf {master} {
  global leaf_masters
  if {![info exists leaf_masters($master)]} {
    set dbmaster [[ord::get_db] findMaster $master]
    set leaf_masters($master) [expr {[$dbmaster isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} $master]}]
  }
  return $leaf_masters($master)
}

# Name the logic function of a master, without drive and threshold
proc cell_function {master} {
  regsub {x[0-9]+(p[0-9]+)?f?_ASAP7_75t_(R|L|SL)$} $master "" function
  return $function
}

# Give a net the number of its logic function
# Equal numbers in both netlists mean equal functions of the same registers,
# ports and macro pins. Buffers are passed through, so buffering that the two
# runs did differently counts as equal.
proc signature {tag net} {
  upvar #0 signatures_$tag signatures drivers_$tag drivers cells_$tag cells
  global signature_ids
  if {[info exists signatures($net)]} {
    return $signatures($net)
  }
  if {[string match *'* $net]} {
    set key "const:$net"
  } elseif {![info exists drivers($net)]} {
    set key "port:$net"
  } else {
    lassign $drivers($net) inst pin
    lassign $cells($inst) master pins
    if {[is_leaf $master]} {
      set key "leaf:$inst:$pin"
    } else {
      set function [cell_function $master]
      if {$function eq "BUF" && [dict exists $pins A]} {
        set signatures($net) [signature $tag [dict get $pins A]]
        return $signatures($net)
      }
      set key [list $function $pin]
      foreach input [lsort [dict keys $pins]] {
        if {![pin_is_output $master $input]} {
          lappend key $input [signature $tag [dict get $pins $input]]
        }
      }
    }
  }
  if {![info exists signature_ids($key)]} {
    set signature_ids($key) [array size signature_ids]
  }
  set signatures($net) $signature_ids($key)
  return $signatures($net)
}

# List the cone ends of a netlist
# An end is an input pin of a register, clock gate or macro, or an output
# port. Returns a dict from end to the net that reaches it.
proc cone_ends {tag} {
  upvar #0 cells_$tag cells outputs_$tag outputs
  set ends [dict create]
  foreach name [array names cells] {
    lassign $cells($name) master pins
    if {![is_leaf $master]} {
      continue
    }
    dict for {pin net} $pins {
      if {![pin_is_output $master $pin]} {
        dict set ends [list $name $pin] $net
      }
    }
  }
  foreach port $outputs {
    dict set ends [list port $port] $port
  }
  return $ends
}
