# Synthesis of one level

# Take the level, folders, sources and black boxes from the command line
lassign $argv level out_dir threads sdc
set words [lrange $argv 4 end]
set split [lsearch -exact $words --]
if {$split < 0} {
    set sources $words
    set boxes {}
} else {
    set sources [lrange $words 0 [expr {$split - 1}]]
    set boxes [lrange $words [expr {$split + 1}] end]
}
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner, LVT and RVT logic with RVT flops, macros last
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_32x46.lib

# Take the layer resistance and capacitance of the placed design
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef [list $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef]
read_lef [list $lef_dir/fakeram_256x128.lef $lef_dir/fakeregfile_32x46.lef]
flow_source $env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Bar cells that scan, layout or the clock tree can't take
# The kit's fractional drives stay barred as in the stock platform. DFFHQx4, the
# falling-edge and set/reset flops have no scan twin. Scan flops, clock gates and
# latches come only from the RTL's wrappers and the scan step.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7*
    SDF*_ASAP7* ICG*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*
}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Put the reset pin's gate last before each register that the pin clears
# The top clears its output registers straight from rst_n, which arrives 500 ps into
# the cycle, so that gate must not sit behind the enable and read-data logic.
set_reset_inputs rst_n
set_reset_gates

# Read the RTL, with partitions left as black boxes
set read_options [list -top $level]
foreach box $boxes { lappend read_options -blackbox $box }
read_rtl {*}$read_options $sources
link_design

# Keep instantiated clock gates, even those that are always on
set gates [get_cells -quiet -filter {ref_name =~ ICG*}]
if {[llength $gates]} { set_dont_touch $gates }
puts "synth: [llength $gates] clock gates kept"

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/$level.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 40 -group_path_count 40 -format end > $out_dir/endpoints.txt
report_checks -path_count 10 > $out_dir/paths.txt

# Count cells by kind and threshold voltage
set counts [dict create cells 0 flops 0 latches 0 gates 0 macros 0 boxes 0 R 0 L 0 SL 0]
set area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    dict incr counts cells
    if {[get_property $cell is_macro]} {
        dict incr counts [expr {$name in $boxes ? "boxes" : "macros"}]
        continue
    }
    set area [expr {$area + [get_property $cell area]}]
    if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
    if {[regexp {^(DHL|DLL)} $name]} { dict incr counts latches }
    if {[regexp {^ICG} $name]} { dict incr counts gates }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} { dict incr counts $vt }
}
set logic [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set report [open $out_dir/counts.txt w]
puts $report "level        $level"
foreach key {cells flops latches gates macros boxes} { puts $report [format "%-12s %d" $key [dict get $counts $key]] }
puts $report [format "%-12s %.1f" cell_area_um2 $area]
foreach {key vt} {rvt R lvt L slvt SL} {
    puts $report [format "%-12s %d %.1f%%" $key [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($logic, 1)}]]
}
puts $report [format "%-12s %s" worst_slack_ps [worst_slack -max]]
puts $report [format "%-12s %s" total_negative_ps [total_negative_slack -max]]
close $report
puts "synth: $level written to $out_dir"
