# Flat timing across both levels

set repo [file normalize [file join [file dirname [info script]] ..]]
set started [clock milliseconds]

proc env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc say {text} { puts "flat: $text"; flush stdout }

# Run a step and print how long it took.
proc step {text body} {
    say "$text ..."
    set t0 [clock milliseconds]
    set code [catch {uplevel 1 $body} result options]
    say [format "%s: %.1f s" $text [expr {([clock milliseconds] - $t0) / 1000.0}]]
    return -options $options $result
}

# Figures of the session, written to FLAT_DIR/MODE.CORNER.figures as "key value" lines.
set figures [dict create]
proc figure {key value} { dict set ::figures $key $value }

proc write_figures {} {
    global figures figures_file
    set out [open $figures_file.new w]
    dict for {key value} $figures {
        puts $out "$key [string map {\n " "} $value]"
    }
    close $out
    file rename -force $figures_file.new $figures_file
}

# Stop the session: a FAIL line, the figures so far with status FAIL, exit 1.
proc stop {message} {
    puts "flat: FAIL, $message"
    puts "flat timing: FAIL"
    figure status FAIL
    figure reason $message
    catch write_figures
    exit 1
}

# Run a command, capture what it reports, print it again and return {result text}.
proc captured {body} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $body} result]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} { error $result }
    return [list $result $text]
}

proc ps {seconds} { expr {$seconds * 1e12} }
proc fmt {value} { format %.2f $value }

# Summary step

if {[env FLAT_STEP] eq "summary"} {
    set dir [env FLAT_DIR build/flat]
    set sessions [env FLAT_SESSIONS "func.SS shift.SS func.FF shift.FF"]
    set columns {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps tap_u_bank0_ps tap_u_bank1_ps tap_u_bank2_ps tap_u_bank3_ps
        tap_spread_ps insertion_ps skew_ps}
    set heads {mode corner status "setup WNS" "setup TNS" "hold WNS" "hold TNS" "tap 0" "tap 1" "tap 2" "tap 3" spread insertion skew}
    set rows [list $heads]
    set bad {}
    foreach session $sessions {
        lassign [split $session .] mode corner
        set file [file join $dir $session.figures]
        if {![file exists $file]} {
            lappend rows [list $mode $corner MISSING]
            lappend bad "$session: no figures file $file"
            continue
        }
        set found [dict create]
        set in [open $file]
        foreach line [split [read $in] \n] {
            if {[regexp {^(\S+) ?(.*)$} $line -> key value]} { dict set found $key $value }
        }
        close $in
        set status [expr {[dict exists $found status] ? [dict get $found status] : "UNKNOWN"}]
        if {$status ne "PASS"} {
            set why [expr {[dict exists $found reason] ? [dict get $found reason] : "failed items: [expr {[dict exists $found failed] ? [dict get $found failed] : {?}}]"}]
            lappend bad "$session: $status ($why)"
        }
        set row [list $mode $corner $status]
        foreach column $columns { lappend row [if {[dict exists $found $column]} { dict get $found $column } else { list - }] }
        lappend rows $row
    }
    set widths {}
    foreach column [lindex $rows 0] { lappend widths 0 }
    foreach row $rows {
        set i 0
        foreach cell $row { lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]; incr i }
    }
    set text "Flat timing of atc_top across both levels (times in ps; clock judged at SS)\n"
    foreach row $rows {
        set line ""
        set i 0
        foreach cell $row { append line [format "%-*s  " [lindex $widths $i] $cell]; incr i }
        append text [string trimright $line] \n
    }
    foreach line $bad { append text "failed: $line\n" }
    append text "flat timing summary: [expr {[llength $bad] ? "FAIL" : "PASS"}]\n"
    file mkdir $dir
    set out [open [file join $dir summary.txt] w]
    puts -nonewline $out $text
    close $out
    puts -nonewline $text
    exit [expr {[llength $bad] ? 1 : 0}]
}

# Session settings

set mode [env FLAT_MODE]
set corner [env FLAT_CORNER]
set out_dir [env FLAT_DIR [file join $repo build flat]]
file mkdir $out_dir
set figures_file [file join $out_dir $mode.$corner.figures]
file delete -force $figures_file
figure mode $mode
figure corner $corner

