# Top functional ECO on the routed database

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/scan.tcl
source $flow_dir/atc_top/settings.tcl
source $flow_dir/atc_top/clock.tcl
source $flow_dir/atc_top/boundary.tcl
source $flow_dir/atc_top_eco/cones.tcl

read_kit_views $macro_lefs $corner_macro_libs
read_db $::env(START)
set ::clock_tree_built 1
read_timing
set_routing_layers -signal $signal_layers_top -clock $htree_layers
apply_htree_hook

set db [ord::get_db]
set block [ord::get_db_block]
set final $::env(FINAL)
file mkdir $final

# Note the release's cells, places and wires
remove_fillers
set base_cells [dict create]
set base_wire 0
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr base_wire [[$net getWire] getLength]
  }
}
set base_area [logic_area]
set before [net_pins]
puts "[dict size $base_cells] cells in the release, fill removed"

# Read both netlists
read_netlist base $::env(BASE_NETLIST)
read_netlist eco $::env(ECO_NETLIST)

# Number the functions of the base netlist
# They tell which gates of the patched cones the base synthesis lacks.
array set base_source {}
foreach name [array names cells_base] {
  lassign $cells_base($name) master pins
  dict for {pin net} $pins {
    if {![pin_is_output $master $pin]} {
      continue
    }
    set id [signature base $net]
    if {![info exists base_source($id)] || [cell_function [lindex $cells_base([lindex $drivers_base($base_source($id)) 0]) 0]] eq "BUF"} {
      set base_source($id) $net
    }
  }
}

# Take the ends whose function changed
# The equivalence checker lists the changed register pins. New registers
# and clock gates have no end in the base netlist, so all of their inputs
# count as changed.
set base_ends [cone_ends base]
set eco_ends [cone_ends eco]
set changed_ends [dict create]
set in [open $::env(CHANGED_ENDS)]
foreach line [split [read $in] \n] {
  if {[regexp {^(\S+) (\S+)$} $line -> name pin]} {
    if {![dict exists $eco_ends [list $name $pin]]} {
      error "changed end $name/$pin is not in the patched netlist"
    }
    dict set changed_ends [list $name $pin] [dict get $eco_ends [list $name $pin]]
  }
}
close $in
set new_leaves [lsort [lmap name [array names cells_eco] {
  expr {[is_leaf [lindex $cells_eco($name) 0]] && ![info exists cells_base($name)] ? $name : [continue]}
}]]
foreach name $new_leaves {
  dict for {pin net} [lindex $cells_eco($name) 1] {
    if {![pin_is_output [lindex $cells_eco($name) 0] $pin]} {
      dict set changed_ends [list $name $pin] $net
    }
  }
}
puts "[dict size $changed_ends] changed ends, on [llength $new_leaves] new registers and clock gates"

# Count the new logic of the patched synthesis
proc cone_cells {tag net} {
  upvar #0 cells_$tag cells drivers_$tag drivers
  set seen [dict create]
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {![info exists drivers($net)]} {
      continue
    }
    set inst [lindex $drivers($net) 0]
    lassign $cells($inst) master pins
    if {[is_leaf $master] || [dict exists $seen $inst]} {
      continue
    }
    dict set seen $inst 1
    dict for {pin input} $pins {
      if {![pin_is_output $master $pin]} {
        lappend stack $input
      }
    }
  }
  dict keys $seen
}
set cone [dict create]
dict for {end net} $changed_ends {
  foreach inst [cone_cells eco $net] {
    dict set cone $inst 1
  }
}
set lacking 0
foreach inst [dict keys $cone] {
  lassign $cells_eco($inst) master pins
  set outputs [lmap {pin net} $pins {expr {[pin_is_output $master $pin] ? $net : [continue]}}]
  if {![info exists base_source([signature eco [lindex $outputs 0]])]} {
    incr lacking
  }
}
puts [format "new logic: %d cells in the cones of the changed ends, %d of them lacking in the base synthesis, %d new registers and gates" \
  [dict size $cone] $lacking [llength $new_leaves]]

