// ----------------------------------------------------------------------------
// scan_shift_tb.sv   Shift patterns through every scan chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Chains
  // ==========================================================================

  localparam int  CHAINS       = 8;
  localparam real SHIFT_PERIOD = 40.0;

  // Each chain is shifted through four phases of its own length: zeros that
  // flush the unknown start state, 0011 repeated, 0101 repeated, and zeros
  // again that bring the last pattern out.
  localparam int PHASES = 4;

  int length [CHAINS];
  int domain [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("domain%0d=%%d", chain), domain[chain]))
        $fatal(1, "no +length%0d or +domain%0d", chain, chain);
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic       core_clk = 1'b0;
  logic       link_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [7:0] scan_in  = '0;
  wire  [7:0] scan_out;
  wire        trig_ready;
  wire        rd_full_ready;
  wire        rd_regional_ready;
  wire        ring_out;
  wire  [3:0] lane_out;
  wire        fwd_clk;

  // In test mode each reset synchronizer passes its pin through, so with
  // the pins released no shifted 0 may reset a domain.
  rdo_core dut (
    .core_clk          (core_clk),
    .core_rst_n        (1'b1),
    .link_clk          (link_clk),
    .link_rst_n        (1'b1),
    .ring_clk          (ring_clk),
    .ring_rst_n        (1'b1),
    .hit_in            (256'd0),
    .trig_valid        (1'b0),
    .trig_tag          (7'd0),
    .trig_bcr          (1'b0),
    .trig_ready        (trig_ready),
    .rd_valid          (1'b0),
    .rd_regional       (1'b0),
    .rd_tag            (7'd0),
    .rd_quarter        (4'd0),
    .rd_full_ready     (rd_full_ready),
    .rd_regional_ready (rd_regional_ready),
    .ring_in           (1'b0),
    .ring_out          (ring_out),
    .lane_out          (lane_out),
    .fwd_clk           (fwd_clk),
    .chip_id           (4'd0),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // All three run at the shift rate, apart in phase
  initial forever #(SHIFT_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #13.0;
    forever #(SHIFT_PERIOD / 2) link_clk = ~link_clk;
  end

  initial begin
    #27.0;
    forever #(SHIFT_PERIOD / 2) ring_clk = ~ring_clk;
  end

  wire [2:0] domain_clk = {ring_clk, link_clk, core_clk};

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  function automatic logic pattern(input int index, input int chain_length);
    int phase  = index / chain_length;
    int offset = index % chain_length;
    if (index < 0)
      return 1'b0;
    case (phase)
      1:       return offset[1];
      2:       return offset[0];
      default: return 1'b0;
    endcase
  endfunction

  int  mismatches [CHAINS];
  int  measured   [CHAINS];
  bit  done       [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    int  cycle = 0;
    wire clk   = domain_clk[domain[chain]];

    // Inputs change and outputs are read on the falling edge, half a period
    // away from the shift.
    always @(negedge clk) begin
      if (!done[chain]) begin
        if (cycle >= length[chain]) begin
          if (scan_out[chain] !== pattern(cycle - length[chain], length[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 5)
              $error("chain %0d, cycle %0d: scan_out is %b, %b expected", chain, cycle,
                     scan_out[chain], pattern(cycle - length[chain], length[chain]));
          end
        end

        // The first 1 of the 0011 phase enters at index length + 2
        if (measured[chain] < 0 && scan_out[chain] === 1'b1)
          measured[chain] = cycle - (length[chain] + 2);

        scan_in[chain] <= pattern(cycle, length[chain]);
        cycle++;
        if (cycle > PHASES * length[chain])
          done[chain] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    automatic int failed  = 0;
    automatic int longest = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      mismatches[chain] = 0;
      done[chain] = 1'b0;
    end

    #0;
    foreach (length[chain])
      longest = length[chain] > longest ? length[chain] : longest;

    // Watchdog
    fork
      wait (done.and());
      #((PHASES * longest + 10) * SHIFT_PERIOD + 100.0);
    join_any
    if (!done.and())
      $fatal(1, "SCAN-SIM FAIL: chains still shifting after their last cycle");
    #(SHIFT_PERIOD);

    $display("chain  clock  length  measured  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %5s  %6d  %8d  %10d", chain, domain[chain] == 0 ? "core" : domain[chain] == 1 ? "link" : "ring",
               length[chain], measured[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || measured[chain] != length[chain])
        failed++;
    end

    if (failed == 0)
      $display("SCAN-SIM PASS");
    else
      $error("SCAN-SIM FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