if {$mode ni {func shift}} { stop "FLAT_MODE must be func or shift, not '$mode'" }
if {$corner ni {SS FF}} { stop "FLAT_CORNER must be SS or FF, not '$corner'" }
if {![info exists ::env(FLOW_HOME)]} { stop "FLOW_HOME is not set, so the kit's libraries can't be found" }

set top_netlist [env FLAT_TOP_NETLIST [file join $repo build atc_top final atc_top.v]]
set top_spef [env FLAT_TOP_SPEF [file join $repo build atc_top final atc_top.spef]]
set bank_netlist [env FLAT_BANK_NETLIST [file join $repo build atc_bank final atc_bank.v]]
set bank_spef [env FLAT_BANK_SPEF [file join $repo build atc_bank final atc_bank.spef]]
set sdc [file join $repo constraints atc_top.$mode.sdc]
set threads [env FLAT_THREADS 2]
set max_unannotated [env FLAT_MAX_UNANNOTATED 0]
set max_spef_misses [env FLAT_MAX_SPEF_MISSES 0]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

# Limits of the specification
set limit_tap_spread 10.0
set limit_insertion 595.0
set limit_skew 100.0
set clock_corner SS

# flow/settings.tcl sets its own 'corner' (the setup corner of the flow), so the session's corner is put back after it.
set session_corner $corner
source [file join $repo flow settings.tcl]
set corner $session_corner
set libraries [concat [corner_libraries $corner] [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_32x46.lib]]
if {![string match *_${corner}_* [file tail [lindex $libraries 0]]]} { stop "the libraries of corner $corner are not [lindex $libraries 0]" }

foreach file [concat $libraries [list $top_netlist $top_spef $bank_netlist $bank_spef $sdc]] {
    if {![file isfile $file]} { stop "input $file is missing" }
    if {[file size $file] == 0} { stop "input $file is empty" }
}

say "mode $mode, corner $corner, $threads threads, output in $out_dir"
sta::set_thread_count $threads

# Libraries and netlists

# 1212: the kit's SIMPLE libraries carry timing groups on output ports, harmless and many.
suppress_msg 1212
step "reading [llength $libraries] libraries of corner $corner ([file tail [lindex $libraries 0]], ...) and the two SRAM views" {
    foreach file $libraries {
        if {![read_liberty $file]} { stop "read_liberty $file failed" }
    }
}

foreach netlist [list $bank_netlist $top_netlist] {
    step "reading $netlist" {
        if {[catch {read_verilog $netlist} message]} { stop "read_verilog $netlist: $message" }
    }
}

# Only the physical cells that have no timing view may become black boxes.
set physical_only {FILLER* TAPCELL* DECAP* FILLCELL* TIE*_filler}
step "linking atc_top hierarchically" {
    if {[catch {captured {link_design atc_top}} result]} { stop "link_design atc_top failed: $result" }
    lassign $result linked text
    if {!$linked} { stop "link_design atc_top failed" }
    set black {}
    foreach {-> master} [regexp -all -inline {module (\S+) not found} $text] {
        set allowed 0
        foreach pattern $physical_only { if {[string match $pattern $master]} { set allowed 1 } }
        if {!$allowed && $master ni $black} { lappend black $master }
    }
    if {[llength $black]} { stop "link made black boxes of [join $black {, }]: a netlist or library is missing" }
    foreach bank $banks {
        set cell [get_cells -quiet $bank]
        if {![llength $cell]} { stop "no instance $bank in atc_top" }
        if {![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "atc_bank"} {
            stop "$bank is not a hierarchical instance of atc_bank (is [get_property $cell ref_name]): the bank netlist did not link"
        }
    }
    set leaf_count [llength [get_cells -hierarchical -filter "is_hierarchical==0"]]
    say "linked: $leaf_count leaf instances (physical-only cells included), banks [join $banks {, }] are hierarchy of atc_bank"
    figure leaf_instances $leaf_count
}

# Parasitics

# {unannotated partially} driver counts, and the list into FILE if given.
proc annotation {{file ""}} {
    sta::redirect_string_begin
    if {$file ne ""} { report_parasitic_annotation -report_unannotated } else { report_parasitic_annotation }
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> none]} { stop "can't read report_parasitic_annotation: $text" }
    if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} { set partial 0 }
    if {$file ne ""} {
        set out [open $file w]
        puts -nonewline $out $text
        close $out
    }
    return [list $none $partial $text]
}

