# ----------------------------------------------------------------------------
# rdo_core_shift.sdc   Scan test constraints of rdo_core, shift and capture
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

# The tester drives all three clocks at 25 MHz from one timing generator, with
# their rising edges together at the pins, so they are timed as related clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name link_clk -period 40.0 [get_ports link_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.4  [get_clocks link_clk]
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

# Test mode bypasses the reset synchronizers, holds the SRAMs disabled and
# opens the fwd_clk gate
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# core_clk ports
# ============================================================================

# With the synchronizers bypassed each reset pin clears its domain directly,
# so it is timed as an input of that domain.
set core_outside [at_mean_arrival core_clk]

set core_inputs  [get_ports {core_rst_n hit_in[*] trig_valid trig_tag[*] trig_bcr rd_valid rd_regional rd_tag[*] rd_quarter[*]
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {trig_ready rd_full_ready rd_regional_ready
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

set_input_delay  {*}$core_outside -max 10.0 $core_inputs
set_input_delay  {*}$core_outside -min  0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min  0.0 $core_outputs

# ============================================================================
# link_clk ports
# ============================================================================

set link_outside [at_mean_arrival link_clk]

# With test_mode high the fwd_clk gate is open, so fwd_clk is plain link_clk
# data here and takes the budget of the lanes.
set link_inputs  [get_ports {link_rst_n scan_in[6]}]
set link_outputs [get_ports {lane_out[*] fwd_clk scan_out[6]}]

set_input_delay  {*}$link_outside -max 10.0 $link_inputs
set_input_delay  {*}$link_outside -min  0.0 $link_inputs
set_output_delay {*}$link_outside -max 10.0 $link_outputs
set_output_delay {*}$link_outside -min  0.0 $link_outputs

# ============================================================================
# ring_clk ports
# ============================================================================

set ring_outside [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_rst_n ring_in scan_in[7]}]
set ring_outputs [get_ports {ring_out scan_out[7]}]

set_input_delay  {*}$ring_outside -max 10.0 $ring_inputs
set_input_delay  {*}$ring_outside -min  0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 10.0 $ring_outputs
set_output_delay {*}$ring_outside -min  0.0 $ring_outputs

# ============================================================================
# Scan enable
# ============================================================================

# scan_en is left free, so that shift (scan_en 1) and capture (scan_en 0) are
# both timed. It selects the scan input of every flop, so it is an input of
# each domain.
set_input_delay  {*}$core_outside -max 10.0 [get_ports scan_en]
set_input_delay  {*}$core_outside -min  0.0 [get_ports scan_en]
set_input_delay  {*}$link_outside -max 10.0 -add_delay [get_ports scan_en]
set_input_delay  {*}$link_outside -min  0.0 -add_delay [get_ports scan_en]
set_input_delay  {*}$ring_outside -max 10.0 -add_delay [get_ports scan_en]
set_input_delay  {*}$ring_outside -min  0.0 -add_delay [get_ports scan_en]

# ============================================================================
# Static inputs
# ============================================================================

# chip_id is a board strap that never changes while the clocks run. It is
# bounded only to keep its wires short and the registers that read it timed.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {chip_id[*]}]
# A strap has no hold relation to any clock
set_false_path -hold -from [get_ports {chip_id[*]}]

# ============================================================================
# Paths between domains
# ============================================================================

# Setup between domains is the plain one-period check, since data from another
# domain is launched at a shift edge and taken at a capture pulse at least one
# tester period later.

# A capture cycle pulses one clock only, so no edge launches data into one
# domain and captures it in another. At the shift edges that the clocks share,
# every flop takes its scan input.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
# Same capture rule, link_clk into core_clk
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
# Same capture rule, ring_clk into core_clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same capture rule, core_clk into ring_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Same capture rule, scan_en timed on link_clk into ring_clk flops
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks ring_clk]
# Same capture rule, scan_en timed on ring_clk into link_clk flops
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks link_clk]
