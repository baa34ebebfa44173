# Worst paths by class

set repo [file normalize [file join [file dirname [info script]] ..]]

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc note {text} { puts "worst paths: $text"; flush stdout }

proc fail {message} {
    puts "worst paths: FAIL, $message"
    exit 1
}

proc require {file} {
    if {![file isfile $file]} { fail "input $file is missing" }
    if {[file size $file] == 0} { fail "input $file is empty" }
}

set classes {sram boundary register scan lockup other}
set out_dir [setting WORST_DIR]
if {$out_dir eq ""} { fail "WORST_DIR is not set" }

# Summarize the sessions
# Each session leaves LEVEL.MODE.CORNER.worst with lines "side class slack start end".
if {[setting WORST_STEP] eq "summary"} {
    set sessions [setting WORST_SESSIONS]
    if {![llength $sessions]} { fail "WORST_SESSIONS is empty" }
    set lines [list [format "%-6s %-6s %-6s %-6s[string repeat { %9s} [llength $classes]]" level mode corner side {*}$classes]]
    foreach session $sessions {
        set file [file join $out_dir $session.worst]
        require $file
        set worst {}
        set in [open $file]
        foreach line [split [read $in] \n] {
            if {$line eq ""} continue
            if {[llength $line] != 5} { fail "$file: cannot read '$line'" }
            lassign $line side class slack
            dict set worst $side $class $slack
        }
        close $in
        if {![dict size $worst]} { fail "$file holds no path" }
        lassign [split $session .] level mode corner
        dict for {side found} $worst {
            set row [format "%-6s %-6s %-6s %-6s" $level $mode $corner $side]
            foreach class $classes {
                append row [format " %9s" [expr {[dict exists $found $class] ? [dict get $found $class] : "-"}]]
            }
            lappend lines $row
        }
    }
    set text "Worst slack in ps by class (- where a level has no such path)\n[join $lines \n]\n"
    set out [open [file join $out_dir summary.txt] w]
    puts -nonewline $out $text
    close $out
    puts -nonewline $text
    note "summary in [file join $out_dir summary.txt]"
    exit 0
}

# Read the session settings
set level [setting WORST_LEVEL]
set mode [setting WORST_MODE]
set corner [setting WORST_CORNER]
set count [setting WORST_COUNT 10]
set per_class [setting WORST_PER_CLASS 3]
set threads [setting WORST_THREADS 1]
set signoff_dir [setting WORST_SIGNOFF [file join $repo build signoff]]
if {$level ni {bank top flat}} { fail "WORST_LEVEL must be bank, top or flat, not '$level'" }
if {$mode ni {func shift}} { fail "WORST_MODE must be func or shift, not '$mode'" }
if {$corner ni {SS TT FF}} { fail "WORST_CORNER must be SS, TT or FF, not '$corner'" }
file mkdir $out_dir
set stem [file join $out_dir $level.$mode.$corner]
foreach old [concat [list $stem.txt $stem.worst] [glob -nocomplain $stem.*.rpt]] { file delete $old }
note "$level, $mode, $corner, output in $out_dir"

# Choose the sides of each corner
# Setup binds at the slow corner and hold at the fast one, and hold is listed at the slow corner too.
set sides [expr {$corner eq "FF" ? {hold} : {setup hold}}]