set spef_misses 0
set spef_miss_lines {}
lassign [annotation] before
say "drivers without parasitics before any SPEF: $before"
set reads [list [list $top_spef {}]]
foreach bank $banks { lappend reads [list $bank_spef $bank] }
foreach item $reads {
    lassign $item file path
    set args [expr {$path eq "" ? {} : [list -path $path]}]
    step "reading $file[expr {$path eq "" ? " for atc_top" : " for $path"}]" {
        if {[catch {captured {read_spef {*}$args $file}} result]} { stop "read_spef $args $file failed: $result" }
        lassign $result ok text
        if {!$ok} { stop "read_spef $args $file failed" }
        if {[regexp {Error} $text]} { stop "read_spef $args $file reported errors" }
        foreach line [split $text \n] {
            if {[regexp {not found} $line]} {
                incr spef_misses
                if {[llength $spef_miss_lines] < 5} { lappend spef_miss_lines $line }
            }
        }
        lassign [annotation] after partial
        if {$after >= $before} { stop "$file annotated no net[expr {$path eq "" ? "" : " of $path"}] ($after drivers without parasitics before and after)" }
        say "[expr {$before - $after}] drivers annotated, $after left without parasitics, $partial partially"
        set before $after
    }
}

# Drivers left without parasitics; those that drive nothing (unused SRAM and adder outputs, unconnected ports) and
# tie cells (constant nets, no timing) do no harm. Loads are counted on the driver's net at its own level, where a
# hierarchical pin counts as a load. Returns nothing, tie or load.
proc unannotated_kind {name} {
    if {[llength [set pin [get_pins -quiet $name]]]} {
        if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} { return tie }
        set net [$pin net]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        return load
    }
    if {$net eq "" || $net eq "NULL" || ![llength $net]} { return nothing }
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    expr {$loads > 0 ? "load" : "nothing"}
}
set unannotated_file [file join $out_dir $mode.$corner.unannotated.txt]
lassign [annotation $unannotated_file] none partial text
set harmful {}
set kinds {nothing 0 tie 0 load 0}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set kind [unannotated_kind $name]
    dict incr kinds $kind
    if {$kind eq "load"} { lappend harmful $name }
}
set annotation_ok [expr {[llength $harmful] <= $max_unannotated && $partial == 0 && $spef_misses <= $max_spef_misses}]
figure unannotated_drivers $none
figure unannotated_with_loads [llength $harmful]
figure partially_annotated $partial
figure spef_not_found $spef_misses
say "left without parasitics: $none drivers, [dict get $kinds nothing] of them drive nothing, [dict get $kinds tie] are tie cells, [llength $harmful] drive loads (at most $max_unannotated allowed); $partial partially annotated (0 allowed); list in $unannotated_file"
if {[llength $harmful]} { say "unannotated drivers with loads, first ones: [join [lrange $harmful 0 9] {, }]" }
if {$spef_misses} {
    say "$spef_misses SPEF objects not found in the netlist (at most $max_spef_misses allowed), first ones:"
    foreach line $spef_miss_lines { say "  $line" }
}

# Constraints

# The SDC's port delays refer to the mean clock arrival at the port registers (/opt/signoff/sdc.tcl). That helper takes
# the tree as built and propagates the clocks only when ::clock_tree_built is set; without it the delays would be ideal.
set ::clock_tree_built 1

