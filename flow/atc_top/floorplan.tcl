# Top floorplan

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/atc_top/settings.tcl

read_kit $macro_lefs $macro_libs
read_verilog $::env(NETLIST)
link_design $design
read_timing
apply_repair_hook

set db [ord::get_db]
set block [ord::get_db_block]

# Size the die around the banks
# Bank origins stand on the 4.32 um grid, so that rows and tracks of the
# mirrored banks fall on the top's own.
set bank [$db findMaster $bank_master]
set bank_width [um [$bank getWidth]]
set bank_height [um [$bank getHeight]]
set west_x $side_gap
set east_x [snap [expr {$west_x + $bank_width + $bank_gap}] $grid_x]
set south_y $edge_gap
set north_y [snap [expr {$south_y + $bank_height + $spine_height}] $grid_y]
set die_width [snap [expr {$east_x + $bank_width + $side_gap}] $grid_x]
set die_height [snap [expr {$north_y + $bank_height + $edge_gap}] [expr {2 * $row_height}]]
set spine_y0 [expr {$south_y + $bank_height}]
set spine_y1 $north_y
puts [format "die %.3f x %.3f um, banks %.3f x %.3f um, %.2f um apart, spine %.2f um" \
  $die_width $die_height $bank_width $bank_height [expr {$east_x - $west_x - $bank_width}] [expr {$spine_y1 - $spine_y0}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Place the banks
set bank_xy [dict create 0 [list $west_x $north_y] 1 [list $east_x $north_y] 2 [list $west_x $south_y] 3 [list $east_x $south_y]]
foreach number {0 1 2 3} {
  set inst [$block findInst u_bank$number]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $bank_master} {
    error "no bank instance u_bank$number"
  }
  place_macro -macro_name u_bank$number -location [dict get $bank_xy $number] -orientation [dict get $bank_orient $number]
  $inst setPlacementStatus FIRM
}

# Place the queue SRAMs
set regfiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $regfile_master} {
    lappend regfiles $inst
  }
}
set regfiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $regfiles]
set regfile [$db findMaster $regfile_master]
set regfile_width [um [$regfile getWidth]]
set regfile_y [snap_down [expr {($spine_y0 + $spine_y1 - [um [$regfile getHeight]]) / 2}] $track_m4_pitch]
set x [snap_down [expr {$die_width - $regfile_setback - [llength $regfiles] * ($regfile_width + $regfile_gap)}] 0.054]
foreach inst $regfiles {
  place_macro -macro_name [$inst getName] -location [list $x $regfile_y] -orientation R0
  $inst setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f" [$inst getName] $x $regfile_y]
  set x [snap [expr {$x + $regfile_width + $regfile_gap}] 0.054]
}

# Collect the ports of an edge
proc edge_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_full_name $port}]]
    if {$matched eq ""} {
      error "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# Place the west ports
set west [edge_ports $west_ports]
set spine_middle [expr {($spine_y0 + $spine_y1) / 2}]
set y [expr {$spine_middle - ([llength $west] - 1) * $edge_pitch_m4 / 2}]
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $edge_pitch_m4}]
}

# Place the east ports
# Slots are ordered from the spine's middle outwards, M4 in the band and then
# M6 above and below it in turn.
set slots {}
set band [expr {int(($spine_y1 - $spine_y0 - 2) / $edge_pitch_m4)}]
for {set step 0} {$step < $band} {incr step} {
  set offset [expr {($step + 1) / 2 * $edge_pitch_m4 * ($step % 2 ? 1 : -1)}]
  lappend slots [list M4 [expr {$spine_middle + $offset}]]
}
set east [edge_ports $east_ports]
for {set step 0} {[llength $slots] < [llength $east]} {incr step} {
  lappend slots [list M6 [expr {$spine_y1 + 1 + $step * $edge_pitch_m6}]]
  lappend slots [list M6 [expr {$spine_y0 - 1 - $step * $edge_pitch_m6}]]
}
foreach name $east slot $slots {
  if {$name eq ""} {
    break
  }
  lassign $slot layer y
  place_pin -pin_name $name -layer $layer -location [list $die_width $y] -force_to_die_boundary
}
puts "[llength $east] east ports, [expr {min($band, [llength $east])}] of them on M4"

# Place the south ports
set south [edge_ports $south_ports]
set clock_index [lsearch -exact $south clk]
set x [expr {$die_width / 2 - $clock_index * $south_pitch}]
foreach name $south {
  place_pin -pin_name $name -layer M7 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $south_pitch}]
}
set placed [expr {[llength $west] + [llength $east] + [llength $south]}]
if {$placed != [llength [get_ports *]]} {
  error "$placed of [llength [get_ports *]] ports placed"
}

# Cut rows and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $bank_halo -halo_width_y $bank_halo

save_stage 1_floorplan
