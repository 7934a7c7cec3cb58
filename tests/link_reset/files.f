// ----------------------------------------------------------------------------
// files.f   Sources of the link reset loss bench
// ----------------------------------------------------------------------------

-DFUNCTIONAL
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/clock_gate.v
rtl/domain_ready.v
rtl/encoder_8b10b.v
rtl/gated_register.v
rtl/link_arbiter.v
rtl/link_fifo.v
rtl/link_tx.v
rtl/packet_queue.v
rtl/reset_sync.v
rtl/sync_2ff.v
rtl/tmr_reg.v
rtl/vote3.v
tb/line_code_pkg.sv
tests/link_reset/link_reset_loss_tb.sv
