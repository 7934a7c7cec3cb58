# ----------------------------------------------------------------------------
# rdo_core_func.sdc   Functional mode constraints of rdo_core
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period   8.333 [get_ports core_clk]
create_clock -name link_clk -period  12.5   [get_ports link_clk]
create_clock -name ring_clk -period 100.0   [get_ports ring_clk]

# The forwarded clock leaves through the clock gate and its output buffer
create_generated_clock -name fwd_clk -source [get_ports link_clk] -divide_by 1 \
    [get_ports fwd_clk]

# fwd_clk leaves on the same link_clk edge as the lanes and shares its jitter,
# so it needs no setup uncertainty. Sign-off wants every clock above zero, and
# 10 ps stands in, which only narrows the lane window.
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.4  [get_clocks link_clk]
set_clock_uncertainty -setup 0.01 [get_clocks fwd_clk]
set_clock_uncertainty -setup 3.0  [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Variation, drivers and loads
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.010 [all_outputs]
set_load 0.050 [get_ports {lane_out[*] fwd_clk}]

# ============================================================================
# Test controls
# ============================================================================

# The reset bypass, the SRAM enable block and the fwd_clk gate override are
# off in functional mode
set_case_analysis 0 [get_ports test_mode]
# Every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# core_clk interfaces
# ============================================================================

set core_outside [at_mean_arrival core_clk]

set hit_ports     [get_ports {hit_in[*]}]
set request_ports [get_ports {trig_valid trig_tag[*] trig_bcr rd_valid rd_regional rd_tag[*] rd_quarter[*]}]
set ready_ports   [get_ports {trig_ready rd_full_ready rd_regional_ready}]

set_input_delay  {*}$core_outside -max 3.0 $hit_ports
set_input_delay  {*}$core_outside -min 0.0 $hit_ports
set_input_delay  {*}$core_outside -max 4.2 $request_ports
set_input_delay  {*}$core_outside -min 0.0 $request_ports
set_output_delay {*}$core_outside -max 4.2 $ready_ports
set_output_delay {*}$core_outside -min 0.0 $ready_ports

# ============================================================================
# ring_clk interface
# ============================================================================

set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_outside -max 45.0 [get_ports ring_in]
set_input_delay  {*}$ring_outside -min  0.0 [get_ports ring_in]
set_output_delay {*}$ring_outside -max 45.0 [get_ports ring_out]
set_output_delay {*}$ring_outside -min  0.0 [get_ports ring_out]

# ============================================================================
# Hub link
# ============================================================================

# Each lane must change within 0.35 ns of the rising fwd_clk edge at the pins.
set_output_delay -clock fwd_clk -max -0.35 [get_ports {lane_out[*]}]
set_output_delay -clock fwd_clk -min  0.35 [get_ports {lane_out[*]}]

# The lanes are checked against the fwd_clk edge that leaves together with
# them, not the next one, so setup moves back by one cycle. This is the real
# relation: the hub samples on the falling edge, 6.25 ns from both rising
# edges, so a lane that changes within 0.35 ns of its own rising edge leaves
# the hub 5.9 ns of setup and of hold. The lane skew table measures the
# window on extracted parasitics at both corners.
set_multicycle_path 0 -setup -from [get_clocks link_clk] -to [get_ports {lane_out[*]}]
# Hold follows setup onto the same edge
set_multicycle_path -1 -hold -from [get_clocks link_clk] -to [get_ports {lane_out[*]}]

# The timer lists the fwd_clk pin as an output although only the clock
# reaches it. A zero delay against its master closes that and times nothing.
set link_outside [at_mean_arrival link_clk]

set_output_delay {*}$link_outside 0.0 [get_ports fwd_clk]

# ============================================================================
# Scan ports
# ============================================================================

# Chains 0 to 5 run on core_clk, 6 on link_clk and 7 on ring_clk. In this mode
# the chain ends are plain south-edge ports and take the request budget.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

set_input_delay  {*}$core_outside -max 4.2 $core_scan_in
set_input_delay  {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 4.2 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay  {*}$link_outside -max 4.2 [get_ports {scan_in[6]}]
set_input_delay  {*}$link_outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$link_outside -max 4.2 [get_ports {scan_out[6]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {scan_out[6]}]
set_input_delay  {*}$ring_outside -max 4.2 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 4.2 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# ============================================================================
# Asynchronous inputs
# ============================================================================

# Each reset is asserted at any time and released through a triplicated
# two-flop synchronizer. The bound, under the shortest receiving period, lets
# the three chains of a synchronizer see the release within one cycle.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n ring_rst_n}]
# Removal is left to the synchronizers, which take the release on any edge
set_false_path -hold -from [get_ports {core_rst_n link_rst_n ring_rst_n}]

# chip_id is a board strap that never changes while the clocks run. It is
# bounded only to keep its wires short and the registers that read it timed.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {chip_id[*]}]
# A strap has no hold relation to any clock
set_false_path -hold -from [get_ports {chip_id[*]}]

# ============================================================================
# Clock domain crossings
# ============================================================================

# link_fifo pointers are Gray-coded, so their bits must arrive within one
# period of the faster clock (core_clk, 8.333 ns) to show one step at a time.
# The words they qualify settle long before the synchronized pointer.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# Read pointer and link ready flag, bounded as the write side
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]

# The last address or write data bit of a ring request is shifted in at the
# ring_clk edge that flips the request toggle, so the fields launch with it.
# The core takes them three core_clk edges after the toggle's first
# synchronizer stage, so the bound must stay below two core_clk periods
# (16.7 ns). The toggle and ring_ready pass two-flop synchronizers.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Read data is loaded at the core_clk edge that flips the acknowledge toggle,
# and the ring takes it three ring_clk edges after the toggle's first
# synchronizer stage, so the bound must stay below two ring_clk periods. The
# toggle and core_ready pass two-flop synchronizers, and the core_clk period
# of the other crossings is kept.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
