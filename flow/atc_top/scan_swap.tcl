# Top scan flops

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/stage.tcl
source $flow_dir/scan.tcl
source $flow_dir/atc_top/settings.tcl

read_kit $macro_lefs $macro_libs
open_stage 2_power

set enable_net [port_net $scan_enable]
swap_scan_flops $enable_net
connect_test_enables $enable_net

global_connect
save_stage 3_scan_swap
