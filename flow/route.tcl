# ----------------------------------------------------------------------------
# route.tcl   Global routing, repair, fill and detailed routing
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

open_stage $::env(FLOW_INPUT) 1

# ==== Global routing ========================================================

# Metal2 is held back most, since the rails' vias and the pin access crowd it.
foreach {layer adjustment} $flow(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Without -allow_congestion an overflow that remains ends the stage here.
global_route -congestion_report_file $result_dir/5_congestion.rpt

estimate_parasitics -global_routing
report_clock_slack "at global route"

# ==== Repair on global routes ===============================================

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin)
detailed_placement
global_route -end_incremental -congestion_report_file $result_dir/5_congestion_repair.rpt

repair_antennas $flow(diode_cell) -ratio_margin $flow(antenna_margin)
check_placement -verbose

estimate_parasitics -global_routing
report_clock_slack "after repair on global routes"

# ==== Fill ==================================================================

# Fill goes in before detailed routing. Decap cells stay out because they
# break the Metal1 spacing rule M1.b.
filler_placement $flow(fill_cells)
global_connect

# ==== Detailed routing ======================================================

detailed_route \
    -output_drc $result_dir/5_route_drc.rpt \
    -bottom_routing_layer $flow(min_signal_layer) \
    -top_routing_layer $flow(max_signal_layer)

flow_hook routed

check_antennas -report_file $result_dir/5_route_antennas.rpt

save_stage 5_route
