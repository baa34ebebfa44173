# Bank scan flops

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/atc_bank/settings.tcl

read_kit $macro_lefs $macro_libs
open_stage 2_power

set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable] getNet]

# Swap each plain flop for its scan twin
# The twin has the same QN, so the instance keeps its name and its D, CLK and
# QN nets. A flop of any other kind stops the stage, because no scan flop of
# the kit has a reset or a Q output.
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

# Hold every clock gate's test enable on scan_en
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $enable_net} {
    puts "connecting the test enable of [$inst getName] to $scan_enable"
    $test_enable disconnect
    $test_enable connect $enable_net
  }
  incr gates
}
puts "$gates clock gates take $scan_enable"

global_connect
save_stage 3_scan_swap
