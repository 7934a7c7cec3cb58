# ----------------------------------------------------------------------------
# lane_skew.tcl   Lane and fwd_clk arrivals at the pins, one corner
# ----------------------------------------------------------------------------

source [file dirname [info script]]/read_corner.tcl

set output $::env(CHECK_OUTPUT)
set lanes  {lane_out[0] lane_out[1] lane_out[2] lane_out[3]}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc driver_of {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            return $pin
        }
    }
    return ""
}

proc input_of {cell} {
    set inputs [lmap pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ne "input"} continue
        set pin
    }]
    set clocks [lmap pin $inputs {
        if {![get_property $pin is_clock]} continue
        set pin
    }]
    if {[llength $clocks] == 1} {
        return [lindex $clocks 0]
    }
    if {[llength $inputs] == 1} {
        return [lindex $inputs 0]
    }
    return ""
}

proc cell_name {pin} {
    set cell [get_cells -of_objects $pin]
    list [get_full_name $cell] [get_property [get_lib_cells -of_objects $cell] name]
}

proc edges {pin} {
    lmap property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
        get_property $pin $property
    }
}

# ==== fwd_clk ===============================================================

# Pins from the fwd_clk port back through its buffers and gate, along the
# clock, up to the link_clk port. The gate is its launching cell.
set fwd_port [get_ports fwd_clk]
set fwd_pin  [sta::get_port_pin $fwd_port]
set fwd_pins {}
set launch   ""
set net      [get_nets -of_objects $fwd_pin]
while {$net ne ""} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        break
    }
    lappend fwd_pins [get_full_name $driver]
    set input [input_of [get_cells -of_objects $driver]]
    if {$input eq ""} {
        break
    }
    lappend fwd_pins [get_full_name $input]
    if {$launch eq "" && [get_property $input is_clock] && ![regexp {_(buf|inv)_} [lindex [cell_name $input] 1]]} {
        set launch $input
    }
    set net [get_nets -quiet -of_objects $input]
}
if {$launch eq ""} {
    fail "no clock gate on the path from link_clk to fwd_clk"
}

# ==== Rows ==================================================================

# Arrivals count from the link_clk edge that launches them and carry the
# constraints' derates.
set rows {}
foreach name [concat $lanes fwd_clk] {
    set port [get_ports $name]
    set pin  [sta::get_port_pin $port]
    set pin_net [get_nets -of_objects $pin]
    set buffer_out [driver_of $pin_net]
    if {$buffer_out eq ""} {
        fail "nothing drives $name"
    }
    set buffer_in [input_of [get_cells -of_objects $buffer_out]]
    if {$buffer_in eq ""} {
        fail "the driver of $name, [get_full_name $buffer_out], has no single input"
    }
    set source_net [get_nets -of_objects $buffer_in]

    set shared_name -
    set spread 0.0
    if {$name eq "fwd_clk"} {
        set start $launch
    } else {
        set path [lindex [find_timing_paths -to $port -path_delay max] 0]
        if {$path eq ""} {
            fail "no timed path reaches $name"
        }
        set start [input_of [get_cells -of_objects [get_property $path startpoint]]]
        if {$start eq "" || ![get_property $start is_clock]} {
            fail "the launching cell of $name has no single clock pin"
        }

        # The derates act on the link_clk branch that the lane flops and the
        # fwd_clk gate share as well. That part is one wire and one buffer
        # chain, so its early-late spread at the last shared pin is taken
        # back, as timing does with clock reconvergence pessimism.
        set shared ""
        foreach path_pin [[$path path] pins] {
            if {[get_full_name $path_pin] in $fwd_pins && ($shared eq ""
                    || [get_property $path_pin arrival_max_rise] > [get_property $shared arrival_max_rise])} {
                set shared $path_pin
            }
        }
        if {$shared eq ""} {
            fail "$name and fwd_clk share no link_clk pin"
        }
        set shared_name [get_full_name $shared]
        set spread [expr {[get_property $shared arrival_max_rise] - [get_property $shared arrival_min_rise]}]
    }

    lassign [edges $pin] rise_early rise_late fall_early fall_late
    lassign [cell_name $start] launch_cell launch_master
    lassign [cell_name $buffer_out] buffer_cell buffer_master
    lappend rows [list $name $launch_cell $launch_master [get_property $start arrival_max_rise] \
                      $buffer_cell $buffer_master [get_full_name $source_net] [get_full_name $pin_net] \
                      $rise_early $rise_late $fall_early $fall_late $shared_name $spread]
}

# fwd_clk falls on the falling link_clk edge, so that edge, as it arrives at
# the link_clk port, is taken off
set source_pin [sta::get_port_pin [get_ports link_clk]]
set fall_edge  [get_property $source_pin arrival_max_fall]
if {abs($fall_edge - [get_property $source_pin arrival_min_fall]) > 1e-6} {
    fail "the falling link_clk edge arrives at its port over a range"
}
set last [lindex $rows end]
lset rows end 10 [expr {[lindex $last 10] - $fall_edge}]
lset rows end 11 [expr {[lindex $last 11] - $fall_edge}]

# ==== Arrival file ==========================================================

set file [open $output w]
puts $file "# corner $corner, parasitics $spef, times in ns from the launching link_clk edge, fwd_clk fall from the falling edge"
puts $file [join {output launch_cell launch_master launch_clock buffer_cell buffer_master source_net pin_net
                  rise_early rise_late fall_early fall_late shared_pin shared_spread corner} "\t"]
foreach row $rows {
    foreach index {3 8 9 10 11 13} {
        lset row $index [format %.4f [lindex $row $index]]
    }
    puts $file [join [concat $row $corner] "\t"]
}
close $file
puts "lane and fwd_clk arrivals at $corner written to $output"
