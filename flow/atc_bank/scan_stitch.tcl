# Bank scan chains and final global placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/scan.tcl
source $flow_dir/atc_bank/settings.tcl

read_kit $macro_lefs $macro_libs
open_stage 4_global_place

set db [ord::get_db]
set block [ord::get_db_block]

# Order the scan flops
# The flops are cut into one slice a chain from west to east, and each slice
# is walked up its west half and down its east half, so every chain starts
# and ends near the south edge where its ports are. Each clock gate's flops
# are then kept together, as in the top's segments.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set slice [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
  set half [expr {[llength $slice] / 2}]
  set up [lsort -integer -index 2 [lrange $slice 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $slice $half end]]
  set walk [group_by_clock [concat $up $down]]
  lappend chains [lmap flop $walk {lindex $flop 0}]
}

# Stitch the chains
# The chain ends on a latch that is open while the clock is low, which holds
# the last bit for half a cycle beyond the edge on which the next bank, on
# another clock branch, captures it.
set clock_net [port_net clk]
set latch_master [$db findMaster $lockup_latch]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [stitch_chain [port_net "scan_in\[$chain\]"] [lindex $chains $chain] $chain]
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $clock_net

  # Free scan_out from its tie cell
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      set tie [[lindex [$old_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $bterm connect $out_net
  [$latch findITerm Q] connect $out_net

  set pin_box [$bterm getBBox]
  $latch setLocation [expr {[$pin_box xMin] - [$latch_master getWidth] / 2}] [expr {[[$block getCoreArea] yMin]}]
  $latch setPlacementStatus PLACED
  puts "chain $chain: [llength [lindex $chains $chain]] flops, lockup latch at scan_out\[$chain\]"
}

# Build the scan enable tree
# The flops are taken in chain order, then the clock gates.
set enable_net [port_net $scan_enable]
set flop_pins {}
foreach chain $chains {
  foreach flop $chain {
    lappend flop_pins [$flop findITerm SE]
  }
}
build_enable_tree $enable_net [enable_loads $enable_net $flop_pins] $scan_buffer $scan_fanout

global_connect

# Place again with timing
estimate_parasitics -placement
set_routing_layers -signal $signal_layers_bank -clock $clock_layers
global_placement -timing_driven -incremental -density $place_density

# Check the constraints, macros and supplies
check_endpoints
check_macros
check_supplies

save_stage 5_scan_stitch
write_verilog $results/5_scan_stitch.v