# Map names of the netlists to the database
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    regsub -all {[^A-Za-z0-9]+} "eco_[$inst getName]_$pin" _ name
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Take an input port's loads behind its port buffer
proc port_load_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# Build the database net of a patched netlist net
# A register, macro or port gives its own pin, and any other gate is copied
# with its inputs. No gate of the release is shared, even where the base
# synthesis has the same function: the release's repairs rebuilt cones under
# the old gate names, so a name no longer vouches for a function, and a run
# that shared them broke west_stall's reset.
set added {}
proc eco_net {net} {
  global eco_nets drivers_eco cells_eco added
  if {[info exists eco_nets($net)]} {
    return $eco_nets($net)
  }
  set block [ord::get_db_block]
  if {![info exists drivers_eco($net)]} {
    set eco_nets($net) [port_load_net $net]
    return $eco_nets($net)
  }
  lassign $drivers_eco($net) name pin
  lassign $cells_eco($name) master pins
  if {[is_leaf $master]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "register $name is missing from the database"
    }
    set eco_nets($net) [output_net $inst $pin]
    return $eco_nets($net)
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_$name]
  lappend added $inst
  set output [odb::dbNet_create $block eco_$net]
  [$inst findITerm $pin] connect $output
  set eco_nets($net) $output
  dict for {input source} $pins {
    if {$input ne $pin} {
      [$inst findITerm $input] connect [eco_net $source]
    }
  }
  return $output
}

# Create the new registers and the clock gate
# Flops become scan flops of the same size and threshold, as the scan swap
# makes them, and each keeps its name from the patched synthesis.
set enable_net [port_net $scan_enable]
set new_flops {}
set new_gates {}
foreach name $new_leaves {
  lassign $cells_eco($name) master pins
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    set master SDFH${size}_ASAP7_75t_$vt
    lappend new_flops $name
  } elseif {[string match ICG* $master]} {
    lappend new_gates $name
  } else {
    error "new register $name is a $master, which the ECO does not place"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
  lappend added $inst
}
puts "[llength $new_flops] new flops, [llength $new_gates] new clock gates"

# Connect the changed ends to their new cones
# The nets that fed them before are noted for the sweep.
set old_nets {}
dict for {end net} $changed_ends {
  lassign $end name pin
  if {$name eq "port"} {
    error "output port $pin changed function, which the ECO does not handle"
  }
  set inst [$block findInst $name]
  set master [lindex $cells_eco($name) 0]
  if {[regexp {^(DFF|SDF|ICG)} $master] && $pin in {CLK SE}} {
    if {[dict exists $base_ends $end]} {
      error "$name/$pin changed, which the ECO does not handle"
    }
    continue
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  set source [eco_net $net]
  if {![string match *dbNet $source]} {
    error "no database net for $net at $name/$pin: $source"
  }
  $iterm connect $source
}
puts "[llength $added] cells added for the cones"

# Sweep the cells that drive nothing now
# Registers, clock gates, macros and the clock tree stay.
set removed {}
set queue $old_nets
set destroyed [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $destroyed $net] || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$loads} {
    continue
  }
  if {$driver eq "NULL"} {
    dict set destroyed $net 1
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$net getSigType] eq "CLOCK" || [regexp {^(clk|htree_|delay_)} [$inst getName]]} {
    continue
  }
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $iterm ne $driver} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  dict set destroyed $net 1
  odb::dbNet_destroy $net
}
puts "[llength $removed] cells swept"

