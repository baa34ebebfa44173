# Top placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/atc_top/settings.tcl
source $flow_dir/atc_top/boundary.tcl

read_kit $macro_lefs $macro_libs
open_stage 5_scan_stitch
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers_top -clock $clock_layers

# Buffer the inputs that meet logic
# An input whose net reaches gates, and not only registers or the banks, gets
# a buffer of its own beside its pin, kept from later repairs, so that every
# such port has a buffer between it and the logic.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in [list $clock_port $scan_enable]} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set box [$bterm getBBox]
  set buffer [insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell $port_buffer \
    -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name port_buffer]
  set_dont_touch $buffer
  incr port_buffers
}
puts "$port_buffers inputs meet logic and get a buffer"

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 6_place

# Report timing and area before timing repair
# Setup is judged with scan_en held low, as the func mode holds it. Shift
# runs at 10 ns, so scan enable paths never bind there.
set_case_analysis 0 [get_ports $scan_enable]
estimate_parasitics -placement
report_placement $results/atc_top_place.rpt
report_boundary_paths $results/atc_top_place_boundary.rpt
