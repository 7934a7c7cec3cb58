// ----------------------------------------------------------------------------
// files.f   Sources of the top-level testbench
// ----------------------------------------------------------------------------

-DFUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/clock_gate.v
rtl/cluster_fifo.v
rtl/cluster_slice.v
rtl/config_regs.v
rtl/config_ring.v
rtl/crossing_timer.v
rtl/domain_ready.v
rtl/encoder_8b10b.v
rtl/event_buffer.v
rtl/free_list.v
rtl/gated_register.v
rtl/hit_stage.v
rtl/latency_pipeline.v
rtl/link_arbiter.v
rtl/link_fifo.v
rtl/link_tx.v
rtl/packet_builder.v
rtl/packet_queue.v
rtl/rdo_core.v
rtl/read_scheduler.v
rtl/request_queue.v
rtl/reset_sync.v
rtl/sram_sp_512x64.v
rtl/sram_tp_256x32.v
rtl/sync_2ff.v
rtl/tag_table.v
rtl/tmr_reg.v
rtl/vote3.v
model/rdo_model_pkg.sv
tb/line_code_pkg.sv
tb/rdo_core_tb.sv