# Load the flat design
# flat_timing.tcl is sourced as it stands, so that the paths are those of make
# flat-timing. It ends a session with exit, which is turned into an error here:
# a stop on its inputs ends this session too, and a failed judgement of its
# own is reported and the paths are still listed.
if {$level eq "flat"} {
    set flat_dir [file join $out_dir flat]
    file mkdir $flat_dir
    array set ::env [list FLAT_MODE $mode FLAT_CORNER $corner FLAT_DIR $flat_dir FLAT_THREADS $threads]
    set flat_script [file join $repo scripts flat_timing.tcl]
    require $flat_script
    rename ::exit ::flat_exit
    proc ::exit {{code 0}} { return -code error "flat timing exited with $code" }
    set stopped [catch {uplevel #0 [list source $flat_script]} message]
    rename ::exit {}
    rename ::flat_exit ::exit
    set figures [file join $flat_dir $mode.$corner.figures]
    require $figures
    set found {}
    set in [open $figures]
    foreach line [split [read $in] \n] { if {[regexp {^(\S+) ?(.*)$} $line -> key value]} { dict set found $key $value } }
    close $in
    if {[dict exists $found reason]} { fail "flat timing stopped: [dict get $found reason]" }
    if {![dict exists $found status]} { fail "flat timing left no status in $figures ($message)" }
    if {$stopped && [dict get $found status] eq "PASS"} { fail "flat timing broke off: $message" }
    note "flat timing's own judgement: [dict get $found status] [dict get $found failed]"
    set design atc_top
    set macro_cells {}
}

# Load a level as sign-off timed it
# The sign-off run's own script names its Liberty, SPEF and SDC files, and the
# netlist is the one that it wrote from the same database.
if {$level ne "flat"} {
    set design [dict get {bank atc_bank top atc_top} $level]
    set run_dir [file join $signoff_dir $design timing $mode $corner]
    set signoff_script [file join $run_dir sta.tcl]
    require $signoff_script
    namespace eval ::so {}
    set in [open $signoff_script]
    foreach line [split [read $in] \n] {
        if {[regexp {^set ::so::(libs|spef|sdc|odb|vars) } $line]} { eval $line }
    }
    close $in
    foreach name {libs spef sdc odb vars} {
        if {![info exists ::so::$name]} { fail "$signoff_script names no $name" }
    }
    set netlist [file rootname $::so::odb].v
    foreach file [concat $::so::libs [list $::so::spef $netlist] $::so::sdc] { require $file }

    # Read the libraries
    # Every library outside the kit is a macro's, as sign-off takes them.
    suppress_msg 1212
    set macro_cells {}
    foreach file $::so::libs {
        if {![read_liberty $file]} { fail "read_liberty $file failed" }
        if {[string match asap7sc7p5t_* [file tail $file]]} continue
        set in [open $file]
        set head [read $in 20000]
        close $in
        if {![regexp {library\s*\(\s*"?([^")\s]+)} $head -> library]} { fail "no library name in $file" }
        foreach cell [get_lib_cells -quiet $library/*] { lappend macro_cells [get_name $cell] }
    }
    if {![llength $macro_cells]} { fail "no macro library among the libraries of $signoff_script" }
    note "macros: [join [lsort -unique $macro_cells] {, }]"

    # Read the netlist and parasitics
    if {[catch {read_verilog $netlist} message]} { fail "read_verilog $netlist: $message" }
    if {![link_design $design]} { fail "link_design $design failed" }
    proc read_parasitics {} {
        set divider /
        set in [open $::so::spef]
        while {[gets $in line] >= 0} {
            if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
        }
        close $in
        sta::set_path_divider $divider
        read_spef $::so::spef
        sta::set_path_divider /
    }
    read_parasitics

    # Read the constraints
    # The SDC's helper leaves the macros out of the mean clock arrival only
    # where it finds a layout database, which sta has not, so it is handed the
    # macro cells here after it is sourced.
    set ::clock_tree_built 1
    trace add execution source leave {apply {{command code result operation} {
        if {[file tail [lindex $command 1]] eq "sdc.tcl" && [info commands ::clock_arrival::macros] ne ""} {
            proc ::clock_arrival::macros {} { return $::macro_cells }
        }
    }}}
    dict for {name value} $::so::vars { set ::env($name) $value }
    set here [pwd]
    cd $repo
    foreach file $::so::sdc {
        if {[catch {uplevel #0 [list source $file]} message]} { fail "$file: $message" }
    }
    cd $here
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    # Read the parasitics again
    # An SDC that asks for clock arrivals leaves reduced wire models behind, as sign-off notes.
    read_parasitics
    foreach key [array names ::clock_arrival::chosen] { note "port budgets refer to [lindex [split $key ,] 1]" }
}

sta::set_thread_count $threads
sta::worst_slack_cmd max

# Compare with sign-off
# A session that misses sign-off's own worst slack lists the wrong paths.
if {$level ne "flat"} {
    set report [file join $signoff_dir $design report.json]
    require $report
    set in [open $report]
    set json [read $in]
    close $in
    foreach {side delay} {setup max hold min} {
        set key ${side}_slack_${mode}_${corner}_ns
        if {![regexp "\"$key\": (-?\[0-9.eE+-\]+)" $json -> theirs]} { fail "$report has no $key" }
        set ours [expr {[sta::worst_slack_cmd $delay] * 1e9}]
        if {abs($ours - $theirs) > 0.00005} {
            fail [format "worst %s slack %.4f ns differs from sign-off's %.4f ns" $side $ours $theirs]
        }
        note [format "worst %s slack %.1f ps, as in sign-off" $side [expr {$ours * 1e3}]]
    }
}

# Classify paths

proc pin_name {pin} { get_full_name $pin }
proc is_port {pin} { $pin is_top_level_port }
proc pin_tail {pin} { expr {[is_port $pin] ? [get_full_name $pin] : [get_property $pin lib_pin_name]} }
proc cell_of {pin} { expr {[is_port $pin] ? "" : [get_property [$pin instance] ref_name]} }

proc on_memory {pin} { expr {![is_port $pin] && [cell_of $pin] in $::memory_cells} }

# Part of the design that a pin sits in: a bank, or the spine for the top's own cells.
proc region {pin} {
    if {[is_port $pin]} { return port }
    if {[cell_of $pin] eq "atc_bank"} { return [get_full_name [$pin instance]] }
    if {[regexp {^(u_bank\d+)/} [get_full_name $pin] -> bank]} { return $bank }
    return spine
}

# Scan data that crosses from one bank to the next leaves through a lockup latch. The bank's own
# scan_in is the receiving half of such a crossing, and a bank pin scan_out at the top its sending half.
proc path_class {start end} {
    global level
    if {[on_memory $start] || [on_memory $end]} { return sram }
    if {[regexp {^D[LH]L} [cell_of $start]]} { return lockup }
    if {[cell_of $start] eq "atc_bank" && [string match scan_out* [pin_tail $start]]} { return lockup }
    if {$level eq "bank" && [is_port $start] && [string match scan_in* [pin_name $start]]} { return lockup }
    if {[regexp {^D[LH]L} [cell_of $end]]} { return scan }
    foreach pin [list $start $end] {
        if {[regexp {^(SI|SE|scan_in|scan_out|scan_en)\M} [pin_tail $pin]]} { return scan }
    }
    if {$level ne "bank"} {
        foreach pin [list $start $end] {
            if {[is_port $pin] && [string match reg_* [pin_name $pin]]} { return register }
        }
    }
    set from [region $start]
    set to [region $end]
    if {$level eq "bank"} {
        if {$from eq "port" || $to eq "port"} { return boundary }
    } elseif {$from ne "port" && $to ne "port" && $from ne $to} {
        return boundary
    }
    return other
}

# The H-tree cell that a clock path leaves the arms by: a bank's tap or a branch of the top's trees.
proc branch {pins} {
    foreach pin $pins {
        if {[regexp {^htree_((?:tap|registers|gates)_[^/]+)/} [get_full_name $pin] -> name]} { return $name }
    }
    return ""
}

# Latest (max) or earliest (min) arrival in ps of the clock edge that a path starts from, at the launching
# clock pin. An input port launches from the register that its budget refers to.
proc launch_latency {path_end side} {
    set path [$path_end path]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} { return "" }
    set start_pin [get_property $path_end startpoint]
    if {[is_port $start_pin]} {
        set chosen [array names ::clock_arrival::chosen $clock,*]
        if {[llength $chosen] != 1} { return "" }
        set pin $::clock_arrival::chosen([lindex $chosen 0])
    } else {
        set pins [$path pins]
        set start [lsearch -exact $pins $start_pin]
        if {$start < 0 || $start + 1 >= [llength $pins]} { return "" }
        set pin [lindex $pins $start+1]
        if {[is_port $pin] || ![sta::is_clock $pin]} { return "" }
    }
    set clock_object [sta::find_clock $clock]
    set edge_time [$clock_object time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set found ""
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set clock_path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$clock_path tag] -> name edge]} continue
                if {$name ne $clock || $edge ne $mark} continue
                set time [expr {([$clock_path arrival] - $edge_time) * 1e12}]
                set found [expr {$found eq "" ? $time : ($side eq "max" ? max($found, $time) : min($found, $time))}]
            }
            $paths finish
        }
    }
    return $found
}

proc tenths {value} { format %.1f $value }

# Clock of a listed path: launch and capture branches and latencies, and the skew between them.
proc clock_line {path_end delay} {
    set launch_branch [expr {[is_port [get_property $path_end startpoint]] ? "budget" : [branch [[$path_end path] pins]]}]
    set launch [launch_latency $path_end $delay]
    set target [$path_end target_clk_path]
    set capture_branch [expr {$target eq "NULL" ? "" : [branch [$target pins]]}]
    set capture [expr {$target eq "NULL" ? "" : [$path_end target_clk_delay] * 1e12}]
    set skew [expr {$launch ne "" && $capture ne "" ? [tenths [expr {$capture - $launch}]] : "-"}]
    set launch_text [expr {$launch eq "" ? "-" : [tenths $launch]}]
    set capture_text [expr {$capture eq "" ? "-" : [tenths $capture]}]
    if {$launch_branch ne ""} { append launch_text " $launch_branch" }
    if {$capture_branch ne ""} { append capture_text " $capture_branch" }
    list $launch_text $capture_text $skew
}

set memory_cells [lsort -unique [concat $macro_cells [lmap cell [get_cells -hierarchical -quiet -filter "is_memory==1"] {get_property $cell ref_name}]]]
set memory_cells [lsearch -all -inline -not -exact $memory_cells atc_bank]

set expected [dict create bank {sram boundary scan other} top {sram boundary register scan other} flat {sram boundary register scan other}]
# List the worst paths and the worst of each class
set list_file [open $stem.txt w]
set worst_file [open $stem.worst w]
set reports {}
proc show {text} { puts $text; puts $::list_file $text }

foreach side $sides {
    set delay [expr {$side eq "setup" ? "max" : "min"}]
    set ends [sta::find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { fail "no $side path is timed" }
    set by_class [dict create]
    set listed {}
    foreach path_end $ends {
        set start [get_property $path_end startpoint]
        set end [$path_end pin]
        set class [path_class $start $end]
        set slack [expr {[$path_end slack] * 1e12}]
        set row [list $slack $class [pin_name $start] [pin_name $end] $path_end]
        dict lappend by_class $class $row
        if {[llength $listed] < $count} { lappend listed $row }
    }
    # Expect the crossings too, but in setup of the top's functional mode, whose SDC takes them out
    set needed [dict get $expected $level]
    if {!($side eq "setup" && $mode eq "func" && $level ne "bank")} { lappend needed lockup }
    foreach class $needed {
        if {![dict exists $by_class $class]} { fail "no $side path of class $class at the $level level ($mode, $corner)" }
    }

    show ""
    show "$design $level $mode $corner $side: [llength $ends] endpoints, worst [tenths [lindex $listed 0 0]] ps"
    show [format "%8s  %-8s  %-22s  %-22s  %6s  %s" slack class launch capture skew "startpoint -> endpoint"]
    foreach row $listed {
        lassign $row slack class start end path_end
        lassign [clock_line $path_end $delay] launch capture skew
        show [format "%8s  %-8s  %-22s  %-22s  %6s  %s -> %s" [tenths $slack] $class $launch $capture $skew $start $end]
    }

    show ""
    show "worst $side paths of each class"
    foreach class $classes {
        if {![dict exists $by_class $class]} {
            show [format "%8s  %-8s  no such path at this level" - $class]
            continue
        }
        set rows [dict get $by_class $class]
        foreach row [lrange $rows 0 [expr {$per_class - 1}]] {
            lassign $row slack class start end path_end
            lassign [clock_line $path_end $delay] launch capture skew
            show [format "%8s  %-8s  %-22s  %-22s  %6s  %s -> %s" [tenths $slack] $class $launch $capture $skew $start $end]
        }
        lassign [lindex $rows 0] slack class start end path_end
        puts $worst_file [list $side $class [tenths $slack] $start $end]
        set start_pin [get_property $path_end startpoint]
        lappend reports [list $side $class $delay [is_port $start_pin] $start [is_port [$path_end pin]] $end]
    }
}
close $list_file
close $worst_file

# Write the worst path of each class in full
# A report discards the path ends found before it, so these come last and find their paths by name.
foreach request $reports {
    lassign $request side class delay start_is_port start end_is_port end
    set from [expr {$start_is_port ? [list -from [get_ports $start]] : [list -through [get_pins $start]]}]
    set to [expr {$end_is_port ? [get_ports $end] : [get_pins $end]}]
    report_checks -path_delay $delay {*}$from -to $to -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $stem.$side.$class.rpt
}
note "lists in $stem.txt, worst path of each class in $stem.SIDE.CLASS.rpt"