# Refer the ports to the top's own registers
# The SDC sets its port budgets against the register nearest the mean clock
# arrival of its level (at_mean_arrival). Flat, the banks' registers would
# join that mean, which moved the ports' reference from about 370 to 403 ps
# at SS. Once the SDC has sourced that helper, its proc is replaced by one
# that leaves out the registers inside the banks and the SRAMs, as the top's
# own session does, where both are macros.
proc top_mean_arrival {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} { return [list -clock $name] }
    set own [dict filter $pins script {pin corners} {
        expr {![string match u_bank*/* [sta::get_full_name $pin]] && ![get_property [$pin instance] is_memory]}
    }]
    if {![dict size $own]} { stop "no register of the top's own is clocked by $name" }
    set sums {}
    dict for {pin corners} $own { dict for {corner time} $corners { dict lappend sums $corner $time } }
    set means [dict map {corner values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
    set ranked {}
    dict for {pin corners} $own {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} continue
        set off 0
        dict for {corner time} [dict get $rising $name] { set off [expr {max($off, abs($time - [dict get $means $corner]))}] }
        lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} { stop "no register of the top's own sees a rising $name" }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    set ::clock_arrival::chosen($name,$label) $pin
    return [list -clock $name -reference_pin $pin]
}
trace add execution source leave {apply {{command code result operation} {
    if {[file tail [lindex $command 1]] eq "sdc.tcl" && [info commands ::at_mean_arrival] ne ""} {
        proc ::at_mean_arrival {clock} { top_mean_arrival $clock }
    }
}}}

step "reading $sdc" {
    if {[catch {captured [list read_sdc $sdc]} result]} { stop "read_sdc $sdc: $result" }
    lassign $result ok text
    foreach line [split $text \n] {
        if {[regexp {not found|does nothing|matches nothing} $line]} { stop "constraint matches nothing: $line" }
    }
}
set_propagated_clock [all_clocks]

# Hold the scan flops in shift, and not the clock gates
# With the test enable of an ICG held at 1, the timer passes no rising edge
# through it, and the flops behind the gate would go untimed in shift. The
# enable of every scan flop is held at 1 instead, and the gates' test
# enables stay free, so that their clocks propagate.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
    if {![llength $enables]} { stop "no scan flop's SE pin found for the shift mode" }
    set_case_analysis 1 $enables
    say "shift: scan_en free, [llength $enables] scan flop enables held at 1"
}
if {[array exists ::clock_arrival::chosen]} {
    foreach key [array names ::clock_arrival::chosen] {
        lassign [split $key ,] clock pin
        say "port delays of $clock refer to $pin"
        figure port_reference_pin $pin
    }
} else {
    say "port delays refer to the ideal clock edge (no reference pin was chosen)"
}

# Slacks and paths

proc last_number {body} {
    lassign [captured $body] -> text
    if {![regexp {(-?[0-9.]+(?:e-?[0-9]+)?)\s*$} [string trim $text] -> value]} { error "no figure in '$text'" }
    return $value
}

step "updating timing" { sta::worst_slack_cmd max }
set failed_items {}
proc judge {item ok text} {
    puts "flat check $item: [expr {$ok ? "PASS" : "FAIL"}], $text"
    flush stdout
    if {!$ok} { lappend ::failed_items $item }
}

step "reporting slacks and paths" {
    set setup_wns [last_number {report_worst_slack -max -digits 3}]
    set setup_tns [last_number {report_tns -max -digits 3}]
    set hold_wns [last_number {report_worst_slack -min -digits 3}]
    set hold_tns [last_number {report_tns -min -digits 3}]
    figure setup_wns_ps $setup_wns
    figure setup_tns_ps $setup_tns
    figure hold_wns_ps $hold_wns
    figure hold_tns_ps $hold_tns
    foreach {kind delay} {setup max hold min} {
        set file [file join $out_dir $mode.$corner.$kind.rpt]
        report_checks -path_delay $delay -group_path_count 10 -sort_by_slack -format full_clock_expanded \
            -fields {slew cap input_pin fanout} -digits 3 > $file
        say "worst $kind paths (all in $file):"
        report_checks -path_delay $delay -group_path_count 5 -sort_by_slack -format end -digits 3
    }
}

# Clock across both levels

# {early late} arrival in ps of clock's rising source edge at pin, relative to that edge, over both edges at the pin.
proc rise_arrival {pin clock} {
    set clock_object [sta::find_clock $clock]
    set edge_time [$clock_object time rise]
    set early ""
    set late ""
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} continue
                    if {$name ne $clock || $mark ne "^"} continue
                    set time [ps [expr {[$path arrival] - $edge_time}]]
                    if {$side eq "min"} {
                        set early [expr {$early eq "" ? $time : min($early, $time)}]
                    } else {
                        set late [expr {$late eq "" ? $time : max($late, $time)}]
                    }
                }
                $paths finish
            }
        }
    }
    return [list $early $late]
}

# Register clock pins, both levels, SRAMs included; clock gates and dividers (a clock leaves them) are no sinks of the tree.
proc register_clock_pins {} {
    set sinks {}
    set gates 0
    foreach pin [all_registers -clock_pins] {
        set cell [$pin instance]
        set gate 0
        foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} { set gate 1; break }
        }
        if {$gate} { incr gates; continue }
        lappend sinks $pin
    }
    return [list $sinks $gates]
}

# Clock pins of the SRAMs: input pins of memory cells that the clock reaches.
proc sram_clock_pins {registers} {
    set known [dict create]
    foreach pin $registers { dict set known [get_full_name $pin] 1 }
    set pins {}
    foreach cell [get_cells -hierarchical -filter "is_memory==1"] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $pin] && ![dict exists $known [get_full_name $pin]]} { lappend pins $pin }
        }
    }
    return $pins
}

step "measuring the clock across both levels" {
    set clock [get_name [lindex [get_clocks *] 0]]
    if {[llength [get_clocks *]] != 1} { say "note: [llength [get_clocks *]] clocks; the clock figures are of $clock" }

    # Taps: the bank's clk port, measured at the cell inputs inside the bank that the port drives.
    set taps {}
    foreach bank $banks {
        if {![llength [get_pins -quiet $bank/clk]]} { stop "no pin $bank/clk" }
        set loads {}
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $bank/clk]] {
            if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} { lappend loads $pin }
        }
        if {![llength $loads]} { stop "$bank/clk drives no cell inside the bank" }
        set tap ""
        foreach pin $loads {
            lassign [rise_arrival $pin $clock] early late
            if {$late ne "" && ($tap eq "" || $late > $tap)} { set tap $late; set tap_pin [get_full_name $pin] }
        }
        if {$tap eq ""} { stop "the clock $clock does not reach $bank/clk" }
        dict set taps $bank $tap
        figure tap_${bank}_ps [fmt $tap]
        say "tap $bank/clk: [fmt $tap] ps (at $tap_pin)"
    }
    set tap_values [dict values $taps]
    set spread [expr {[tcl::mathfunc::max {*}$tap_values] - [tcl::mathfunc::min {*}$tap_values]}]
    figure tap_spread_ps [fmt $spread]

    lassign [register_clock_pins] registers gates
    set srams [sram_clock_pins $registers]
    set memories [dict create]
    foreach cell [get_cells -hierarchical -filter "is_memory==1"] { dict set memories [get_full_name $cell] 1 }
    say "[llength $registers] register clock pins (SRAMs among them: their clock pins count for insertion, not skew), [llength $srams] further SRAM clock pins, [dict size $memories] SRAMs, $gates clock gates left out"
    set insertion ""
    set latest ""
    set earliest ""
    set earliest_early ""
    set levels {top 0 bank 0}
    set bank_midpoints {}
    set unreached {}
    foreach pin [concat $registers $srams] {
        lassign [rise_arrival $pin $clock] early late
        if {$late eq ""} { lappend unreached [get_full_name $pin]; continue }
        set name [get_full_name $pin]
        if {$insertion eq "" || $late > $insertion} { set insertion $late; set insertion_pin $name }
        if {$pin in $srams || [dict exists $memories [get_full_name [$pin instance]]]} continue
        dict incr levels [expr {[string match u_bank*/* $name] ? "bank" : "top"}]
        if {[regexp {^(u_bank[0-9]+)/} $name -> bank] && $early ne ""} { dict lappend bank_midpoints $bank [expr {($early + $late) / 2}] }
        if {$latest eq "" || $late > $latest} { set latest $late; set latest_pin $name }
        if {$earliest eq "" || $late < $earliest} { set earliest $late; set earliest_pin $name }
        if {$early ne "" && ($earliest_early eq "" || $early < $earliest_early)} { set earliest_early $early }
    }
    if {$insertion eq "" || $latest eq ""} { stop "the clock $clock reaches no register" }
    figure unreached_clock_pins [llength $unreached]
    if {[llength $unreached]} {
        say "[llength $unreached] register clock pins without a rising $clock arrival, left out, first ones: [join [lrange $unreached 0 4] {, }]"
    }
    if {[dict get $levels top] == 0 || [dict get $levels bank] == 0} { stop "clocked registers on one level only: $levels" }
    set skew [expr {$latest - $earliest}]
    figure insertion_ps [fmt $insertion]
    figure insertion_pin $insertion_pin
    figure skew_ps [fmt $skew]
    figure skew_latest_pin $latest_pin
    figure skew_earliest_pin $earliest_pin
    figure skew_with_ocv_ps [fmt [expr {$latest - $earliest_early}]]
    figure clocked_registers_top [dict get $levels top]
    figure clocked_registers_banks [dict get $levels bank]
    say "taps [join [lmap v $tap_values {fmt $v}] {, }] ps, spread [fmt $spread] ps"
    say "insertion [fmt $insertion] ps at $insertion_pin"
    say "skew [fmt $skew] ps over [dict get $levels top] top and [dict get $levels bank] bank register clock pins (late arrivals),\
        latest $latest_pin [fmt $latest], earliest $earliest_pin [fmt $earliest];\
        with derates (latest late - earliest early) [fmt [expr {$latest - $earliest_early}]] ps"
}

