# ----------------------------------------------------------------------------
# view_flat.tcl   Flat port timing to compare with a timing view
# ----------------------------------------------------------------------------

# The view is written without drivers and without the port budgets, whose
# reference the top supplies, so the flat session drops them too. Each input
# then counts from the edge of one clock at its pin, as in the view.
set sdc $::env(VIEW_SDC)
if {![file exists $sdc]} {
    puts "FAIL: $sdc is missing"
    exit 1
}
set file [open $sdc]
set lines [split [read $file] \n]
close $file
if {[llength [lsearch -all -regexp $lines {^\s*set_(input|output)_delay.*\\$}]]} {
    puts "FAIL: $sdc continues a port delay on a second line"
    exit 1
}
set flat_sdc [file rootname $::env(BLOCK_OUTPUT)]_flat.sdc
set file [open $flat_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_input_delay|set_output_delay)\M}] \n]
close $file

# ==== Design ================================================================

# A view is timed as the one cell of a wrapper with the block's ports, so
# that loads, slews and derates act on it as they will in the chip.
set view_timed [expr {[info exists ::env(VIEW_LIB)] && $::env(VIEW_LIB) ne ""}]
if {$view_timed} {
    set corner  $::env(BLOCK_CORNER)
    set netlist $::env(BLOCK_NETLIST)
    foreach file [list $::env(VIEW_LIB) $netlist] {
        if {![file exists $file]} {
            puts "FAIL: $file is missing"
            exit 1
        }
    }
    set file [open $netlist]
    set text [read $file]
    close $file
    set top [string range $text 0 [string first endmodule $text]]
    set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $top]
    set names {}
    foreach declaration $declarations {
        lappend names [lindex [string trimright $declaration {; }] end]
    }
    set wrapper [file rootname $::env(BLOCK_OUTPUT)]_wrapper.v
    set file [open $wrapper w]
    puts $file "module rdo_core_view ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "rdo_core view ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
    puts $file "endmodule"
    close $file
    read_liberty $::env(VIEW_LIB)
    read_verilog $wrapper
    link_design rdo_core_view
    set ::clock_tree_built 1
    read_sdc $flat_sdc
} else {
    source [file dirname [info script]]/block_session.tcl
    read_block $flat_sdc
}

set output [open $::env(BLOCK_OUTPUT).part w]
puts $output "# corner $corner"

proc ns {seconds} {
    format %.5f [expr {$seconds * 1e9}]
}

# ==== Ports =================================================================

set clock_ports {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        if {[$pin is_top_level_port]} {
            dict set clock_ports [get_full_name $pin] [get_full_name $clock]
        }
    }
}

set inputs  {}
set outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        if {![dict exists $clock_ports $name]} {
            lappend inputs $name
        }
    } else {
        lappend outputs $name
    }
}

# ==== Inputs ================================================================

# Setup and hold requirement at the pin against the clock edge at its port:
# data delay plus the check, less the capture clock's latency. Each input is
# timed against the clocks of the registers in its fan-out only.
set clocks {}
set register_clocks {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        continue
    }
    set clock_name [get_full_name $clock]
    lappend clocks $clock_name
    foreach pin [concat [all_registers -clock $clock -data_pins] [all_registers -clock $clock -async_pins]] {
        dict lappend register_clocks [get_full_name $pin] $clock_name
    }
}

# A view has no registers, so each input is timed against every clock there
set related {}
if {$view_timed} {
    foreach clock_name $clocks {
        foreach name $inputs {
            dict set related $clock_name $name 1
        }
    }
}
foreach name $inputs {
    foreach pin [get_fanout -from [get_ports $name] -endpoints_only -flat] {
        set pin_name [get_full_name $pin]
        if {[dict exists $register_clocks $pin_name]} {
            foreach clock_name [dict get $register_clocks $pin_name] {
                dict set related $clock_name $name 1
            }
        }
    }
}