# Join the new flops' scan enables and the gate's test enable
# Each takes the enable net of the nearest release flop, or of a sibling gate.
proc nearest_inst {point candidates} {
  set best NULL
  set best_distance 0
  foreach inst $candidates {
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Place the new cells
# Each goes to the mean place of the cells that it connects with, over some
# rounds, so that a cone settles between its registers. Nets of more than
# 24 pins pull no cell.
set new_names [dict create]
foreach inst $added {
  dict set new_names [$inst getName] 1
}
set places [dict create]
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $new_names [$neighbour getName]]} {
          if {![dict exists $places $neighbour]} {
            continue
          }
          lassign [dict get $places $neighbour] x y
        } else {
          lassign [pin_centre $other] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
set reg_block_centre [centre [$block findInst "u_reg_block.g_counter\[8\].u_gate.u_cell"]]
foreach inst $added {
  set place [expr {[dict exists $places $inst] ? [dict get $places $inst] : $reg_block_centre}]
  $inst setLocation [expr {[lindex $place 0] - [[$inst getMaster] getWidth] / 2}] [lindex $place 1]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells with the release's cells locked
proc legalize_new_cells {} {
  global base_cells
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {60 20}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new_cells

# Clock the new flops
# A flop clocked straight from clk takes the leaf of the nearest release flop
# that is ungated there too. A new gate joins the leaf that drives its
# siblings' delay chains, and its flops hang on leaf buffers of their own.
set ungated {}
foreach name [array names cells_base] {
  lassign $cells_base($name) master pins
  if {[regexp {^DFF} $master] && [dict get $pins CLK] eq $clock_port} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend ungated $inst
    }
  }
}
set gate_flops [dict create]
foreach name $new_flops {
  set inst [$block findInst $name]
  set clock [dict get [lindex $cells_eco($name) 1] CLK]
  if {$clock eq $clock_port} {
    set neighbour [nearest_inst [centre $inst] $ungated]
    [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    puts "$name clocked from [[[$neighbour findITerm CLK] getNet] getName], beside [$neighbour getName]"
  } else {
    dict lappend gate_flops [lindex $drivers_eco($clock) 0] $inst
  }
}

# Pick the siblings of each new gate
# They are the release gates of the same generate loop, such as the other
# event counters.
set leaf_buffer_master [$db findMaster BUFx6f_ASAP7_75t_SL]
set gate_root_master [$db findMaster BUFx5_ASAP7_75t_SL]
set leaf_flops 8
set delay_master [$db findMaster $delay_buffer]

proc gate_siblings {name} {
  regsub {\[[0-9]+\]\.u_gate\.u_cell$} $name {[*].u_gate.u_cell} pattern
  set block [ord::get_db_block]
  set siblings {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match [escaped $pattern] [string map {\\ ""} [$inst getName]]]} {
      lappend siblings $inst
    }
  }
  return $siblings
}

proc gate_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend sinks "[$inst getName]/CLK"
      } elseif {[$inst findITerm Y] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

proc mean_clock_arrival {pins scene} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [rising_arrival $pin $scene]}]
  }
  expr {$total / max([llength $pins], 1)}
}

# Rebuild the delay chain ahead of a gate
proc set_gate_delays {gate source count} {
  global delay_master
  set block [ord::get_db_block]
  regsub -all {[^A-Za-z0-9]+} [$gate getName] _ tag
  set index 0
  while {[set old [$block findInst delay_${tag}_$index]] ne "NULL"} {
    set net [[$old findITerm Y] getNet]
    odb::dbInst_destroy $old
    odb::dbNet_destroy $net
    incr index
  }
  set clock [$gate findITerm CLK]
  if {[$clock getNet] ne "NULL"} {
    $clock disconnect
  }
  lassign [$gate getLocation] x y
  set net $source
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $delay_master delay_${tag}_$index]
    set output [odb::dbNet_create $block clknet_delay_${tag}_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$x - ($index + 1) * [$delay_master getWidth]}] $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $clock connect $net
}