# Partition budgets

# {worst value, pin} of a pin property over pins, the largest or the smallest; empty where no pin is timed.
proc pin_extreme {pins body largest} {
    set best ""
    set best_pin ""
    foreach pin $pins {
        set value [uplevel 1 [list apply [list pin $body] $pin]]
        if {$value eq ""} continue
        if {$best eq "" || ($largest ? $value > $best : $value < $best)} { set best $value; set best_pin [get_full_name $pin] }
    }
    list $best $best_pin
}

# A timed pin property in ps, or empty where the pin is not timed.
proc timed {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || abs($value) > 1e20} { return "" }
    return $value
}

# Latest arrival, earliest arrival, latest required (setup) and earliest required (hold) at a pin, over rise and fall.
proc latest_arrival {pin} {
    set values [lmap edge {rise fall} { timed $pin arrival_max_$edge }]
    set values [lsearch -all -inline -not -exact $values ""]
    expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}
}
proc earliest_arrival {pin} {
    set values [lmap edge {rise fall} { timed $pin arrival_min_$edge }]
    set values [lsearch -all -inline -not -exact $values ""]
    expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}
}
proc setup_required {pin} {
    set values {}
    foreach edge {rise fall} {
        set slack [timed $pin slack_max_$edge]
        set arrival [timed $pin arrival_max_$edge]
        if {$slack ne "" && $arrival ne ""} { lappend values [expr {$arrival + $slack}] }
    }
    expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}
}
proc hold_required {pin} {
    set values {}
    foreach edge {rise fall} {
        set slack [timed $pin slack_min_$edge]
        set arrival [timed $pin arrival_min_$edge]
        if {$slack ne "" && $arrival ne ""} { lappend values [expr {$arrival - $slack}] }
    }
    expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}
}

