# ----------------------------------------------------------------------------
# route.tcl   Global routing, repair, fill and detailed routing
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

open_stage $::env(FLOW_INPUT) 1

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ==== Shields ===============================================================

# Supply wires run on the tracks either side of each shielded port's pin
# track, from its output buffer to the die edge. The pin tracks lie one track
# above a row boundary, so the lower shield runs over that row's rail, whose
# net the shields take. An upright Metal2 strap just outside the core joins
# both to a short extension of that rail, clear of every cell.
proc rail_net {y x} {
    foreach name {VSS VDD} {
        foreach swire [[$::block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} {
                    continue
                }
                if {[$box yMin] <= $y && [$box yMax] >= $y && [$box xMin] <= $x && [$box xMax] >= $x} {
                    return [$::block findNet $name]
                }
            }
        }
    }
    error "no rail at [ord::dbu_to_microns $y] um"
}

set core_x1    [[$block getCoreArea] xMax]
set die_x1     [[$block getDieArea] xMax]
set pitch      [ord::microns_to_dbu $flow(track_y_pitch)]
set strap_x    [expr {(($core_x1 + [ord::microns_to_dbu 0.3]) / [ord::microns_to_dbu $flow(track_x_pitch)] + 1) \
                          * [ord::microns_to_dbu $flow(track_x_pitch)]}]
set metal1     [$tech findLayer Metal1]
set metal2     [$tech findLayer Metal2]
set rail_half  [expr {[ord::microns_to_dbu $flow(rail_width)] / 2}]
set via1       [$tech findVia Via1_YY]
set via2       [$tech findVia Via2_YX]
foreach port $flow(shielded_ports) {
    set bterm   [$block findBTerm $port]
    set pin     [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer   [$pin getTechLayer]
    set pin_y   [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set rail_y  [expr {$pin_y - $pitch}]
    set upper_y [expr {$pin_y + $pitch}]
    set output  [lindex [lmap iterm [[$bterm getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
    }] 0]
    set start_x [expr {[[$output getBBox] xMax] + [ord::microns_to_dbu 0.5]}]
    set net     [rail_net $rail_y [expr {$core_x1 - 1}]]
    set shield  [odb::dbSWire_create $net ROUTED]
    set half    [expr {[$layer getWidth] / 2}]
    set strap_half [expr {[$metal2 getWidth] / 2}]

    foreach y [list $rail_y $upper_y] {
        odb::dbSBox_create $shield $layer $start_x [expr {$y - $half}] [expr {$die_x1 - $half}] [expr {$y + $half}] STRIPE
        odb::dbSBox_create $shield $via2 $strap_x $y STRIPE
    }
    odb::dbSBox_create $shield $metal1 [expr {$core_x1 - $rail_half}] [expr {$rail_y - $rail_half}] \
        [expr {$strap_x + $rail_half}] [expr {$rail_y + $rail_half}] STRIPE
    odb::dbSBox_create $shield $via1 $strap_x $rail_y STRIPE
    odb::dbSBox_create $shield $metal2 [expr {$strap_x - $strap_half}] [expr {$rail_y - $strap_half}] \
        [expr {$strap_x + $strap_half}] [expr {$upper_y + $strap_half}] STRIPE
    puts [format "shield: %s on %s from %.2f um to the die edge at y %.2f and %.2f um" $port [$net getName] \
              [ord::dbu_to_microns $start_x] [ord::dbu_to_microns $rail_y] [ord::dbu_to_microns $upper_y]]
}

# ==== Clock crossings =======================================================

# The spine nets that cross the latency pipeline row and the nets of their
# crossing buffers keep to their planned layers and are routed first.
set crossing_nets [lmap net [$block getNets] {
    if {![regexp {^core_clk_(spine1_[0-9]+|crossing[0-9]+)_net$} [$net getName]]} continue
    $net getName
}]
flow_hook clock_crossings

# ==== Global routing ========================================================

# The router writes a congestion report only where it finds overflow
file delete -force {*}[glob -nocomplain $result_dir/5_congestion*.rpt]

# Metal2 is held back most, since the rails' vias and the pin access crowd it.
foreach {layer adjustment} $flow(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router accepts a route over the adjusted capacity where free tracks
# remain, so the overflow is read back before detailed routing below.
global_route -congestion_report_file $result_dir/5_congestion.rpt

estimate_parasitics -global_routing
report_clock_slack "at global route"

# ==== Repair on global routes ===============================================

global_route -start_incremental
repair_design
mark_added route_design
repair_timing -setup -setup_margin $flow(setup_margin)
mark_added route_setup
repair_timing -hold -hold_margin $flow(hold_margin)
mark_added route_hold
detailed_placement
global_route -end_incremental -congestion_report_file $result_dir/5_congestion_repair.rpt

repair_antennas $flow(diode_cell) -ratio_margin $flow(antenna_margin)
mark_added route_antennas
check_placement -verbose

# The incremental session reroutes only the nets that changed, in a few
# passes, and leaves some of its overflow at the macro corners. A full route
# with every pass clears it, and detailed routing starts only with none.
file delete -force $result_dir/5_congestion_final.rpt
global_route -congestion_report_file $result_dir/5_congestion_final.rpt
set overflow 0
if {[file exists $result_dir/5_congestion_final.rpt]} {
    set file [open $result_dir/5_congestion_final.rpt]
    set overflow [regexp -all -line {^violation type:} [read $file]]
    close $file
}
if {$overflow} {
    error "$overflow gcell edges over capacity before detailed routing, see 5_congestion_final.rpt"
}

estimate_parasitics -global_routing
report_clock_slack "after repair on global routes"

# ==== Fill ==================================================================

# Fill goes in before detailed routing. Decap cells stay out because they
# break the Metal1 spacing rule M1.b.
filler_placement $flow(fill_cells)
global_connect
mark_added route_fill

# ==== Detailed routing ======================================================

detailed_route \
    -output_drc $result_dir/5_route_drc.rpt \
    -bottom_routing_layer $flow(min_signal_layer) \
    -top_routing_layer $flow(max_signal_layer) \
    {*}[flow_hook detailed_route_options]

flow_hook routed
mark_added routed_repair

check_antennas -report_file $result_dir/5_route_antennas.rpt

save_stage 5_route