set clock_cells {}
dict for {gate_name flops} $gate_flops {
  set gate [$block findInst $gate_name]
  set siblings [gate_siblings $gate_name]
  set siblings [lmap sibling $siblings {expr {$sibling eq $gate ? [continue] : $sibling}}]
  if {![llength $siblings]} {
    error "no release gate beside $gate_name"
  }

  # Join the tree where the siblings join it
  set source [[[lindex $siblings 0] findITerm CLK] getNet]
  set first_delay [$source getFirstOutput]
  while {[string match delay_* [[$first_delay getInst] getName]]} {
    set upper [[[$first_delay getInst] findITerm A] getNet]
    set source $upper
    set first_delay [$upper getFirstOutput]
  }
  puts "$gate_name joins the tree on [$source getName] beside [llength $siblings] sibling gates"

  # Set the gate beside its siblings
  lassign [centre [lindex $siblings 0]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm SE] connect [[[lindex $siblings 0] findITerm SE] getNet]

  # Hang the flops on leaf buffers
  # The flops are cut into groups of about eight from west to east, each
  # with a buffer at its centre, under one root buffer at the gate.
  regsub -all {[^A-Za-z0-9]+} $gate_name _ tag
  set gated [odb::dbNet_create $block clknet_${tag}]
  $gated setSigType CLOCK
  [$gate findITerm GCLK] connect $gated
  set root [odb::dbInst_create $block $gate_root_master clkbuf_0_$tag]
  set root_net [odb::dbNet_create $block clknet_0_$tag]
  $root_net setSigType CLOCK
  [$root findITerm A] connect $gated
  [$root findITerm Y] connect $root_net
  $root setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
  $root setPlacementStatus PLACED
  lappend clock_cells $root
  set sorted [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[centre $flop]}]]
  set groups [expr {max(1, round([llength $sorted] / double($leaf_flops)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sorted [expr {$group * [llength $sorted] / $groups}] [expr {($group + 1) * [llength $sorted] / $groups - 1}]]
    set leaf [odb::dbInst_create $block $leaf_buffer_master clkbuf_leaf_${group}_$tag]
    set leaf_net [odb::dbNet_create $block clknet_leaf_${group}_$tag]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm Y] connect $leaf_net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      [[lindex $member 0] findITerm CLK] connect $leaf_net
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    $leaf setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $leaf setPlacementStatus PLACED
    lappend clock_cells $leaf
  }
  lappend added {*}$clock_cells
  foreach inst $clock_cells {
    dict set new_names [$inst getName] 1
  }
  legalize_new_cells

  # Balance the gate's flops to its siblings'
  # Each count of delay buffers is tried, and the one that brings the mean
  # arrival nearest the siblings' mean at the slow corner is kept.
  set sibling_sinks {}
  foreach sibling $siblings {
    lappend sibling_sinks {*}[gate_sinks $sibling]
  }
  set own_sinks [lmap flop $flops {format "%s/CLK" [$flop getName]}]
  estimate_parasitics -placement
  set aim [mean_clock_arrival $sibling_sinks slow]
  set best_count 0
  set best_gap 1e30
  for {set count 0} {$count <= 5} {incr count} {
    set_gate_delays $gate $source $count
    estimate_parasitics -placement
    set gap [expr {abs([mean_clock_arrival $own_sinks slow] - $aim)}]
    puts [format "  %d delay buffers: %.1f ps from the siblings' mean of %.1f ps" $count $gap $aim]
    if {$gap < $best_gap} {
      set best_count $count
      set best_gap $gap
    }
  }
  set_gate_delays $gate $source $best_count
  regsub -all {[^A-Za-z0-9]+} [$gate getName] _ gate_tag
  for {set index 0} {$index < $best_count} {incr index} {
    set delay [$block findInst delay_${gate_tag}_$index]
    lappend added $delay
    dict set new_names [$delay getName] 1
  }
  legalize_new_cells
  puts [format "%s: %d flops on %d leaf buffers, %d delay buffers, %.1f ps from its siblings" \
    $gate_name [llength $flops] $groups $best_count $best_gap]
}

# Join the scan enables
set release_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $new_names [$inst getName]]} {
    lappend release_flops $inst
  }
}
foreach name $new_flops {
  set inst [$block findInst $name]
  set neighbour [nearest_inst [centre $inst] $release_flops]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
}

# Trace the chains
# Each chain is walked back from its scan_out port, through buffers and
# inverters, from flop to flop until it leaves the top at a bank. Returns
# the flops of each chain in shift order.
proc trace_chains {} {
  global scan_chains
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "chain $chain stops at [$net getName]"
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        set flops [linsert $flops 0 $inst]
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|HB|INV|CKINVDC)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
    lappend chains $flops
  }
  return $chains
}

