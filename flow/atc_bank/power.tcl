# Bank power grid

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/atc_bank/settings.tcl

read_kit $macro_lefs $macro_libs
open_stage 1_floorplan

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps
# The M5 straps end the bank's supply and are its pins. They run over the
# SRAMs, whose M4 supply bars they cross, and stand on M5 tracks, which a
# mirror about x leaves in place.
set strap_offset [expr {$track_m5_offset + [snap [expr {$strap_pitch / 2}] $track_m5_pitch] - $core_margin}]
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Join the SRAM supply bars
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $sram_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_power
