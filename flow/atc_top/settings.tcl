# Top settings

set design atc_top
set bank_master atc_bank
set regfile_master fakeregfile_32x46
set macro_lefs [list $::env(BANK_ABSTRACT)/atc_bank.lef $platform/lef/fakeregfile_32x46.lef]
set bank_views {SS slow FF fast TT typical}
set macro_libs [list $::env(BANK_ABSTRACT)/atc_bank_[dict get $bank_views $corner].lib $lib_dir/fakeregfile_32x46.lib]

# Floorplan
# Banks 0 and 1 sit north of the spine in R0, banks 2 and 3 south of it
# mirrored about x, so that every bank's ports face the spine.
set core_margin 0.54
set edge_gap 4.32
# The west and east strips are wider, for the port registers beside their
# pins, and keep the die near 1.5:1 with the spine at 30 um. They stay
# plain channels of under 12 um.
set side_gap 11.664
set bank_gap 10.0
# The spine is 30 um high: at 22 um the first global routes of run r08
# overflowed by 95,600 tracks, and the miss table's entries spread over 100
# to 200 um of its length.
set spine_height 30.0
set bank_orient {0 R0 1 R0 2 MX 3 MX}
set bank_halo 1.08

# Invalidation queue SRAMs
# They stand at the spine's east end, set back from the edge so that the
# band beside the east pins holds the port registers.
set regfile_setback 24.0
set regfile_gap 6.0
set regfile_halo 1.08

# Ports
# West pins lie along the spine on M4. East pins fill the spine band on M4
# first, results nearest its middle, and then run on M6 over the east banks.
# Clock, reset, scan and register pins are on M7 at the middle of the south
# edge, with clk in the middle.
set west_ports {lookup_valid lookup_ready lookup_id* lookup_pasid* lookup_addr*}
set east_ports {result_valid result_hit result_id* result_addr* result_pasid* result_page* result_perm*
  cpl_valid cpl_ready cpl_local cpl_itag_vector* inval_valid inval_ready inval_local inval_itag* inval_s inval_addr* inval_pasid*
  fill_valid fill_ready fill_s fill_perm* fill_addr* fill_pasid* fill_page*}
set south_ports {reg_req reg_ack reg_write reg_addr* reg_wdata* scan_in* scan_en rst_n clk scan_out* reg_rdata*}
set edge_pitch_m4 0.192
set edge_pitch_m6 0.384
set south_pitch 0.256

# Port buffers
set port_buffer BUFx4_ASAP7_75t_R

# Taps
set tap_distance 25

# Power
# The mesh on M8 and M9 joins each bank's M5 straps through via stacks, and
# M6 and M7 carry no straps. Each net has an M8 and an M9 strap every 5.4 um:
# at 10.8 um the drop at the banks' pins was 1.9% of the specification's 2%
# in run r09.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.88
set mesh_width 1.6
set mesh_pitch 5.4
set stack_rows 6
set regfile_strap_width 0.216
set regfile_strap_spacing 0.072
set regfile_strap_pitch 0.576
set regfile_strap_offset 0.192

# Placement
set place_density 0.55

# Scan
# Each chain runs through the banks in this order and then through the top's
# own segment. Segments end on the register port's input flops, which belong
# at the south pins, and never on the reset synchronizer.
set scan_chains 8
set scan_enable scan_en
set scan_banks {u_bank2 u_bank0 u_bank1 u_bank3}
set lockup_latch DLLx1_ASAP7_75t_R
set scan_buffer BUFx4_ASAP7_75t_R
set scan_fanout 24
set scan_column 2.16
set synchronizers {u_reset.*}
set scan_tail_ports {reg_req reg_write reg_addr* reg_wdata*}

# Timing views of each corner
set corner_macro_libs {}
dict for {name view_corner} $timing_corners {
  dict set corner_macro_libs $name [list \
    $::env(BANK_ABSTRACT)/atc_bank_[dict get $bank_views $view_corner].lib $lib_dir/fakeregfile_32x46.lib]
}

# Clock H-tree
# Every stage of the tree is one master, so that the four taps see the same
# cells. The register roots hang off the branch points and load both arms
# alike. From the tree on, the clock layers of the top are the tree's, so
# the upper nets of the register trees run on M6 and M7 as well.
set clock_port clk
set bank_clock_pin clk
set htree_buffer BUFx24_ASAP7_75t_L
set register_root_buffer BUFx12f_ASAP7_75t_L
set htree_layers M6-M7
set htree_rule htree_double

# Register trees
# The delay buffers carry the top's registers from the branch points to the
# banks' own latency.
set regfile_clock_pins {wclk rclk}
set regfile_clock_buffer BUFx6f_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_R

# Fine step ahead of a gate
# The gates' delay buffers clock on every edge, and with the root buffer as
# the fine step the 126 of them drew 1.0 mW of the top's logic.
set gate_fine_buffer BUFx2_ASAP7_75t_R
set clock_wire_layer M5
set clock_max_skew 40

# Hold margin
# It covers the step from estimated to extracted wires.
set hold_margin 15

# Margins of the ECO
# The ECO repairs on extracted wires, and sign-off's own extraction differs.
# It read setup up to 11 ps worse than the router's (cpl_ready in run r20),
# so no hold buffer goes on a path with less than 30 ps of setup. It read
# hold 6 ps worse on the fill guard's one-gate paths between two gate trees
# (poison_level_q to level_q). At 21 ps the ECO added 2,750 hold buffers to
# the top of release 2.1, 8.84% of its cell area with the banks' later
# clock, and 18 ps keeps sign-off's hold over 10 ps with 1,848.
set eco_hold_margin 18
set eco_setup_margin 30

# Slew margin after routing, in percent of the limits
# Routed wires run longer than their global-route estimate, so repair leaves room.
set slew_margin 20

# Router options of the repairs
# They come from a hook, which the floorplan stage sources; the router keeps
# them in the database.
proc apply_repair_hook {} {
  if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
    source $::env(REPAIR_HOOK)
  }
}

# Fill
# The filler of every threshold voltage is listed, because a gap takes the
# implant of the cells beside it.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