# Name the clock root of a flop
# It is the gate above the flop, or the tree cell above an ungated flop.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master] || [string match htree_* [$cell getName]] || ![regexp {^(BUF|INV)} $master]} {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
}

# Stitch the new flops into the chains
# A gate's flops go in as one group, from west to east, and a group enters
# a chain only between two flops of different clock roots, so that no
# release group is split. A lone flop joins beside a flop of its own root.
# Each goes where the detour is shortest, and never next to the reset
# synchronizer.
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set stitch_groups {}
dict for {gate_name flops} $gate_flops {
  lappend stitch_groups [lmap entry [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[centre $flop]}]] {lindex $entry 0}]
}
foreach name $new_flops {
  set inst [$block findInst $name]
  if {[dict get [lindex $cells_eco($name) 1] CLK] eq $clock_port} {
    lappend stitch_groups [list $inst]
  }
}
set chains [trace_chains]
set base_lengths [lmap flops $chains {llength $flops}]
set added_to [lrepeat $scan_chains 0]
foreach group $stitch_groups {
  set head [centre [lindex $group 0]]
  set tail [centre [lindex $group end]]
  set root [clock_root [lindex $group 0]]
  set best ""
  set best_cost 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
      set from [lindex $flops $index]
      set to [lindex $flops [expr {$index + 1}]]
      if {[string match u_reset.* [$from getName]] || [string match u_reset.* [$to getName]]} {
        continue
      }
      set from_root [clock_root $from]
      set to_root [clock_root $to]
      if {[llength $group] > 1 ? $from_root eq $to_root : ($from_root ne $root && $to_root ne $root)} {
        continue
      }
      set forward [expr {[distance [centre $from] $head] + [distance $tail [centre $to]] - [distance [centre $from] [centre $to]]}]
      set backward [expr {[distance [centre $from] $tail] + [distance $head [centre $to]] - [distance [centre $from] [centre $to]]}]
      foreach cost [list $forward $backward] order {forward backward} {
        if {$best eq "" || $cost < $best_cost} {
          set best [list $chain $index $order]
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq ""} {
    error "no place in the chains for [[lindex $group 0] getName]"
  }
  lassign $best chain index order
  if {$order eq "backward"} {
    set group [lreverse $group]
  }
  set flops [lindex $chains $chain]
  set from [lindex $flops $index]
  set to [lindex $flops [expr {$index + 1}]]
  set scan_in [$to findITerm SI]
  lappend old_nets [$scan_in getNet]
  $scan_in disconnect
  set end_net [stitch_chain [output_net $from QN] $group $chain]
  $scan_in connect $end_net
  lset chains $chain [concat [lrange $flops 0 $index] $group [lrange $flops [expr {$index + 1}] end]]
  lset added_to $chain [expr {[lindex $added_to $chain] + [llength $group]}]
  puts [format "%d new flops into chain %d after %s, %.1f um of detour" [llength $group] $chain [$from getName] [um $best_cost]]
}

# Sweep the scan buffers that fed the moved scan inputs
set queue [lrange $old_nets end-[expr {[llength $stitch_groups] - 1}] end]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $destroyed $net]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  lappend queue [[$inst findITerm A] getNet]
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  dict set destroyed $net 1
  odb::dbNet_destroy $net
}

# Check the chains and write the stitch report
set traced [trace_chains]
set report [open $final/scan_stitch.log w]
puts $report "# generated by flow/atc_top_eco/functional_eco.tcl from [file tail $::env(START)] and [file tail $::env(ECO_NETLIST)]"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $traced $chain]
  set expected [expr {[lindex $base_lengths $chain] + [lindex $added_to $chain]}]
  if {[llength $flops] != $expected} {
    error "chain $chain traces [llength $flops] flops, not $expected"
  }
  set tail [lindex $flops end]
  set line [format "chain %d: %d top flops, ends on %s, %d added by the ECO" $chain [llength $flops] [$tail getName] [lindex $added_to $chain]]
  puts $report $line
  puts $line
}
close $report
global_connect