# The bank's cells on a port's net: the input pins that an input port drives, or the output pin that drives an output port.
proc bank_cell_pins {bank port direction} {
    set net [get_nets -quiet $bank/$port]
    if {![llength $net]} { stop "no net $bank/$port" }
    set wanted [expr {$direction eq "input" ? "input" : "output"}]
    set pins {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $wanted} { lappend pins $pin }
    }
    if {![llength $pins]} { stop "$bank/$port has no $wanted pin of a cell inside the bank" }
    return $pins
}

# Each port group is measured at the bank's own cells on its nets, against the
# mean clock arrival at that bank's registers. The top's share of an input is
# the arrival there, and the bank's share what the boundary cycle leaves after
# that arrival and the slack. Outputs are the other way round. Setup is judged
# at SS and hold at FF. The top's functional constraints take out the setup of
# the scan crossings between banks, so a group whose pins are all untimed for
# setup is judged only if it is not a scan group.
set budget_lines {}
set budget_failures {}
proc budget_line {group quantity value pin bound relation} {
    global corner
    if {$value eq ""} {
        set text [format "%-10s %-24s untimed" $group $quantity]
        set ok [expr {$group in {scan_in scan_out}}]
    } else {
        set ok [expr {$relation eq "<=" ? $value <= $bound : $value >= $bound}]
        set text [format "%-10s %-24s %8.1f ps %s %6.1f  %s  (%s)" $group $quantity $value $relation $bound [expr {$ok ? "PASS" : "FAIL"}] $pin]
    }
    lappend ::budget_lines $text
    say "budget $text"
    if {!$ok} { lappend ::budget_failures "$group $quantity" }
    figure budget_${group}_[string map {" " _} $quantity]_ps [expr {$value eq "" ? "untimed" : [fmt $value]}]
}

