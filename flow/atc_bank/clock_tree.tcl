# Bank clock tree

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/scan.tcl
source $flow_dir/atc_bank/settings.tcl

read_kit_corners $macro_lefs $macro_libs
read_db $::env(PLACED)
read_timing
set_routing_layers -signal $signal_layers_bank -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]

# List the branch nets of a clock tree
# The walk goes down through the tree's buffers and stops at clock gates and
# registers, so every net that it returns carries the root's clock ungated
# and drives buffers alone.
proc branch_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set branch 1
    set below {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^BUFx} [$master getName]]} {
        lappend below [[[$iterm getInst] findITerm Y] getNet]
      } else {
        set branch 0
      }
    }
    if {$branch && $net ne $root} {
      lappend found $net
    }
    lappend nets {*}$below
  }
  return $found
}

# Read the late clock arrival at a pin
proc clock_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 [get_pins $pin]
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clock arrival at $pin"
  }
  return $late
}

# Buffer the inputs that meet logic
# Sign-off wants a buffer between a switching port and any logic, and an
# input that reaches only registers needs none.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![regexp {^BUFx} [$master getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ name
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
      -buffer_name port_buffer_$name -net_name port_net_$name
    puts "buffered input [$bterm getName]"
  }
}

# Buffer the outputs that a latch drives
# The lockup latches at scan_out count as logic at the port, as flops do not.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driven_by_latch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^DLL|^DHL} [[[$iterm getInst] getMaster] getName]]} {
      set driven_by_latch 1
    }
  }
  if {$driven_by_latch} {
    regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ name
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
      -buffer_name port_buffer_$name -net_name port_net_$name
    puts "buffered output [$bterm getName]"
  }
}

# Take the SRAM gates off the clock
# The tree builder would else put the SRAMs on a macro tree of their own,
# which clocks them well ahead of the flops. Each SRAM is clocked through
# its own gate, so the gate's clock pin leaves the tree, and the gate drives
# the SRAM through a buffer at the pin once the tree is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set pin_iterm [$inst findITerm $sram_clock_pin]
  set gate [[[$pin_iterm getNet] getFirstOutput] getInst]
  if {![regexp {^ICG} [[$gate getMaster] getName]]} {
    error "[$inst getName]/$sram_clock_pin is not driven by a clock gate"
  }
  set gate_iterm [$gate findITerm CLK]
  lappend sram_clocks $pin_iterm $gate_iterm [$gate_iterm getNet]
  $gate_iterm disconnect
}

# Build the register tree
# The router's own options for the tree, such as a bound on skew, come from
# a hook.
set tree_options {}
if {[info exists ::env(CLOCK_TREE_HOOK)] && $::env(CLOCK_TREE_HOOK) ne ""} {
  source $::env(CLOCK_TREE_HOOK)
}
clock_tree_synthesis {*}$tree_options

# Time the ports against the tree
# The SDC sets its port delays against the mean clock arrival once the tree
# is marked built, and the kit's RC script resets the clock wires.
set ::clock_tree_built 1
read_timing
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]
puts [format "mean clock arrival at the registers %.1f ps (slow)" $register_mean]


