// ----------------------------------------------------------------------------
// rdo_core_upset_tb.sv   Single upsets in triplicated registers
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// The self-checking bench runs its random traffic while single copies of
// triplicated registers are flipped from here. Any effect of an upset shows
// up as a mismatch against the reference model in the bench itself.
module rdo_core_upset_tb;

  rdo_core_tb bench ();

  int upsets;

  // Flips one copy after a falling edge and checks that the vote has
  // reloaded it from the other two at the next rising edge.
  `define UPSET(CLOCK, COPY, OTHER, NAME)                                  \
    begin                                                                  \
      @(negedge bench.CLOCK);                                              \
      COPY = ~COPY;                                                        \
      #0.1;                                                                \
      if (COPY === OTHER)                                                  \
        bench.fail({"upset not applied to ", NAME});                       \
      @(posedge bench.CLOCK);                                              \
      #0.1;                                                                \
      if (COPY !== OTHER)                                                  \
        bench.fail({NAME, ": copy not restored by the vote"});             \
      upsets++;                                                            \
    end

  initial begin
    upsets = 0;
    wait (bench.core_tracking);
    #20000;

    repeat (8) begin
      `UPSET(core_clk, bench.dut.u_config_regs.u_latency.copy1,
             bench.dut.u_config_regs.u_latency.copy0, "latency register")
      #($urandom_range(500, 2500));
      `UPSET(core_clk, bench.dut.u_crossing_timer.u_crossing.copy2,
             bench.dut.u_crossing_timer.u_crossing.copy0, "crossing number")
      #($urandom_range(500, 2500));
      `UPSET(core_clk, bench.dut.u_crossing_timer.u_phase.copy0,
             bench.dut.u_crossing_timer.u_phase.copy1, "crossing phase")
      #($urandom_range(500, 2500));
      `UPSET(core_clk, bench.dut.u_latency_pipeline.u_write_address.copy1,
             bench.dut.u_latency_pipeline.u_write_address.copy2, "write address")
      #($urandom_range(500, 2500));
      `UPSET(core_clk, bench.dut.u_config_regs.u_skipped.copy0,
             bench.dut.u_config_regs.u_skipped.copy1, "skipped-trigger counter")
      #($urandom_range(500, 2500));
      `UPSET(core_clk, bench.dut.u_core_reset.stage2[1],
             bench.dut.u_core_reset.stage2[0], "core reset synchronizer")
      #($urandom_range(500, 2500));
      `UPSET(core_clk, bench.dut.u_core_reset.stage1[2],
             bench.dut.u_core_reset.stage1[0], "core reset synchronizer")
      #($urandom_range(500, 2500));
      `UPSET(link_clk, bench.dut.u_link_tx.u_phase.copy2,
             bench.dut.u_link_tx.u_phase.copy0, "link symbol phase")
      #($urandom_range(500, 2500));
      `UPSET(link_clk, bench.dut.u_link_reset.stage2[0],
             bench.dut.u_link_reset.stage2[2], "link reset synchronizer")
      #($urandom_range(500, 2500));
      `UPSET(ring_clk, bench.dut.u_config_ring.u_position.copy1,
             bench.dut.u_config_ring.u_position.copy0, "ring bit counter")
      #($urandom_range(500, 2500));
      `UPSET(ring_clk, bench.dut.u_ring_reset.stage2[2],
             bench.dut.u_ring_reset.stage2[1], "ring reset synchronizer")
      #($urandom_range(500, 2500));
    end

    $display("R10 %0d single upsets applied, the vote restored every copy", upsets);
  end

  `undef UPSET

endmodule
