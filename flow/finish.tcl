# ----------------------------------------------------------------------------
# finish.tcl   Antenna check, final database, netlist, LEF and SPEF
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

open_stage $::env(FLOW_INPUT) 1

# ==== Antennas ==============================================================

# One more round of diodes and routing if the router left any violation.
check_antennas -report_file $result_dir/6_antennas.rpt
set diodes [repair_antennas $flow(diode_cell) -ratio_margin $flow(antenna_margin)]
if {[llength $diodes]} {
    detailed_route \
        -output_drc $result_dir/6_route_drc.rpt \
        -bottom_routing_layer $flow(min_signal_layer) \
        -top_routing_layer $flow(max_signal_layer)
    check_antennas -report_file $result_dir/6_antennas.rpt
}

global_connect
check_placement -verbose

# ==== Final views ===========================================================

# Database and DEF go out before extraction, which drops the router's patches.
save_stage 6_final
write_def              $result_dir/6_final.def
write_verilog          $result_dir/6_final.v
write_verilog          -include_pwr_gnd $result_dir/6_final_pg.v
write_sdc              $result_dir/6_final.sdc
write_abstract_lef     -bloat_occupied_layers $result_dir/6_final.lef
write_origins          $result_dir/6_final_origins.txt

# ==== Parasitics ============================================================

write_corner_parasitics 6_final

report_clock_latency -corner slow
report_clock_latency -corner fast
report_clock_slack "extracted"
report_design_area