if {$mode eq "func"} {
    step "measuring the partition budgets" {
        source [file join $repo constraints atc_bank.budgets.tcl]
        set port_lines {}
        set reference {}
        foreach bank $banks {
            if {![dict exists $bank_midpoints $bank]} { stop "no register of $bank has a clock arrival" }
            set values [dict get $bank_midpoints $bank]
            dict set reference $bank [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            say "$bank: mean clock arrival [fmt [dict get $reference $bank]] ps over [llength $values] registers"
        }
        dict for {group budget} $bank_budgets {
            lassign $budget direction patterns earliest latest
            set samples {}
            foreach bank $banks {
                set mean [dict get $reference $bank]
                foreach port [get_pins -quiet [lmap pattern $patterns { string cat $bank/ $pattern }]] {
                    foreach pin [bank_cell_pins $bank [string range [get_full_name $port] [string length $bank/] end] $direction] { lappend samples $pin $mean }
                }
            }
            if {![llength $samples]} { stop "budget group $group matches no bank pin" }
            set pins [dict keys $samples]

            # List each port's shares over the banks
            set ports {}
            foreach {pin mean} $samples {
                regexp {^u_bank[0-9]+/} [get_full_name $pin] prefix
                set net [get_full_name [get_nets -of_objects $pin]]
                dict lappend ports [regsub {^u_bank[0-9]+/} $net ""] $pin
            }
            foreach {port port_pins} $ports {
                if {$corner eq "SS"} {
                    set late [lindex [pin_extreme $port_pins { set a [latest_arrival $pin]; expr {$a eq "" ? "" : $a - [dict get $::samples $pin]} } 1] 0]
                    set rest [lindex [pin_extreme $port_pins { set r [setup_required $pin]; expr {$r eq "" ? "" : [dict get $::samples $pin] + $::boundary_cycle - $r} } 1] 0]
                } else {
                    set late [lindex [pin_extreme $port_pins { set a [earliest_arrival $pin]; expr {$a eq "" ? "" : $a - [dict get $::samples $pin]} } 0] 0]
                    set rest [lindex [pin_extreme $port_pins { set r [hold_required $pin]; expr {$r eq "" ? "" : $r - [dict get $::samples $pin]} } 1] 0]
                }
                lappend port_lines [format "%-10s %-18s %-6s %10s %10s" $group $port $direction \
                    [expr {$late eq "" ? "untimed" : [fmt $late]}] [expr {$rest eq "" ? "untimed" : [fmt $rest]}]]
            }
            if {$corner eq "SS"} {
                lassign [pin_extreme $pins { set a [latest_arrival $pin]; expr {$a eq "" ? "" : $a - [dict get $::samples $pin]} } 1] late late_pin
                lassign [pin_extreme $pins { set r [setup_required $pin]; expr {$r eq "" ? "" : [dict get $::samples $pin] + $::boundary_cycle - $r} } 1] rest rest_pin
                set worst [lindex [pin_extreme $pins { timed $pin slack_max } 0] 0]
                lappend budget_lines [format "%-10s %-24s %8s ps" $group "worst slack, setup" [expr {$worst eq "" ? "untimed" : [fmt $worst]}]]
                figure budget_${group}_setup_slack_ps [expr {$worst eq "" ? "untimed" : [fmt $worst]}]
                if {$direction eq "input"} {
                    budget_line $group "top's share, setup" $late $late_pin $latest <=
                    budget_line $group "bank's share, setup" $rest $rest_pin [expr {$boundary_cycle - $latest}] <=
                } else {
                    budget_line $group "bank's share, setup" $late $late_pin [expr {$boundary_cycle - $latest}] <=
                    budget_line $group "top's share, setup" $rest $rest_pin $latest <=
                }
            } else {
                lassign [pin_extreme $pins { set a [earliest_arrival $pin]; expr {$a eq "" ? "" : $a - [dict get $::samples $pin]} } 0] early early_pin
                lassign [pin_extreme $pins { set r [hold_required $pin]; expr {$r eq "" ? "" : $r - [dict get $::samples $pin]} } 1] need need_pin
                set worst [lindex [pin_extreme $pins { timed $pin slack_min } 0] 0]
                lappend budget_lines [format "%-10s %-24s %8s ps" $group "worst slack, hold" [expr {$worst eq "" ? "untimed" : [fmt $worst]}]]
                figure budget_${group}_hold_slack_ps [expr {$worst eq "" ? "untimed" : [fmt $worst]}]
                if {$direction eq "input"} {
                    budget_line $group "top's earliest, hold" $early $early_pin $earliest >=
                    budget_line $group "bank's need, hold" $need $need_pin $earliest <=
                } else {
                    budget_line $group "bank's earliest, hold" $early $early_pin [expr {-$earliest}] >=
                    budget_line $group "top's need, hold" $need $need_pin [expr {-$earliest}] <=
                }
            }
        }
        set file [file join $out_dir $mode.$corner.budgets.txt]
        set out [open $file w]
        puts $out [join $budget_lines \n]
        puts $out ""
        puts $out [format "%-10s %-18s %-6s %10s %10s" group port dir [expr {$corner eq "SS" ? "arrival" : "earliest"}] [expr {$corner eq "SS" ? "rest" : "need"}]]
        puts $out [join $port_lines \n]
        close $out
        say "budgets in $file"
    }
}

# Judgement

judge "parasitics" $annotation_ok "[llength $harmful] drivers with loads unannotated (at most $max_unannotated), $partial partially, $spef_misses SPEF objects not found (at most $max_spef_misses)"
judge "clock reaches registers" [expr {![llength $unreached]}] "[llength $unreached] register clock pins without a rising $clock arrival (their checks are not timed)"
judge "setup" [expr {$setup_wns >= 0}] "WNS $setup_wns ps, TNS $setup_tns ps ($mode, $corner)"
judge "hold" [expr {$hold_wns >= 0}] "WNS $hold_wns ps, TNS $hold_tns ps ($mode, $corner)"
if {$mode eq "func"} {
    judge "partition budgets" [expr {![llength $budget_failures]}] "[llength $budget_lines] shares measured, failing: [expr {[llength $budget_failures] ? [join $budget_failures {, }] : "none"}]"
}
if {$corner eq $clock_corner} {
    judge "tap spread" [expr {$spread <= $limit_tap_spread}] "[fmt $spread] ps (at most $limit_tap_spread ps)"
    judge "insertion" [expr {$insertion <= $limit_insertion}] "[fmt $insertion] ps (at most $limit_insertion ps)"
    judge "skew" [expr {$skew <= $limit_skew}] "[fmt $skew] ps (at most $limit_skew ps)"
} else {
    say "tap spread [fmt $spread] ps, insertion [fmt $insertion] ps, skew [fmt $skew] ps: reported, judged at $clock_corner only"
}

figure failed [join $failed_items ,]
figure status [expr {[llength $failed_items] ? "FAIL" : "PASS"}]
figure seconds [format %.0f [expr {([clock milliseconds] - $started) / 1000.0}]]
write_figures
say "figures in $figures_file, [dict get $figures seconds] s in all"
if {[llength $failed_items]} {
    puts "flat timing: FAIL"
    exit 1
}
puts "flat timing: PASS"
