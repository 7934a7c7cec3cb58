# ----------------------------------------------------------------------------
# synth.tcl   gatesyn synthesis script of rdo_core
# ----------------------------------------------------------------------------

# Arguments from tools.mk
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]

set_thread_count 4

# ============================================================================
# Libraries, slow corner
# ============================================================================

# Cells first, since the first library sets the units
set kit     $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner  slow_1p08V_125C
set macros  {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}

# Without the technology LEF the library's wire load model is used, which
# inflates a block of this size badly.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Pads, clock gates, latches, delay cells, bus holders, tristates, fill and
# scan flops are placed by hand or by the layout flow, never by synthesis.
# dfrbp_2 is barred as in the kit's own flow setup.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_dlygate*
    sg13g2_sighold
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_sdf*
    sg13g2_dfrbp_2
    sg13g2_antennanp
    sg13g2_decap_*
    sg13g2_fill_*
}

# ============================================================================
# Registers and design rules
# ============================================================================

# Triplicated registers and synchronizer chains look equal from reset on.
# Keep every register under its source name, in its stored polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -off

# The unit breakdown keeps the named modules apart
if {[info exists env(SYNTH_UNITS)]} {
    set_keep_hierarchy {*}$env(SYNTH_UNITS)
}

# ============================================================================
# Design and constraints
# ============================================================================

read_rtl -top rdo_core -language 1364-2005 {*}$rtl_files

read_sdc -read_dir /opt/signoff $sdc_file

# The lanes leave straight from their flops, and only the layout can match
# fwd_clk to them. With ideal clocks they look late by a clock-to-output,
# which would only pull the link_clk logic tighter for nothing.
set_false_path -to [get_ports {lane_out[*]}]

# ============================================================================
# Synthesis and results
# ============================================================================

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

write_netlist $out_dir/rdo_core.v
write_register_record $out_dir/rdo_core.registers.tsv

report_results                              > $out_dir/rdo_core.results.txt
report_cell_usage                           > $out_dir/rdo_core.cells.txt
report_worst_slack -max                     > $out_dir/rdo_core.slack.txt
report_checks -group_path_count 5 -digits 3 > $out_dir/rdo_core.paths.txt
report_check_types -violators               > $out_dir/rdo_core.checks.txt
