# Top power grid

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/atc_top/settings.tcl

read_kit $macro_lefs $macro_libs
open_stage 1_floorplan

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails, spine straps and the mesh
# The spine's M5 straps stop at the banks, whose own straps the mesh reaches
# through M6 and M7. The via cut pitches keep the deck's via spacing on M6,
# M7 and M9. The stacks from M5 to M8 keep to a few rows of cuts, because a
# stack as tall as the M8 strap left M6 pads wider than the deck's 640 nm
# (M6.W.2, 1,011 markers in run r09).
set strap_offset [expr {$track_m5_offset + [snap [expr {$strap_pitch / 2}] $track_m5_pitch] - $core_margin}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the banks' straps to the mesh
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE -halo $bank_halo
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

# Strap the queue SRAMs
# Each draws about 7 mW in sign-off's power run, its Liberty power and the
# specification's 1 mW, far more per area than the logic. With only the
# spine's M5 straps, two of each net across it, the drop at the SRAM was
# 4.9% in run r09. Its own dense straps cross every supply bar and join the
# mesh wherever an M8 strap passes over.
define_pdn_grid -name regfiles -macro -cells $regfile_master -voltage_domains CORE -halo $regfile_halo -grid_over_boundary
add_pdn_stripe -grid regfiles -layer M5 -width $regfile_strap_width -spacing $regfile_strap_spacing \
  -pitch $regfile_strap_pitch -offset $regfile_strap_offset
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_power
