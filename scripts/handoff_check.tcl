# ----------------------------------------------------------------------------
# handoff_check.tcl   Hand-off constraints against the committed ones
# ----------------------------------------------------------------------------

source [file dirname [info script]]/block_session.tcl

set sdc    $::env(HANDOFF_SDC)
set slacks [file rootname $sdc].slacks
set report $::env(BLOCK_OUTPUT)
set limit  0.001

foreach file [list $sdc $slacks] {
    if {![file exists $file]} {
        puts "FAIL: $file is missing"
        exit 1
    }
}

# ==== Stand-alone reading ===================================================

set faults {}
set file [open $sdc]
set text [read $file]
close $file
foreach {pattern what} {
    {(?n)^\s*source\s}                                 "sources a file"
    {(?n)^\s*package\s+require\s}                      "loads a package"
    {at_mean_arrival|mean_clock_arrival|clock_arrival} "asks for a clock arrival"
} {
    if {[regexp $pattern $text]} {
        lappend faults "$sdc $what"
    }
}

unset -nocomplain ::clock_tree_built
read_block $sdc 0

foreach line [split $::sdc_messages \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        lappend faults $line
    }
}
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    lappend faults "$sdc leaves the clocks ideal"
}

# ==== Port slacks ===========================================================

set committed {}
set file [open $slacks]
foreach line [split [read $file] \n] {
    if {[llength $line] == 3} {
        dict set committed [lindex $line 0] [lrange $line 1 2]
    } elseif {[string trim $line] ne ""} {
        lappend faults "$slacks: line not understood: $line"
    }
}
close $file

set rows [list [format "%-20s %-6s %12s %12s %9s" port check committed hand-off "diff ps"]]
set compared 0
set worst 0.0
set worst_port "-"
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
    if {![dict exists $committed $port]} {
        lappend faults "$port has no committed slack"
        continue
    }
    set pin [sta::get_port_pin [get_ports $port]]
    foreach side {max min} check {setup hold} before [dict get $committed $port] {
        set slack [get_property $pin slack_$side]
        set after [expr {abs($slack) > 1e10 ? "-" : [format %.5f $slack]}]
        if {$before eq "-" && $after eq "-"} {
            continue
        }
        if {$before eq "-" || $after eq "-"} {
            lappend faults "$port $check slack is $before committed and $after handed off"
            lappend rows [format "%-20s %-6s %12s %12s %9s" $port $check $before $after -]
            continue
        }
        incr compared
        set difference [expr {$after - $before}]
        if {abs($difference) > abs($worst)} {
            set worst $difference
            set worst_port "$port $check"
        }
        if {abs($difference) > $limit} {
            lappend faults "$port $check slack differs by [format %.2f [expr {$difference * 1000}]] ps"
        }
        lappend rows [format "%-20s %-6s %12s %12s %9.2f" $port $check $before $after [expr {$difference * 1000}]]
    }
}

set summary [format "%d port slacks of %s compared, worst difference %.2f ps (%s)" \
                 $compared [file tail $sdc] [expr {$worst * 1000}] $worst_port]
if {!$compared} {
    lappend faults "no port slack to compare"
}
foreach fault [lrange $faults 0 19] {
    puts "FAIL: $fault"
}
if {[llength $faults]} {
    puts "HANDOFF-SDC FAIL: $summary, [llength $faults] faults"
    file delete -force $report
    exit 1
}

set file [open $report.part w]
puts $file [join $rows \n]
puts $file "HANDOFF-SDC PASS: $summary"
close $file
file rename -force $report.part $report
puts "HANDOFF-SDC PASS: $summary"