# List the nets whose pins differ from a snapshot
proc nets_changed_since {snapshot} {
  set changed {}
  dict for {name pins} [net_pins] {
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# Repair setup and hold on the changed nets
# Every release cell and every net that the ECO left alone is kept from the
# repairs, so that no release cell is sized. The margins are those of the
# release's hold ECO. Setup is repaired in the functional mode, hold with
# scan_en free so that shift is repaired too. The repairs make room for
# their buffers by shifting neighbours a site or two, kept ones too, so
# those go back and the new cells give way to them.
proc repair_changed_nets {} {
  global before base_cells new_names added scan_enable eco_hold_margin eco_setup_margin
  set block [ord::get_db_block]
  set changed_names [dict create]
  foreach name [nets_changed_since $before] {
    dict set changed_names $name 1
  }
  set touch_kept {}
  foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend touch_kept $inst
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $changed_names [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend touch_kept $net
    }
  }
  puts "[dict size $changed_names] nets changed, the rest kept from the repairs"

  set_case_analysis 0 [get_ports $scan_enable]
  repair_timing -setup -setup_margin 5 -skip_cell_moves -skip_placing_again
  unset_case_analysis [get_ports $scan_enable]
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again
  foreach object $touch_kept {
    $object setDoNotTouch 0
  }

  set shifted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name]} {
      lassign [dict get $base_cells $name] location orient
      if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        incr shifted
      }
    } elseif {![dict exists $new_names $name]} {
      lappend added $inst
      dict set new_names $name 1
    }
  }
  puts "$shifted release cells put back after the repairs"
  legalize_new_cells
  check_placement -verbose

  # Check that no release cell moved
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name]} {
      lassign [dict get $base_cells $name] location orient status
      if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
        puts "moved: $name from $location $orient $status to [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
        incr moved
      }
    }
  }
  if {$moved} {
    error "$moved release cells moved"
  }
}

# Route the nets changed since a snapshot
# A route that stops on a pin without access (DRT-1231) is run again with
# the wires of the named nets taken off too.
set extra_rerouted {}
proc route_changed_nets {snapshot} {
  global signal_layers_top results extra_rerouted
  set block [ord::get_db_block]
  unroute_changed_nets $snapshot
  set route_report $results/atc_top_eco_drc.rpt
  set tries 0
  while {[catch {route_in_detail_round_htree $signal_layers_top $route_report} message]} {
    incr tries
    puts "detailed route stopped: $message"
    if {$tries > 2 || ![string match *DRT-1231* $message]} {
      error $message
    }
    global_route -start_incremental
    foreach {- name} [regexp -all -inline {DRT-1231[^\n]*?net (\S+)} $message] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend extra_rerouted $name
      }
    }
    global_route -end_incremental
  }
  report_htree_wires
}

# Delay the top's sweep start into the banks
# On sign-off's extraction the earliest sweep_start reaches bank 2 8.0 ps
# after the reference at FF, under the 15 ps minimum of the sweep control
# budget (run r27). Two buffers on each bank's leg add about 15 ps to the
# top's share, and the group's setup has over 180 ps to spare at SS.
set budget_buffer BUFx2_ASAP7_75t_R
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  for {set index 0} {$index < 2} {incr index} {
    insert_buffer -buffer_cell $budget_buffer -load_pins [list [get_pins $bank/sweep_start]] \
      -buffer_name budget_sweep_start -net_name budget_sweep_start
  }
}

# Repair on estimates and route
estimate_parasitics -placement
repair_changed_nets
route_changed_nets $before

# Repair again on the extracted wires and route what changed
# Estimated wires read the new reset and counter nets short, and the
# extracted ones showed a release path 25 ps under its slack.
set routed [net_pins]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/14_first_route.spef
foreach scene [dict keys $timing_corners] {
  read_spef -corner $scene $results/14_first_route.spef
}
repair_changed_nets
route_changed_nets $routed
set rerouted [expr {[llength [nets_changed_since $before]] + [llength [lsort -unique $extra_rerouted]]}]

