# Scan helpers

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Locate a pin, a macro's by its own shapes and a cell's by the cell
proc pin_centre {iterm} {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    return [centre [$iterm getInst]]
  }
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Swap each plain flop for its scan twin
# The twin has the same QN, so the instance keeps its name and its D, CLK and
# QN nets. A flop of any other kind stops the stage, because no scan flop of
# the kit has a reset or a Q output.
proc swap_scan_flops {enable_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[string match SDFH* $name] || [string match ICG* $name] || [string match DLL* $name]} {
      continue
    }
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $name -> size vt]} {
      error "[$inst getName] is a $name, which has no scan twin"
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$vt] $inst_name]
    foreach pin {D CLK QN} {
      if {[dict get $nets $pin] ne "NULL"} {
        [$twin findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$twin findITerm SE] connect $enable_net
    $twin setOrient $orient
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
    incr swapped
  }
  puts "swapped $swapped flops for scan flops"
}

# Hold every clock gate's test enable on the scan enable
proc connect_test_enables {enable_net} {
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $enable_net} {
      puts "connecting the test enable of [$inst getName] to [$enable_net getName]"
      $test_enable disconnect
      $test_enable connect $enable_net
    }
    incr gates
  }
  puts "$gates clock gates take [$enable_net getName]"
}

# Connect a chain of scan flops
# Each flop's SI takes the net before it, and the net of the last QN is
# returned. SDFH has only QN, so the chain inverts at every flop.
proc stitch_chain {net flops chain} {
  set block [ord::get_db_block]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
      $output connect $net
    }
  }
  return $net
}

# List the loads of the scan enable
# The given pins come first, in their order, and the net's other loads follow
# from west to east.
proc enable_loads {enable_net ordered} {
  set seen [dict create]
  foreach iterm $ordered {
    dict set seen $iterm 1
  }
  set others {}
  foreach iterm [$enable_net getITerms] {
    if {![dict exists $seen $iterm]} {
      lappend others [list $iterm {*}[pin_centre $iterm]]
    }
  }
  concat $ordered [lmap load [lsort -integer -index 1 $others] {lindex $load 0}]
}

# Build the scan enable tree
# Loads are taken in the order given, which should keep each group close
# together, and each group of up to fanout pins gets a buffer at its centre.
# Levels are added until one buffer is left for the port to drive.
proc build_enable_tree {enable_net loads buffer_name fanout} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer_name]
  set level 0
  while {[llength $loads] > 1} {
    set drivers {}
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
      set group [lrange $loads $first [expr {$first + $fanout - 1}]]
      set index [llength $drivers]
      set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_${level}_$index"]
      set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
      [$buffer findITerm Y] connect $net
      set x 0
      set y 0
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
        lassign [pin_centre $iterm] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend drivers [$buffer findITerm A]
    }
    puts "scan enable level $level: [llength $drivers] buffers"
    set loads $drivers
    incr level
  }
  [lindex $loads 0] connect $enable_net
  set_dont_touch [get_cells scan_enable_buffer_*]
}

# Name the cell that clocks a flop
# Before the clock tree a flop's clock net comes from a clock gate or from the
# clock port itself.
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [$net getName]
  }
  return [[$driver getInst] getName]
}

# Keep the flops of each clock gate together in a walk
# Flops under one gate share its tree, so their clocks arrive close together
# and a shift between them needs no hold buffer. A step from one gate's flops
# to another's crosses the skew between two trees. The walk's order holds
# within each gate, and the gates follow in the order of their first flop.
proc group_by_clock {walk} {
  set order {}
  set members [dict create]
  foreach flop $walk {
    set group [clock_group [lindex $flop 0]]
    if {![dict exists $members $group]} {
      lappend order $group
    }
    dict lappend members $group $flop
  }
  set grouped {}
  foreach group $order {
    lappend grouped {*}[dict get $members $group]
  }
  puts "[llength $walk] flops under [llength $order] clocks"
  return $grouped
}
