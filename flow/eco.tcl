# ----------------------------------------------------------------------------
# eco.tcl   Crosstalk repair on the routed database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

# Each pass repairs one mode at one corner with the sign-off's constraints,
# as the estimate reads them. A session with both corners gave the fast
# corner hold slack that a session of its own did not see.
set mode $::env(FLOW_ECO_MODE)
set pass $::env(FLOW_ECO_PASS)

read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $::env(FLOW_SHIFT_SDC) : $::env(FLOW_SDC)}]
flow_hook constraints
set_parasitics

set block [ord::get_db_block]

# Extraction of the routed wires, one file for each corner
write_corner_parasitics ${pass}_input
report_clock_slack "plain, before the ECO"

# ==== Snapshot ==============================================================

proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# ==== Repair under the crosstalk estimate ===================================

# The coupling model goes on for this stage alone. Setup is repaired first
# by sizing the drivers of the late paths, then by buffers that cut their
# long parallel runs; hold by delay on the paths that crosstalk makes early.
flow_hook crosstalk_on
report_clock_slack "crosstalk estimate, before the ECO"

global_route -start_incremental

# A driver whose edge is slow on a path that misses leaves its net exposed to
# its neighbours. A buffer or inverter takes a larger size, any other cell a
# buffer behind it that drives the net.
proc exposed_drivers {} {
    set drivers {}
    foreach {delay corner} {max slow min slow} {
        foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0.0 \
                          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
                    continue
                }
                if {[get_property $pin slew_max] > $::flow(eco_exposed_slew)} {
                    dict set drivers [get_full_name $pin] $pin
                }
            }
        }
    }
    dict values $drivers
}

proc strengthen {pins} {
    set sized 0
    set buffered 0
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        set inst [$::block findInst [get_full_name $cell]]
        if {[$inst isDoNotTouch] || [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getSigType] eq "CLOCK"} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(sg13g2_(buf|inv))_([0-9]+)$} $master -> family kind size] && $size < 8} {
            replace_cell $inst ${family}_[expr {$size * 4}]
            incr sized
            continue
        }
        lassign [$inst getLocation] x y
        set net [get_nets -of_objects $pin]
        insert_buffer -buffer_cell $::flow(eco_driver_buffer) -net $net \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_driver -net_name eco_driver_net
        incr buffered
    }
    puts "eco: $sized drivers sized up, $buffered buffered"
}

for {set round 1} {$mode eq "func" && "slow" in $corners && $round <= $flow(eco_driver_rounds)} {incr round} {
    set pins [exposed_drivers]
    puts "eco round $round: [llength $pins] exposed drivers on paths that miss"
    if {![llength $pins]} {
        break
    }
    strengthen $pins
    mark_added ${pass}_driver
    report_clock_slack "crosstalk estimate, after driver round $round"
}

repair_timing -hold -hold_margin 0.0 {*}[flow_hook eco_hold_options]
mark_added ${pass}_hold
report_clock_slack "crosstalk estimate, after the repair"

# The plain reading keeps the margins of the flow in functional mode, and
# meets hold in shift mode
flow_hook crosstalk_off
if {$mode eq "func"} {
    set_clock_uncertainty -hold $flow(macro_hold_uncertainty) [macro_clock_pins]
    if {"slow" in $corners} {
        repair_timing -setup -setup_margin $flow(setup_margin)
    }
    repair_timing -hold -hold_margin $flow(hold_margin) {*}[flow_hook eco_hold_options]
} else {
    repair_timing -hold -hold_margin 0.0 {*}[flow_hook eco_hold_options]
}
mark_added ${pass}_plain
report_clock_slack "plain, after the repair"

# ==== Legalization ==========================================================

# Only new and resized cells move
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}

# ==== Changes ===============================================================

# Every new, moved or resized cell is listed with its step, and the wires of
# its nets are routed again.
set changes [open $result_dir/${pass}_changes.txt w]
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        set old [dict get $before $name]
        if {$old eq [cell_state $inst]} {
            continue
        }
        set change [expr {[lindex $old 0] ne [[$inst getMaster] getName] ? "resized" : "moved"}]
        puts $changes "$name $change [lindex $old 0] [[$inst getMaster] getName]"
    } else {
        set step [odb::dbStringProperty_find $inst added]
        puts $changes "$name added [$step getValue] [[$inst getMaster] getName]"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}
close $changes
dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental -congestion_report_file $result_dir/${pass}_congestion.rpt

# ==== Routing and fill ======================================================

detailed_route \
    -output_drc $result_dir/${pass}_drc.rpt \
    -bottom_routing_layer $flow(min_signal_layer) \
    -top_routing_layer $flow(max_signal_layer)
check_antennas -report_file $result_dir/${pass}_antennas.rpt

filler_placement $flow(fill_cells)
global_connect
check_placement -verbose

save_stage $pass
