# Bank settings

set design atc_bank
set sram_master fakeram_256x128
set macro_lefs [list $platform/lef/fakeram_256x128.lef]
set macro_libs [list $lib_dir/fakeram_256x128.lib]

# Floorplan
# The core is sized so that SRAMs and cells, with scan and the placement's
# repairs, fill 53% of it.
set utilization 0.53
set aspect 1.6
set place_growth 0.03
set core_margin 0.54
set bank_outline {158.544 100.440}
set channel_width 22.0
set sram_halo 1.08

# Hold buffers at the SRAM inputs
# A strip along each pin edge is kept free of placed logic and filled later
# by about five buffers an input at half density.
set hold_buffers_per_input 5
set hold_buffer BUFx2_ASAP7_75t_R
set hold_strip_density 0.5

# Ports, west to east along the south edge
# Requests arrive from the spine's west end and results and sweeps leave
# towards its east end. The clock stands at the middle of the edge, where
# the tree's tap drops onto it.
set port_groups {
  {req_valid req_fill req_vpn* req_pasid* fill_size* fill_ppn* fill_perm*}
  {scan_in* scan_en rst_n}
  {clk}
  {scan_out*}
  {rsp_valid rsp_hit rsp_ppn* rsp_perm*}
  {sweep_load sweep_index* sweep_base* sweep_size* sweep_pasid* sweep_start sweep_done clear_all}
}
set port_layer M5
set port_margin 2.0

# Taps
set tap_distance 25

# Power
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.88

# Scan
set scan_chains 8
set scan_enable scan_en
set lockup_latch DLLx1_ASAP7_75t_R
set scan_buffer BUFx4_ASAP7_75t_R
set scan_fanout 24

# Placement
set place_density 0.62

# Clock tree
# Clock wires are estimated on M5, where the trunks run, and not at the
# kit's default of 51 ohm/um, which is nearly three times M5's.
set sram_clock_pin clk
set sram_clock_buffer BUFx12f_ASAP7_75t_R
set sram_enable_buffer BUFx4f_ASAP7_75t_R
set head_delay_buffer BUFx2_ASAP7_75t_R
set clock_wire_layer M5
set clock_max_skew 30
set port_buffer BUFx2_ASAP7_75t_R

# Hold margin
# It covers the step from estimated to extracted wires and the few ps that
# hold inside a block loses in flat timing at the top.
set hold_margin 15

# Margins of the ECO
# The ECO repairs on extracted wires. Its hold margin covers the step to
# sign-off's own extraction, which read 3 ps more than the router's (run r14),
# and the 4 to 6 ps that hold inside a block loses in flat timing.
set eco_hold_margin 12
set eco_setup_margin 20

# Slew margin after routing, in percent of the limits
# Routed wires run longer than their global-route estimate, so repair leaves room.
set slew_margin 20

# Fill
# The filler of every threshold voltage is listed, because a gap takes the
# implant of the cells beside it.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