# Hang each SRAM gate on the register tree
# Every ungated leaf lies far from the SRAM clock pins, and the pin takes
# 25 fF, so a leaf net that drove it clocked the SRAM about 100 ps after the
# flops, and a long wire hung on the tree slowed a whole branch. Each gate
# stands at its SRAM pin behind a buffer that carries the wire from a driver
# of the tree, and drives the pin through a second buffer. The feed comes
# from the branch that brings the SRAM's arrival closest to the registers'
# mean.
set sram_buffer_master [$db findMaster $sram_clock_buffer]
set sram_gates {}
foreach {pin_iterm gate_iterm root} $sram_clocks {
  set sram [$pin_iterm getInst]
  set gate [$gate_iterm getInst]
  lappend sram_gates $gate
  regsub -all {[^A-Za-z0-9]+} [$sram getName] _ name
  set gated_net [$pin_iterm getNet]
  set pin_buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_$name]
  set feed_buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_${name}_feed]
  set pin_net [odb::dbNet_create $block clknet_$name]
  set feed_net [odb::dbNet_create $block clknet_${name}_feed]
  $pin_net setSigType CLOCK
  $feed_net setSigType CLOCK
  $pin_iterm disconnect
  [$pin_buffer findITerm A] connect $gated_net
  [$pin_buffer findITerm Y] connect $pin_net
  $pin_iterm connect $pin_net
  [$feed_buffer findITerm Y] connect $feed_net
  $gate_iterm connect $feed_net

  lassign [pin_centre $pin_iterm] x y
  lassign [centre $sram] sram_x
  set step [dbu [expr {$sram_halo + 1.0}]]
  set gate_step [expr {$step + [$sram_buffer_master getWidth]}]
  $pin_buffer setLocation [expr {$x < $sram_x ? $x - $step : $x + $step}] $y
  $gate setLocation [expr {$x < $sram_x ? $x - $gate_step - [[$gate getMaster] getWidth] : $x + $gate_step}] $y
  $pin_buffer setPlacementStatus PLACED
  $gate setPlacementStatus PLACED
  $feed_buffer setPlacementStatus PLACED

  set pin [$sram getName]/$sram_clock_pin
  set best ""
  set best_gap 1e30
  foreach candidate [branch_nets $root] {
    $feed_buffer setLocation {*}[[[$candidate getFirstOutput] getInst] getLocation]
    [$feed_buffer findITerm A] connect $candidate
    estimate_parasitics -placement
    set gap [expr {abs([clock_arrival $pin slow] - $register_mean)}]
    if {$gap < $best_gap} {
      set best $candidate
      set best_gap $gap
    }
    [$feed_buffer findITerm A] disconnect
  }
  $feed_buffer setLocation {*}[[[$best getFirstOutput] getInst] getLocation]
  [$feed_buffer findITerm A] connect $best
  puts [format "%s fed from %s, %.1f ps from the mean" [$sram getName] [$best getName] $best_gap]
}
# Clock the chain heads later
# scan_in leaves the bank the least room of its inputs, and its budget
# counts from the registers' mean, while after routing the heads' trees
# came out about 37 ps ahead of it. A delay buffer at each head's clock pin
# gives that path the time back.
set delay_master [$db findMaster $head_delay_buffer]
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ name
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $head_delay_buffer -net [[[$inst findITerm CLK] getNet] getName] \
          -load_pins [get_pins [$inst getName]/CLK] -location [list [um $x] [um $y]] \
          -buffer_name head_delay_$name -net_name head_clock_$name
        puts "[$inst getName] heads the chain from [$bterm getName]"
      }
    }
  }
}

# Buffer each SRAM gate's enables at the gate
# The enable comes from the centre column, and its wire reached the gate
# with a slew of about 330 ps, which raised the gate's setup to 110 ps.
# scan_en's wire reached the test enable at 376 ps, over the 320 ps limit.
foreach gate $sram_gates {
  regsub -all {[^A-Za-z0-9]+} [$gate getName] _ name
  lassign [$gate getLocation] x y
  foreach pin {ENA SE} {
    insert_buffer -buffer_cell $sram_enable_buffer -net [[[$gate findITerm $pin] getNet] getName] \
      -load_pins [get_pins [$gate getName]/$pin] -location [list [um $x] [um $y]] \
      -buffer_name ${pin}_buffer_$name -net_name ${pin}_net_$name
  }
}
detailed_placement
estimate_parasitics -placement
report_clock_latency -digits 1

# Repair setup
# Setup is repaired in the functional mode, with scan_en held low.
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup
unset_case_analysis [get_ports $scan_enable]

# Repair hold at both corners
# scan_en is left free here, so that the shift paths get their hold buffers.
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_macros
check_supplies

save_stage 8_clock_tree

# Report timing, the tree and area
# Setup is reported in the functional mode and hold with scan_en free.
estimate_parasitics -placement
set_case_analysis 0 [get_ports $scan_enable]
report_placement $results/atc_bank_clock_tree.rpt
unset_case_analysis [get_ports $scan_enable]
report_tree_and_hold $results/atc_bank_clock_tree.rpt
report_hold_buffers $results/atc_bank_clock_tree.rpt

# Report the SRAM gates' enables
# Each gate is clocked ahead of its SRAM, so its enable has less of the
# cycle than ce_in at the macro.
set_case_analysis 0 [get_ports $scan_enable]
foreach gate $sram_gates {
  report_checks -to [get_pins [$gate getName]/ENA] -format end
}
unset_case_analysis [get_ports $scan_enable]
