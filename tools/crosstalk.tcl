# ----------------------------------------------------------------------------
# crosstalk.tcl   Crosstalk estimate session of laypnr, one reading
# ----------------------------------------------------------------------------

# One session times one mode at one corner in one reading of the routed
# database: plain (the flow's own aim), off (coupling model named, with a
# factor of 1) or estimate (coupling factor 2, late and early shares 1).

source scripts/read_corner.tcl

set reading $::env(XTALK_READING)
set folder  $::env(XTALK_FOLDER)

# ==== Aim ===================================================================

proc aim {reading} {
    switch $reading {
        plain    { set_signoff_aim -plain }
        off      { set_signoff_aim -plain -share 1 -early 1 -stacks 0 -coupling 1 }
        estimate { set_signoff_aim -plain -share 1 -early 1 -stacks 0 -coupling 2 }
        default  { error "unknown reading $reading" }
    }
}

aim $reading

# ==== Slack, lanes and clocks ===============================================

set ::env(CHECK_FIGURES) $folder/figures.tsv
source scripts/crosstalk_figures.tcl

# The link and its forwarded clock run in functional mode only
if {$::env(XTALK_FUNC)} {
    set ::env(CHECK_OUTPUT) $folder/lanes.tsv
    source scripts/lane_skew.tcl
}

# ==== Worst nets ============================================================

# The worst path of each class is timed again with the coupling factor at 1,
# through the same pins, and each net is charged with the change of arrival
# across its driving cell and its wire. Its largest aggressors come from the
# coupling capacitances of the parasitics.
proc path_points {path} {
    lmap point [get_property $path points] {
        list [get_property $point pin] [get_property $point arrival]
    }
}

proc couplings {net} {
    with_output_to_variable text {report_net_couplings -digits 4 $net}
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^  (\S+) ([0-9.]+)$} $line -> other value]} {
            lappend found [list $other $value]
        }
    }
    if {![regexp -line {^Net .*: ([0-9.]+) fF, coupled ([0-9.]+),} $text -> total coupled]} {
        puts "FAIL: no couplings reported for [get_full_name $net]"
        exit 1
    }
    list $total $coupled [lrange [lsort -real -decreasing -index 1 $found] 0 2]
}

if {$reading eq "estimate"} {
    set traced {}
    foreach {class selections} $classes {
        if {$class eq "all end points"} {
            continue
        }
        foreach {check delay} {setup max hold min} {
            set worst ""
            foreach selection $selections {
                set path [worst_path $delay $selection]
                if {$path ne "" && ($worst eq "" || [get_property $path slack] < [get_property $worst slack])} {
                    set worst $path
                }
            }
            if {$worst ne ""} {
                lappend traced [list $class $check [path_points $worst]]
            }
        }
    }

    aim off
    set output [open $folder/nets.tsv w]
    puts $output [join {class check net driver delta total_ff coupled_ff aggressors} "\t"]
    foreach entry $traced {
        lassign $entry class check points
        set delay [expr {$check eq "setup" ? "max" : "min"}]
        set pins [lmap point $points {lindex $point 0}]
        set through {}
        foreach pin $pins {
            lappend through -through $pin
        }
        set quiet [lindex [find_timing_paths -path_delay $delay {*}$through] 0]
        if {$quiet eq ""} {
            puts "FAIL: the worst $check path of $class is not found again with the coupling factor at 1"
            exit 1
        }
        set quiet_arrivals {}
        foreach point [path_points $quiet] {
            dict set quiet_arrivals [get_full_name [lindex $point 0]] [lindex $point 1]
        }
        set changes [lmap point $points {
            expr {[lindex $point 1] - [dict get $quiet_arrivals [get_full_name [lindex $point 0]]]}
        }]

        # A stage runs from the input of a cell to the next cell's input
        set stages {}
        for {set index 2} {$index < [llength $pins]} {incr index} {
            set pin [lindex $pins $index]
            if {[get_property $pin direction] ne "input" && $index < [llength $pins] - 1} {
                continue
            }
            set change [expr {[lindex $changes $index] - [lindex $changes [expr {$index - 2}]]}]
            lappend stages [list [get_nets -of_objects $pin] \
                                [get_full_name [lindex $pins [expr {$index - 1}]]] $change]
        }
        foreach stage [lrange [lsort -real -decreasing -index 2 [lmap stage $stages {
                              lset stage 2 [expr {abs([lindex $stage 2])}]; set stage}]] 0 2] {
            lassign $stage net driver change
            lassign [couplings $net] total coupled pairs
            set others [join [lmap pair $pairs {format "%s %.2f fF" {*}$pair}] ", "]
            puts $output [join [list $class $check [get_full_name $net] $driver [format %.4f $change] \
                                    [format %.1f $total] [format %.1f $coupled] $others] "\t"]
        }
    }
    close $output
    aim estimate
}

# ==== Clock branches ========================================================

# Last, because the clock report takes the derates off
if {$::env(XTALK_FUNC)} {
    set ::env(CHECK_BRANCHES) $folder/clocks.tsv
    set ::env(CHECK_REPORT_ONLY) 1
    source scripts/clock_report.tcl
}

puts "XTALK-READING DONE $reading"
