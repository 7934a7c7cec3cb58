# ----------------------------------------------------------------------------
# clock_report.tcl   Clock insertion delay, skew and port register balance
# ----------------------------------------------------------------------------

source [file dirname [info script]]/read_corner.tcl

# ==== Limits ================================================================

# Insertion delay and skew of the specification, in ns
set tree_limits {
    core_clk {2.7 0.6}
    link_clk {3.5 0.5}
}

# A port register must lie within the larger of an absolute bound (ns) and a
# share of the period of its clock's mean register arrival. A clock that
# also reaches macros gets the wider pair.
set balance_plain  {0.300 0.02}
set balance_macros {0.500 0.03}

# Ports without a budget against a clock edge: asynchronous resets, straps,
# test controls, and the link, which is timed at its pins against fwd_clk.
set unbudgeted {core_rst_n link_rst_n ring_rst_n chip_id* test_mode scan_en lane_out* fwd_clk}

# ==== Arrivals ==============================================================

# Clock arrivals are read without the OCV derates, so that they are those of
# the tree itself.
unset_timing_derate

proc arrival {pin} {
    get_property $pin arrival_max_rise
}

proc clock_pin_of {instance} {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

set sinks       [dict create]
set macro_sinks [dict create]
set has_macros  [dict create]
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        continue
    }
    set name [get_full_name $clock]
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        dict set sinks $name [get_full_name $pin] [arrival $pin]
    }
    dict set has_macros $name 0
}

foreach master $macro_masters {
    foreach pin [get_pins -of_objects [get_cells -quiet -filter "ref_name == $master"]] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        foreach clock [get_property $pin clocks] {
            set name [get_full_name $clock]
            dict set macro_sinks $name [get_full_name $pin] [arrival $pin]
            dict set has_macros $name 1
        }
    }
}

# ==== Port registers ========================================================

proc budgeted {ports} {
    set kept {}
    foreach port $ports {
        set name [get_full_name $port]
        set skip 0
        foreach pattern $::unbudgeted {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        foreach clock [all_clocks] {
            if {$port in [get_property $clock sources]} {
                set skip 1
            }
        }
        if {!$skip} {
            lappend kept $port
        }
    }
    return $kept
}

set port_registers [dict create]

set inputs [budgeted [all_inputs]]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint_clock_pin]
    if {$pin ne ""} {
        dict set port_registers [get_full_name $pin] [get_full_name [get_property $path startpoint]]
    }
}

set outputs [budgeted [all_outputs]]
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 100 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    set pin [clock_pin_of [get_cells -of_objects $start]]
    if {$pin ne ""} {
        dict set port_registers [get_full_name $pin] [get_full_name [get_property $path endpoint]]
    }
}

# ==== Report ================================================================

set failures {}

proc fail {message} {
    lappend ::failures "FAIL: $message"
}

puts "Clock tree at the $corner corner, from $spef"
puts ""
puts "Skew counts every sink, macros included. Registers alone give the next column."
puts ""
puts [format "%-9s %6s %6s %9s %6s %7s %7s %7s %9s %6s %6s %7s %6s" \
          clock sinks macros insertion limit min max skew registers limit ports worst bound]

