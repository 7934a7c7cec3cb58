# ----------------------------------------------------------------------------
# crosstalk_figures.tcl   Worst slack by class of end point
# ----------------------------------------------------------------------------

source [file dirname [info script]]/read_corner.tcl

# ==== Classes ===============================================================

set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set clock_gate_cell sg13g2_slgcp_1

set link_ports [get_ports {lane_out[*] fwd_clk}]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} {
            lappend clock_ports [get_full_name $source]
        }
    }
}

set input_ports [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
}]
set output_ports [lmap port [all_outputs] {
    if {[get_full_name $port] in {fwd_clk lane_out[0] lane_out[1] lane_out[2] lane_out[3]}} continue
    set port
}]

set macro_inputs {}
foreach master $macro_masters {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master"]] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
            lappend macro_inputs $pin
        }
    }
}

set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $clock_gate_cell"] \
                      -filter "lib_pin_name == GATE"]

set registers [all_registers -edge_triggered]
set register_ends [lmap pin [concat [all_registers -edge_triggered -data_pins] [all_registers -edge_triggered -async_pins]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
    set pin
}]

# Each class is a list of selections given to the path search
set classes [list \
    "lanes and fwd_clk" [list [list -to $link_ports]] \
    "SRAM inputs"       [list [list -to $macro_inputs]] \
    "ports"             [list [list -from $input_ports] [list -to $output_ports]] \
    "clock gates"       [list [list -to $gate_enables]] \
    "core logic"        [list [list -from $registers -to $register_ends]] \
    "all end points"    [list {}]]

# ==== Figures ===============================================================

proc worst_path {delay selection} {
    set paths [find_timing_paths -path_delay $delay {*}$selection -sort_by_slack -group_path_count 1]
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

proc failing_ends {delay selection} {
    set ends {}
    foreach path [find_timing_paths -path_delay $delay {*}$selection -slack_max 0.0 \
                      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set ends [get_full_name [get_property $path endpoint]] 1
    }
    dict size $ends
}

set output [open $::env(CHECK_FIGURES) w]
puts $output [join {class check slack failing endpoint startpoint} "\t"]
foreach {class selections} $classes {
    foreach {check delay} {setup max hold min} {
        set worst ""
        set failing 0
        foreach selection $selections {
            set path [worst_path $delay $selection]
            if {$path ne "" && ($worst eq "" || [get_property $path slack] < [get_property $worst slack])} {
                set worst $path
            }
            incr failing [failing_ends $delay $selection]
        }
        # Case analysis leaves some classes untimed in shift mode
        if {$worst eq ""} {
            if {$class eq "all end points"} {
                puts "FAIL: no $check path is timed"
                exit 1
            }
            puts $output [join [list $class $check none 0 - -] "\t"]
            continue
        }
        puts $output [join [list $class $check [format %.4f [get_property $worst slack]] $failing \
                                [get_full_name [get_property $worst endpoint]] \
                                [get_full_name [get_property $worst startpoint]]] "\t"]
    }
}
close $output
puts "slack by class at $corner written to $::env(CHECK_FIGURES)"