# Fill the rows again
fill_rows $fill_cells

# Write the routed top
# The database is written before extraction, which drops the router's patches.
save_stage 14_functional_eco
write_final $final $design
set new_list [open $final/new_cells.txt w]
puts $new_list "# generated by flow/atc_top_eco/functional_eco.tcl, cells that the ECO added"
foreach name [lsort [dict keys $new_names]] {
  if {[$block findInst $name] ne "NULL"} {
    puts $new_list $name
  }
}
close $new_list
set removed_list [open $final/removed_cells.txt w]
puts $removed_list "# generated by flow/atc_top_eco/functional_eco.tcl, release cells that the ECO removed"
foreach name [lsort [dict keys $base_cells]] {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex [dict get $base_cells $name] 3]]} {
    puts $removed_list $name
  }
}
close $removed_list

# Extract
extract_spef $final/$design.spef
foreach scene [dict keys $timing_corners] {
  read_spef -corner $scene $final/$design.spef
}

# Report the result
set_case_analysis 0 [get_ports $scan_enable]
report_placement $results/atc_top_eco.rpt
report_boundary_paths $results/atc_top_eco_boundary.rpt
set setup_worst [worst_slack -max]
set new_pins [get_pins -quiet -of_objects [get_cells [lmap name [dict keys $new_names] {
  expr {[$block findInst $name] eq "NULL" ? [continue] : $name}
}]] -filter "direction == output"]
set new_setup [get_property [lindex [find_timing_paths -path_delay max -through $new_pins] 0] slack]
sta::redirect_file_append_begin $results/atc_top_eco.rpt
sta::report_line "worst setup path through the new cells"
report_checks -path_delay max -through $new_pins -fields {fanout cap slew} -digits 1
sta::redirect_file_end
unset_case_analysis [get_ports $scan_enable]
report_tree_and_hold $results/atc_top_eco.rpt
set hold_worst [worst_slack -min]
set new_hold [get_property [lindex [find_timing_paths -path_delay min -through $new_pins] 0] slack]
sta::redirect_file_append_begin $results/atc_top_eco.rpt
sta::report_line "worst hold path through the new cells"
report_checks -path_delay min -through $new_pins -fields {fanout cap slew} -digits 1
sta::redirect_file_end

# Count the cells and wires against the release
set now_cells [dict create]
foreach inst [$block getInsts] {
  dict set now_cells [$inst getName] 1
}
set cells_added 0
set cells_removed 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name]} {
    lassign [dict get $base_cells $name] location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
    }
  }
}
foreach name [dict keys $now_cells] {
  if {![dict exists $base_cells $name] && ![string match FILLER* [[[$block findInst $name] getMaster] getName]]} {
    incr cells_added
  }
}
foreach name [dict keys $base_cells] {
  if {![dict exists $now_cells $name] && ![string match FILLER* [lindex [dict get $base_cells $name] 3]]} {
    incr cells_removed
  }
}
set wire 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wire [[$net getWire] getLength]
  }
}
set summary [open $results/atc_top_eco_summary.txt w]
puts $summary "# generated by flow/atc_top_eco/functional_eco.tcl"
foreach {label value} [list \
    "cells added" $cells_added \
    "cells removed" $cells_removed \
    "cells moved" $moved \
    "nets rerouted" $rerouted \
    "new logic cells" $lacking \
    "worst setup slack, func, ps" [format %.1f $setup_worst] \
    "worst hold slack, ps" [format %.1f $hold_worst] \
    "worst setup slack through new cells, ps" [format %.1f $new_setup] \
    "worst hold slack through new cells, ps" [format %.1f $new_hold] \
    "logic area before, um2" [format %.1f $base_area] \
    "logic area after, um2" [format %.1f [logic_area]] \
    "wire length before, um" [format %.1f [um $base_wire]] \
    "wire length after, um" [format %.1f [um $wire]]] {
  puts $summary [format "%-42s %s" $label $value]
  puts [format "eco: %-42s %s" $label $value]
}
close $summary
