# Top first global placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/atc_top/settings.tcl

read_kit $macro_lefs $macro_libs
open_stage 3_scan_swap

# Spread the cells
# These places only order the scan segments, so the run is not timing driven.
set_routing_layers -signal $signal_layers_top -clock $clock_layers
global_placement -density $place_density

save_stage 4_global_place
