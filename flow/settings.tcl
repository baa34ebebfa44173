# Kit and libraries

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set site asap7sc7p5t
set row_height 0.27
set tap_cell TAPCELL_ASAP7_75t_R

# Setup corner
set corner SS

# Corners of the repairs after the clock tree
set timing_corners {slow SS fast FF}
proc corner_libraries {corner} {
  global lib_dir
  set files {}
  foreach vt {R L SL} {
    set tag [string map {R RVT L LVT SL SLVT} $vt]
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  return $files
}

# Cells kept out of repair
# The x1p and xp sizes crowd the pins, scan flops and clock gates go in by script only.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DLL* DHL*}

# Routing grid
# M1 carries the cell pins and rails, so signals start on M2.
set signal_layers_bank M2-M5
set signal_layers_top M2-M7
set clock_layers M4-M5

# Grid steps
# Rows are 0.27 um and M4 tracks 0.048 um, so a block that is mirrored about
# its middle keeps rails and tracks only if it spans 8q+4 rows. Instances are
# placed on 0.432 um in x (sites, M1, M3 and M5 tracks) and 4.32 um in y (row
# pairs and M4 tracks).
set grid_x 0.432
set grid_y 4.32
set track_m4_pitch 0.048
set track_m5_pitch 0.048
set track_m5_offset 0.012
