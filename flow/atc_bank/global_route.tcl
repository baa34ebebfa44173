# Bank global route

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/atc_bank/settings.tcl

read_kit_corners $macro_lefs $macro_libs
read_db $results/8_clock_tree.odb
set ::clock_tree_built 1
read_timing
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers_bank -clock $clock_layers

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Count the nets across the SRAM edges that face the centre column
# A net crosses an edge when it has pins on both sides. The band below the
# SRAMs is the only way across, and only its M2 and M4 tracks run there, so
# those tracks that no rail covers are the capacity. The router derates them
# by about a tenth more.
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set rails {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      lappend rails $shape
    }
  }
}
set report [open $results/atc_bank_crossings.rpt w]
puts $report [format "%-28s %8s %6s %7s %6s" "SRAM edge" "x um" "nets" "tracks" "use %"]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
foreach entry [lsort -integer -index 0 $srams] {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set west_of_middle [expr {[$box xMax] < $middle}]
  set x [expr {$west_of_middle ? [$box xMax] : [$box xMin]}]

  # Count the nets
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set sides {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found pin_x
      if {!$found} {
        set pin_x [lindex [[$iterm getInst] getLocation] 0]
      }
      dict set sides [expr {$pin_x < $x}] 1
    }
    foreach bterm [$net getBTerms] {
      dict set sides [expr {[[$bterm getBBox] xMin] < $x}] 1
    }
    incr nets [expr {[dict size $sides] == 2}]
  }

  # Count the free tracks below the SRAM
  set tracks 0
  foreach layer_name {M2 M4} {
    set layer [$tech findLayer $layer_name]
    foreach y [[$block findTrackGrid $layer] getGridY] {
      if {$y >= [$box yMin]} {
        continue
      }
      set free 1
      foreach shape $rails {
        if {[$shape getTechLayer] eq $layer && [$shape xMin] <= $x && $x <= [$shape xMax] &&
            [$shape yMin] <= $y && $y <= [$shape yMax]} {
          set free 0
          break
        }
      }
      incr tracks $free
    }
  }
  puts $report [format "%-28s %8.3f %6d %7d %6.0f" "[$inst getName] [expr {$west_of_middle ? "east" : "west"}]" \
    [um $x] $nets $tracks [expr {100.0 * $nets / $tracks}]]
}
close $report
set report [open $results/atc_bank_crossings.rpt]
puts [read $report]
close $report

# Route
# The router stops with an error if overflow remains, and writes a
# congestion report only then, so an earlier run's reports are removed first.
file delete $results/atc_bank_congestion.rpt $results/atc_bank_congestion_repair.rpt
global_route -congestion_report_file $results/atc_bank_congestion.rpt -verbose

# Repair timing on the routes
# Setup is repaired in the functional mode and hold with scan_en free, as
# after the clock tree.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin

# Repair slew again after hold repair
# Hold buffers land beside their loads, far from some drivers, and two of their
# input wires came out at 0.43 and 0.58 ns after routing against the 0.32 ns limit.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/atc_bank_congestion_repair.rpt

# Check
check_placement -verbose
global_connect
check_macros
check_supplies

save_stage 9_global_route

# Report timing, the tree and area
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports $scan_enable]
report_placement $results/atc_bank_global_route.rpt
unset_case_analysis [get_ports $scan_enable]
report_tree_and_hold $results/atc_bank_global_route.rpt
report_hold_buffers $results/atc_bank_global_route.rpt