set clocked {}
foreach clock_name $clocks {
    if {![dict exists $related $clock_name]} {
        continue
    }
    set ports [dict keys [dict get $related $clock_name]]
    set_input_delay 0.0 -clock [get_clocks $clock_name] [get_ports $inputs]
    foreach name $ports {
        foreach delay {max min} {
            foreach edge {rise fall} {
                set ends [find_timing_paths -${edge}_from [get_ports $name] -to [get_clocks $clock_name] \
                              -path_delay $delay]
                if {![llength $ends]} {
                    continue
                }
                set end [lindex $ends 0]
                if {[$end is_unconstrained] || [$end target_clk] eq "NULL"
                    || [get_full_name [$end target_clk]] ne $clock_name} {
                    continue
                }
                set arrival [$end data_arrival_time]
                set margin  [$end margin]
                set latency [$end target_clk_delay]
                if {$delay eq "max"} {
                    set figure [expr {$arrival + $margin - $latency}]
                    set check setup
                } else {
                    set figure [expr {$latency + $margin - $arrival}]
                    set check hold
                }
                set kind [expr {[$end is_path_delay] ? "path_delay" : [$end check_role]}]
                puts $output "input $name $clock_name $check $edge [ns $figure] $kind"
                dict set clocked $name 1
            }
        }
    }
}

# ==== Outputs ===============================================================

# Clock-to-output at the pin, latest and earliest, with the constraints' load
foreach name $outputs {
    set port [get_ports $name]
    set load [expr {[sta::port_ext_pin_cap $port max] * 1e12}]
    if {[dict exists $clock_ports $name]} {
        set pin [sta::get_port_pin $port]
        set master {}
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            foreach clock [get_property $start clocks] {
                if {![get_property $clock is_generated]} {
                    lappend master [get_full_name $clock]
                }
            }
        }
        set master [lsort -unique $master]
        if {[llength $master] != 1} {
            puts "FAIL: $name carries a clock from [llength $master] clock ports"
            exit 1
        }
        foreach delay {max min} {
            foreach edge {rise fall} {
                set time [ns [[sta::find_clock $master] time $edge]]
                set arrival [expr {[get_property $pin arrival_${delay}_$edge] - $time}]
                puts $output [format "output %s %s %s %s %.5f %.5f" $name $master $delay $edge $arrival $load]
            }
        }
        dict set clocked $name 1
        continue
    }
    foreach delay {max min} {
        foreach edge {rise fall} {
            set ends [find_timing_paths -${edge}_to $port -path_delay $delay -unconstrained]
            if {![llength $ends]} {
                continue
            }
            set end [lindex $ends 0]
            set start_clock [get_property $end startpoint_clock]
            if {$start_clock eq "" || $start_clock eq "NULL"} {
                continue
            }
            set arrival [$end data_arrival_time]
            puts $output "output $name [get_full_name $start_clock] $delay $edge [ns $arrival] [format %.5f $load]"
            dict set clocked $name 1
        }
    }
}

# ==== Clock trees ===========================================================

# Earliest and latest arrival at the registers of each clock, macros
# included, without the derates, as the tree itself gives them. A view has no
# registers, and its tree delays are read from the Liberty.
unset_timing_derate
foreach {name clock} $clock_ports {
    if {$view_timed || [get_property [get_clocks $clock] is_generated]} {
        continue
    }
    set pins [all_registers -clock $clock -clock_pins]
    foreach edge {rise fall} {
        set time  [ns [[sta::find_clock $clock] time $edge]]
        set early {}
        set late  {}
        foreach pin $pins {
            lappend early [expr {[get_property $pin arrival_min_$edge] - $time}]
            lappend late  [expr {[get_property $pin arrival_max_$edge] - $time}]
        }
        puts $output [format "clock %s %s min %s %.5f" $name $clock $edge [tcl::mathfunc::min {*}$early]]
        puts $output [format "clock %s %s max %s %.5f" $name $clock $edge [tcl::mathfunc::max {*}$late]]
    }
}

# ==== Unclocked ports =======================================================

foreach name [concat $inputs $outputs] {
    if {![dict exists $clocked $name]} {
        puts $output "unclocked $name"
    }
}

close $output
file rename -force $::env(BLOCK_OUTPUT).part $::env(BLOCK_OUTPUT)
puts "port timing at $corner written to $::env(BLOCK_OUTPUT)"