set details {}
set extremes {}
dict for {name pins} $sinks {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set macro_times {}
    if {[dict exists $macro_sinks $name]} {
        set macro_times [dict values [dict get $macro_sinks $name]]
    }
    set all_pins [dict merge $pins [expr {[dict exists $macro_sinks $name] ? [dict get $macro_sinks $name] : {}}]]
    set ranked [lsort -real -stride 2 -index 1 $all_pins]
    lassign [lrange $ranked 0 1] early_pin early
    lassign [lrange $ranked end-1 end] late_pin late
    set skew [expr {$late - $early}]
    set register_skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    lappend extremes [format "%-9s earliest %.3f ns at %s, latest %.3f ns at %s" $name $early $early_pin $late $late_pin]

    set insertion_limit "-"
    set skew_limit "-"
    if {[dict exists $tree_limits $name]} {
        lassign [dict get $tree_limits $name] insertion_limit skew_limit
        if {$mean > $insertion_limit} {
            fail [format "%s insertion delay %.3f ns over %.1f ns" $name $mean $insertion_limit]
        }
        if {$skew > $skew_limit} {
            fail [format "%s skew %.3f ns over %.1f ns" $name $skew $skew_limit]
        }
    }

    # Port registers of this clock against its mean
    set period [get_property [get_clocks $name] period]
    lassign [expr {[dict get $has_macros $name] ? $balance_macros : $balance_plain}] absolute share
    set bound [expr {max($absolute, $share * $period)}]
    set count 0
    set worst 0.0
    dict for {pin port} $port_registers {
        if {![dict exists $pins $pin]} {
            continue
        }
        incr count
        set offset [expr {[dict get $pins $pin] - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
        if {abs($offset) > $bound} {
            lappend details [format "%-9s %+.3f ns  %s (%s)" $name $offset $pin $port]
        }
    }
    if {abs($worst) > $bound} {
        fail [format "%s port register %+.3f ns from the mean, over %.3f ns" $name $worst $bound]
    }

    puts [format "%-9s %6d %6d %9.3f %6s %7.3f %7.3f %7.3f %9.3f %6s %6d %+7.3f %6.3f" \
              $name [llength $times] [llength $macro_times] $mean $insertion_limit \
              $early $late $skew $register_skew $skew_limit $count $worst $bound]
}

puts ""
puts [join $extremes "\n"]

# ==== Branches of core_clk ==================================================

# Each register is charged to the tap that its clock passes, and to the gate
# taps when a clock gate lies on the way. The SRAM clocks join the spine
# above the taps and form a branch of their own.
set clock_gate_cell sg13g2_slgcp_1

proc tap_of {pin} {
    set gated 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[regexp {^core_clk_(hit_)?(gate_)?tap[0-9]+$} $name -> hit gate]} {
            return [list [expr {$hit ne "" ? "hit band" : "central"}] [expr {$gate ne "" || $gated}]]
        }
        if {[get_property $cell ref_name] eq $::clock_gate_cell} {
            set gated 1
            set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        } else {
            set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
        }
    }
    return ""
}

if {[dict exists $sinks core_clk]} {
    set branches {}
    dict for {pin time} [dict get $sinks core_clk] {
        if {[dict exists $macro_sinks core_clk $pin]} {
            continue
        }
        set tap [tap_of [get_pins $pin]]
        if {$tap eq ""} {
            set key "other registers"
        } else {
            lassign $tap band gated
            set key [format "%s registers, %s" [expr {$gated ? "gated" : "ungated"}] $band]
        }
        dict lappend branches $key $time
    }
    if {[dict exists $macro_sinks core_clk]} {
        dict set branches "SRAM clocks" [dict values [dict get $macro_sinks core_clk]]
    }
    puts ""
    puts "Branches of core_clk"
    puts ""
    puts [format "%-28s %6s %9s %7s %7s %7s" branch sinks insertion min max spread]
    set rows {}
    foreach key [lsort [dict keys $branches]] {
        set times [dict get $branches $key]
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "%-28s %6d %9.3f %7.3f %7.3f %7.3f" $key [llength $times] $mean $low $high [expr {$high - $low}]]
        lappend rows [list $key [llength $times] $mean $low $high]
    }

    # The SRAM clocks lead the latest register by this much
    if {[dict exists $macro_sinks core_clk]} {
        set latest [tcl::mathfunc::max {*}[dict values [dict get $sinks core_clk]]]
        set macro_times [dict values [dict get $macro_sinks core_clk]]
        set lead_low  [expr {$latest - [tcl::mathfunc::max {*}$macro_times]}]
        set lead_high [expr {$latest - [tcl::mathfunc::min {*}$macro_times]}]
        puts ""
        puts [format "SRAM clock lead on the latest register: %.3f to %.3f ns" $lead_low $lead_high]
        lappend rows [list "SRAM clock lead" [llength $macro_times] $lead_low $lead_low $lead_high]
    }

    # Branch file for the crosstalk estimate, in ns
    if {[info exists ::env(CHECK_BRANCHES)]} {
        set file [open $::env(CHECK_BRANCHES) w]
        puts $file [join {branch sinks mean min max} "\t"]
        foreach row $rows {
            lassign $row key count mean low high
            puts $file [join [list $key $count [format %.4f $mean] [format %.4f $low] [format %.4f $high]] "\t"]
        }
        close $file
    }
}

if {[llength $details]} {
    puts ""
    puts "Port registers outside their bound:"
    foreach line [lrange $details 0 19] {
        puts "  $line"
    }
}

puts ""
if {[llength $failures]} {
    puts [join $failures "\n"]
    puts "CLOCK-REPORT FAIL at $corner"
    if {![info exists ::env(CHECK_REPORT_ONLY)]} {
        exit 1
    }
    return
}
puts "CLOCK-REPORT PASS at $corner"
