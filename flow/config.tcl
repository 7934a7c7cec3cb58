# ----------------------------------------------------------------------------
# config.tcl   Layout flow settings by stage
# ----------------------------------------------------------------------------

set design_top                rdo_core

# ==== Session ===============================================================

# Pinned, so that a run repeats exactly; FLOW_THREADS serves side runs
set flow(threads)             [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

set flow(dont_use)            {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ==== Floorplan =============================================================

# The outline is frozen where 52% of the netlist at QUEUE_DEPTH 34 put it.
# Boxes are x0 y0 x1 y1 in um, the core on the site and row grid.
set flow(die_area)            {0.0 0.0 4305.12 880.74}
set flow(core_area)           {10.08 11.34 4295.04 869.40}
set flow(hit_band)            100.0
set flow(south_band)          60.0
set flow(east_reserve)        120.0
set flow(macro_halo)          12.0
set flow(min_central_band)    200.0

set flow(pin_layer_vertical)  Metal4
set flow(pin_layer_east)      Metal3
set flow(pin_spacing)         3.84
set flow(east_pin_spacing)    7.56

set flow(lp_master)           RM_IHPSG13_1P_512x64_c2_bm_bist
set flow(eb_master)           RM_IHPSG13_2P_256x32_c2_bm_bist

# ==== Tracks and layers =====================================================

set flow(track_x_pitch)       0.48
set flow(track_y_pitch)       0.42
set flow(min_signal_layer)    Metal2
set flow(max_signal_layer)    Metal5

# ==== Power grid ============================================================

set flow(rail_width)          0.44
set flow(top_strap_width)     2.2
set flow(top_strap_pitch)     50.4
set flow(top_strap_offset)    10.0
set flow(macro_strap_width)   1.8
set flow(macro_strap_pitch)   20.16
set flow(macro_strap_offset)  6.0

# ==== Scan ==================================================================

set flow(scan_twins) {
    sg13g2_dfrbp_1    sg13g2_sdfrbp_1
    sg13g2_dfrbp_2    sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1   sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2   sg13g2_sdfrbpq_2
}
set flow(scan_chains) {
    core_clk  {0 1 2 3 4 5}
    link_clk  {6}
    ring_clk  {7}
}

# West pin of each clock's scan pin group on the south edge, in um. A group
# holds scan_in and scan_out of each of its chains, in chain order.
set flow(scan_pin_west) {
    ring_clk  2027.52
    core_clk  2154.24
    link_clk  4218.24
}

# Width of the distance bands that a chain sweeps, um
set flow(scan_band)           20.0
set flow(sync_first_stage)    {(^|\.)stage1(\[[0-9]+\])?(\$|$)}
set flow(scan_enable_delay)   4.2

# ==== Placement =============================================================

set flow(lane_buffer)         sg13g2_buf_4
set flow(port_buffer)         sg13g2_buf_2

set flow(place_density)       0.62

# Tied pins within this reach (um, Manhattan) share a tie cell, up to the
# fanout limit
set flow(tie_reach)           20.0
set flow(tie_group)           8
set flow(place_seed)          1
set flow(timing_driven)       1
set flow(channel_mouth)       60.0

# ==== Spare cells ===========================================================

# Each cluster holds the cells below, with every input tied to the level
# given. The split keeps each tie within the fanout limit of 8.
set flow(spare_cells) {
    sg13g2_nand2_1   0
    sg13g2_nor2_1    0
    sg13g2_inv_1     0
    sg13g2_buf_1     1
    sg13g2_mux2_1    1
    sg13g2_a21oi_1   1
    sg13g2_dfrbp_1   0
}
set flow(spare_ties)          {0 sg13g2_tielo 1 sg13g2_tiehi}

# Largest distance between clusters in each region, um
set flow(spare_pitch) {
    hit      400.0
    central  200.0
    south    400.0
    link     200.0
}

# ==== Clock tree ============================================================

set flow(trunk_buffer)        sg13g2_buf_16
set flow(spine_levels)        3
set flow(cts_buffers)         {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set flow(cts_root_buffer)     sg13g2_buf_16
set flow(cts_cluster_size)    8
set flow(cts_cluster_diameter) 60
set flow(cts_max_skew)        0.4
set flow(clock_delay_buffer)  sg13g2_buf_8
set flow(clock_gate_cell)     sg13g2_slgcp_1
set flow(gate_tap_offset)     10.0
set flow(gate_buffer)         sg13g2_buf_2
set flow(gate_group)          8
set flow(tap_balance)         0.06
set flow(tap_pad_rounds)      6
set flow(gate_balance)        0.04
set flow(gate_pad_buffer)     sg13g2_buf_1
set flow(gate_pad_rounds)     6
set flow(macro_clock_lead)    0.45
set flow(macro_clock_steps)   8
set flow(macro_read_slack)    0.10
set flow(fwd_delay_cell)      sg13g2_buf_1
set flow(fwd_delay_steps)     8

# Clock nets above the leaf level of core_clk and link_clk keep twice the
# spacing of their layer. Leaf nets, which end at register and SRAM clock
# pins, keep the default rule.
set flow(clock_rule)          clock_double_spacing
set flow(clock_rule_spacing)  *2
set flow(clock_rule_roots)    {core_clk link_clk}

# Each spine net that feeds the hit band crosses the latency pipeline row in
# a channel of its own, up to a buffer at the channel's north mouth, on the
# vertical Metal4 and the horizontal Metal5.
set flow(crossing_buffer)     sg13g2_buf_16
set flow(crossing_layers)     Metal4-Metal5
set flow(crossing_mouth)      6.0

# ==== Timing repair =========================================================

set flow(setup_margin)        0.0
set flow(hold_margin)         0.05

# The SRAM inputs keep 0.1 ns of hold margin. A pin's uncertainty replaces
# that of its clock (0.05 ns), so theirs is set to both.
set flow(macro_hold_uncertainty) 0.10

# ==== Crosstalk repair ======================================================

# A driver on a path that misses under the estimate is strengthened when its
# edge at the slow corner is slower than this, in ns
set flow(eco_exposed_slew)    0.40
set flow(eco_driver_buffer)   sg13g2_buf_4
set flow(eco_driver_rounds)   6

# ==== Routing ===============================================================

set flow(layer_adjustment)    {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# fwd_clk is shielded from its output buffer to its pin by supply wires on
# the tracks either side
set flow(shielded_ports)      {fwd_clk}
set flow(antenna_margin)      30
set flow(fill_cells)          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set flow(diode_cell)          sg13g2_antennanp
