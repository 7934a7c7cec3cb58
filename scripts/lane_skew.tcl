# ----------------------------------------------------------------------------
# lane_skew.tcl   Lane changes against the fwd_clk edge at the pins
# ----------------------------------------------------------------------------

source [file dirname [info script]]/read_corner.tcl

set lanes  [get_ports {lane_out[*]}]
set output $::env(CHECK_OUTPUT)

# ==== fwd_clk edge ==========================================================

# Arrivals count from the rising link_clk edge that launches the lanes and
# carry the constraints' OCV derates.
set fwd_pin   [sta::get_port_pin [get_ports fwd_clk]]
set fwd_early [get_property $fwd_pin arrival_min_rise]
set fwd_late  [get_property $fwd_pin arrival_max_rise]

# Pins from the fwd_clk port back through its buffer and gate, along the
# clock, up to the link_clk port
set fwd_pins {}
set net [get_nets fwd_clk]
while {$net ne ""} {
    set driver ""
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        }
    }
    if {$driver eq ""} {
        break
    }
    lappend fwd_pins [get_full_name $driver]
    set inputs {}
    set clocks {}
    foreach pin [get_pins -of_objects [get_cells -of_objects $driver]] {
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
            if {[get_property $pin is_clock]} {
                lappend clocks $pin
            }
        }
    }
    set net ""
    if {[llength $clocks] == 1 || [llength $inputs] == 1} {
        set input [lindex [expr {[llength $clocks] == 1 ? $clocks : $inputs}] 0]
        lappend fwd_pins [get_full_name $input]
        set net [get_nets -of_objects $input]
    }
}

# ==== Lanes =================================================================

# The derates act on the link_clk branch that the lane flops and the fwd_clk
# gate share as well. That part is one wire and one buffer chain, so its
# early-late spread at the last shared pin is taken back, as timing does
# with clock reconvergence pessimism.
set file [open $output w]
puts $file "# corner lane earliest latest fwd_early fwd_late shared shared_spread"
foreach port $lanes {
    set name [get_full_name $port]
    set pin  [sta::get_port_pin $port]

    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    set late  [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]

    set lane_path [lindex [find_timing_paths -to $port -path_delay max] 0]
    set shared ""
    foreach lane_pin [[$lane_path path] pins] {
        if {[get_full_name $lane_pin] in $fwd_pins} {
            set shared $lane_pin
            break
        }
    }
    if {$shared eq ""} {
        puts "FAIL: $name and fwd_clk share no link_clk pin"
        exit 1
    }
    set spread [expr {[get_property $shared arrival_max_rise] - [get_property $shared arrival_min_rise]}]

    set earliest [expr {$early - $fwd_late + $spread}]
    set latest   [expr {$late - $fwd_early - $spread}]
    puts $file [format "%s %s %.4f %.4f %.4f %.4f %s %.4f" $corner $name $earliest $latest \
                    $fwd_early $fwd_late [get_full_name $shared] $spread]
}
close $file
puts "lane offsets at $corner written to $output"
