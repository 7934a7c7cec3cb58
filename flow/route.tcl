# ----------------------------------------------------------------------------
# route.tcl   Global routing, repair, fill and detailed routing
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

open_stage $::env(FLOW_INPUT) 1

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
    -top_routing_layer $flow(max_signal_layer)

flow_hook routed
mark_added routed_repair

check_antennas -report_file $result_dir/5_route_antennas.rpt

save_stage 5_route
