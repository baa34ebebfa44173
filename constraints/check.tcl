# Constraint coverage check

set level $env(CHECK_LEVEL)
set netlist $env(CHECK_NETLIST)
set sdc $env(CHECK_SDC)
set failures 0

# Read the slow corner and the macros
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*]] {
    sta::redirect_string_begin
    read_liberty $file
    sta::redirect_string_end
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_32x46.lib
foreach file $env(CHECK_LIBS) { read_liberty $file }

read_verilog $netlist
link_design $level

# Write a timing model of the level, when one is asked for
# The model takes the clock alone. Before the clock tree, a driving cell on the clock port
# would count the whole unbuffered clock net into every arc of the model.
if {[info exists env(CHECK_MODEL)]} {
    create_clock -name clk -period 833 [get_ports clk]
    write_timing_model -library_name ${level}_ss -cell_name $level $env(CHECK_MODEL)
    exit 0
}

# Read the constraints, and count every name that matches nothing
sta::redirect_string_begin
set broken [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$broken} {
    puts "check: $sdc stops with: $message"
    incr failures
}
foreach line [split $log \n] {
    if {[regexp {not found|matches nothing|no objects|[Ee]rror} $line]} {
        puts "check: unmatched in $sdc: $line"
        incr failures
    }
}

# Move the scan enable's constant from the port to the scan flops
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which would leave
# every gated register of shift mode untimed. Sign-off times them, so only the flops'
# scan enables keep the constant here.
set held [sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]]
if {$held eq "1"} {
    set gates [get_cells -quiet -filter {ref_name =~ ICG*}]
    if {[llength $gates]} {
        unset_case_analysis [get_ports scan_en]
        set enables [get_pins -quiet -of_objects [get_cells -quiet -filter {ref_name =~ SDF*}] -filter {lib_pin_name == SE}]
        if {[llength $enables]} { set_case_analysis 1 $enables }
        puts "check: scan_en held at 1 on [llength $enables] scan flops, free at [llength $gates] clock gates"
    }
}

# Check the setup, unconstrained endpoints included
# Before the chains are stitched the scan outputs carry a constant, as do the banks' at
# the top, so they are left out until the netlist holds scan flops.
set stitched [llength [get_cells -quiet -filter {ref_name =~ SDF*}]]
sta::redirect_string_begin
check_setup -verbose
set log [sta::redirect_string_end]
set problems {}
set heading ""
set listed 0
foreach line [concat [split $log \n] {{}}] {
    if {[regexp {^\s+(\S+)} $line -> name]} {
        incr listed
        if {!$stitched && [string match *unconstrained* $heading] && [string match {scan_out\[*} $name]} {
            puts "check: $name left out, as scan is not stitched"
            continue
        }
        lappend problems "$heading: $name"
    } else {
        if {$heading ne "" && !$listed} { lappend problems $heading }
        set heading [string trim $line]
        set listed 0
    }
}
foreach problem [lrange $problems 0 19] { puts "check: $problem" }
if {[llength $problems] > 20} { puts "check: and [expr {[llength $problems] - 20}] more" }
if {[llength $problems]} {
    puts "check: check_setup is not clean"
    incr failures
}
# Give every port both a late and an early delay
# check_setup passes a port that has only one of the two, so read them back as written.
set written $env(CHECK_WORK)/written.sdc
write_sdc -no_timestamp $written
set channel [open $written]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set bounds [dict create]
foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]} $line -> kind name]} continue
    set sides [regexp -all -inline -- {-max|-min} $line]
    if {![llength $sides]} { set sides {-max -min} }
    foreach side $sides { dict set bounds $kind,$name,$side 1 }
}
set loose {}
foreach {kind ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
    foreach port $ports {
        set name [get_full_name $port]
        foreach side {-max -min} {
            if {![dict exists $bounds $kind,$name,$side]} { lappend loose "$name ($kind $side)" }
        }
    }
}
if {[llength $loose]} {
    puts "check: [llength $loose] port delays are missing: [lrange $loose 0 9]"
    incr failures
}

report_checks -path_delay max -group_path_count 5 -format end
report_tns
report_wns

if {$failures} {
    puts "check: FAIL, $failures problems in $sdc on $netlist"
    exit 1
}
puts "check: PASS, $sdc on $netlist"
