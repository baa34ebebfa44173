# Bank floorplan

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/atc_bank/settings.tcl

read_kit $macro_lefs $macro_libs
read_verilog $::env(NETLIST)
link_design $design
read_timing

set db [ord::get_db]
set block [ord::get_db_block]

# Sum the areas
# Each plain flop grows into its scan twin, and each chain adds its lockup latch.
set sram_area 0.0
set cell_area 0.0
set scan_area [expr {$scan_chains * [master_area [$db findMaster $lockup_latch]]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set twin [$db findMaster SDFH${size}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}
puts [format "SRAM area %.1f um2, cell area %.1f um2, scan adds %.1f um2" $sram_area $cell_area $scan_area]

# Size the outline
# The outline was sized at RTL freeze from the area at 53% and 1.6:1, and
# stays fixed since, so later netlists are only measured against it.
set core_area [expr {($sram_area + ($cell_area + $scan_area) * (1 + $place_growth)) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set die_rows [expr {8 * round(($core_height + 2 * $core_margin) / $row_height / 8.0 - 0.5) + 4}]
set die_height [expr {$die_rows * $row_height}]
set die_width [snap [expr {$core_area / ($die_height - 2 * $core_margin) + 2 * $core_margin}] $grid_x]
puts [format "outline at %.0f%%: %.3f x %.3f um; fixed outline %.3f x %.3f um" \
  [expr {100 * $utilization}] $die_width $die_height {*}$bank_outline]
lassign $bank_outline die_width die_height
set die_rows [expr {round($die_height / $row_height)}]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width [expr {$die_width - 2 * $core_margin}]
puts [format "die %.3f x %.3f um (%d rows), core %.3f x %.3f um, planned utilization %.1f%%" \
  $die_width $die_height $die_rows $core_width $core_height \
  [expr {100 * ($sram_area + ($cell_area + $scan_area) * (1 + $place_growth)) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Find the SRAMs and their ways
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {way[^0-9]*([0-9]+)} [$inst getName] -> way]} {
    error "no way number in the name of [$inst getName]"
  }
  dict lappend srams $way $inst
}
foreach way {0 1 2 3} {
  if {[llength [dict get $srams $way]] != 1} {
    error "way $way has [llength [dict get $srams $way]] SRAMs"
  }
}

# Place the SRAMs
# Both pairs stand against the north edge with their pin edges facing a
# channel. The SRAM pins are on its west edge in R0, so ways 0 and 2 are
# mirrored about the y axis.
set sram [$db findMaster $sram_master]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set core_x0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set sram_y [snap_down [expr {$die_height - $core_margin - $sram_height}] $track_m4_pitch]
set way3_x [expr {$core_x0 + [snap_down [expr {$core_x1 - $sram_width - $core_x0}] 0.054]}]
set sram_x [dict create \
  0 $core_x0 \
  1 [expr {$core_x0 + [snap [expr {$sram_width + $channel_width}] 0.054]}] \
  2 [expr {$way3_x - [snap [expr {$sram_width + $channel_width}] 0.054]}] \
  3 $way3_x]
set sram_orient {0 MY 1 R0 2 MY 3 R0}
foreach way {0 1 2 3} {
  set inst [dict get $srams $way]
  place_macro -macro_name [$inst getName] \
    -location [list [dict get $sram_x $way] $sram_y] \
    -orientation [dict get $sram_orient $way]
  $inst setPlacementStatus FIRM
  puts [format "way %d: %s at %.3f %.3f %s" $way [$inst getName] [dict get $sram_x $way] $sram_y [dict get $sram_orient $way]]
}

# Keep room for hold buffers at the SRAM pins
# The strips are soft blockages, so global placement leaves them empty and the
# later repairs can still legalize buffers into them.
set inputs 0
foreach mterm [$sram getMTerms] {
  if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
    incr inputs
  }
}
set buffer_area [master_area [$db findMaster $hold_buffer]]
set strip_width [expr {ceil($inputs * $hold_buffers_per_input * $buffer_area / ($sram_height * $hold_strip_density) / 0.216) * 0.216}]
puts [format "hold buffer strip %.3f um for %d inputs" $strip_width $inputs]
foreach way {0 1 2 3} {
  set x [dict get $sram_x $way]
  if {[dict get $sram_orient $way] eq "MY"} {
    set x0 [expr {$x + $sram_width + $sram_halo}]
  } else {
    set x0 [expr {$x - $sram_halo - $strip_width}]
  }
  set strip [odb::dbBlockage_create $block [dbu $x0] [dbu $sram_y] [dbu [expr {$x0 + $strip_width}]] [dbu [expr {$sram_y + $sram_height}]]]
  $strip setSoft
}

# Keep the logic in the centre column
# The sweep ranges and the lookup key fan out to every way and to the
# large-page array, so the way and sweep compares belong in the centre column
# with them. Each cell placed beside or under an SRAM adds nets to the band
# below the SRAMs, where only M2 and M4 run across. Soft blockages keep global
# placement out of the bands west and east of the centre column and out of
# the channels between the hold buffer strips, and the repairs and the clock
# tree can still legalize cells there.
set core_y1 [expr {$die_height - $core_margin}]
set centre_x0 [expr {[dict get $sram_x 1] + $sram_width + $sram_halo}]
set centre_x1 [expr {[dict get $sram_x 2] - $sram_halo}]
set keepouts [list \
  [list $core_x0 $core_margin $centre_x0 $sram_y] \
  [list $centre_x1 $core_margin $core_x1 $sram_y]]
foreach {west_way east_way} {0 1 2 3} {
  lappend keepouts [list [expr {[dict get $sram_x $west_way] + $sram_width + $sram_halo + $strip_width}] $sram_y \
    [expr {[dict get $sram_x $east_way] - $sram_halo - $strip_width}] $core_y1]
}
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  set keepout [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $keepout setSoft
}
puts [format "logic kept to the centre column from %.3f to %.3f um" $centre_x0 $centre_x1]

# Place the ports
set ordered {}
foreach group $port_groups {
  foreach pattern $group {
    set names [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_full_name $port}]]
    if {$names eq ""} {
      error "no port matches $pattern"
    }
    lappend ordered {*}$names
  }
}
if {[llength $ordered] != [llength [lsort -unique $ordered]]} {
  error "a port is listed in more than one group"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $ordered [$bterm getName]] < 0} {
    error "port [$bterm getName] is in no group"
  }
}
set clock_index [lsearch -exact $ordered clk]
set east_count [expr {[llength $ordered] - 1 - $clock_index}]
set half [expr {$die_width / 2 - $port_margin}]
set pitch [snap_down [expr {min($half / $clock_index, $half / $east_count)}] $track_m5_pitch]
set clock_x [expr {$track_m5_offset + [snap [expr {$die_width / 2 - $track_m5_offset}] $track_m5_pitch]}]
puts [format "%d ports on %s at a pitch of %.3f um, clk at %.3f um" [llength $ordered] $port_layer $pitch $clock_x]
set index 0
foreach name $ordered {
  set x [expr {$clock_x + ($index - $clock_index) * $pitch}]
  place_pin -pin_name $name -layer $port_layer -location [list $x 0.15] -pin_size {0.024 0.3}
  incr index
}

# Cut rows and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

save_stage 1_floorplan
