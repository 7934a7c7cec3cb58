// ----------------------------------------------------------------------------
// reset_state_tb.sv   Four-state reset check of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_state_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam real CORE_PERIOD = 8.333;
  localparam real LINK_PERIOD = 12.5;
  localparam real RING_PERIOD = 100.0;

  // Resets are released off every clock edge, in this order
  localparam real RESET_HOLD    = 503.1;
  localparam real LINK_RELEASE  = 611.7;
  localparam real RING_RELEASE  = 733.9;
  localparam real RUN_END       = 4500.0;

  // Rising core_clk edges from the release of core_rst_n to the rise of each
  // ready output. The specification counts from the synchronizer's release,
  // two edges after the pin, and a release that lands just before an edge may
  // take one edge more.
  localparam int SYNC_EDGES       = 2;
  localparam int RD_READY_EDGES   = SYNC_EDGES + 65;
  localparam int TRIG_READY_EDGES = SYNC_EDGES + 67;

  // 8b/10b start code K27.7, bit a first, in either disparity
  localparam logic [9:0] START_MINUS = 10'b1101101000;
  localparam logic [9:0] START_PLUS  = 10'b0010010111;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_clk   = 1'b0;
  logic         link_clk   = 1'b0;
  logic         ring_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         link_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [255:0] hit_in     = '0;
  logic         trig_valid = 1'b0;
  logic [6:0]   trig_tag   = '0;
  logic         trig_bcr   = 1'b0;
  logic         rd_valid   = 1'b0;
  logic         rd_regional = 1'b0;
  logic [6:0]   rd_tag     = '0;
  logic [3:0]   rd_quarter = '0;
  logic         ring_in    = 1'b0;
  logic [3:0]   chip_id    = 4'd3;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [7:0]   scan_in    = '0;
  wire          trig_ready;
  wire          rd_full_ready;
  wire          rd_regional_ready;
  wire          ring_out;
  wire  [3:0]   lane_out;
  wire          fwd_clk;
  wire  [7:0]   scan_out;

  rdo_core dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .link_clk          (link_clk),
    .link_rst_n        (link_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .hit_in            (hit_in),
    .trig_valid        (trig_valid),
    .trig_tag          (trig_tag),
    .trig_bcr          (trig_bcr),
    .trig_ready        (trig_ready),
    .rd_valid          (rd_valid),
    .rd_regional       (rd_regional),
    .rd_tag            (rd_tag),
    .rd_quarter        (rd_quarter),
    .rd_full_ready     (rd_full_ready),
    .rd_regional_ready (rd_regional_ready),
    .ring_in           (ring_in),
    .ring_out          (ring_out),
    .lane_out          (lane_out),
    .fwd_clk           (fwd_clk),
    .chip_id           (chip_id),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // The clocks start apart, as the three domains are asynchronous
  initial begin
    #1.7;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #4.1;
    forever #(LINK_PERIOD / 2) link_clk = ~link_clk;
  end

  initial begin
    #23.0;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  initial begin
    #RESET_HOLD   core_rst_n = 1'b1;
  end

  initial begin
    #LINK_RELEASE link_rst_n = 1'b1;
  end

  initial begin
    #RING_RELEASE ring_rst_n = 1'b1;
  end

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  int errors = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= 20)
      $error("%0.1f ns: %s", $realtime, message);
  endtask

  // Every reset acts asynchronously, so each output is known one cycle of its
  // own clock after the pins fall. fwd_clk waits for its gate's latch to open
  // on the low phase of link_clk.
  bit core_known = 1'b0;
  bit link_known = 1'b0;
  bit ring_known = 1'b0;

  initial begin
    #(CORE_PERIOD) core_known = 1'b1;
  end

  initial begin
    #(LINK_PERIOD) link_known = 1'b1;
  end

  initial begin
    #(RING_PERIOD) ring_known = 1'b1;
  end

  always @(core_clk) begin
    if (core_known) begin
      if ($isunknown(trig_ready))
        report("trig_ready is unknown");
      if ($isunknown(rd_full_ready))
        report("rd_full_ready is unknown");
      if ($isunknown(rd_regional_ready))
        report("rd_regional_ready is unknown");
    end
  end

  always @(link_clk) begin
    if (link_known) begin
      if ($isunknown(lane_out))
        report($sformatf("lane_out is %b", lane_out));
      if ($isunknown(fwd_clk))
        report("fwd_clk is unknown");
    end
  end

  always @(ring_clk) begin
    if (ring_known && $isunknown(ring_out))
      report("ring_out is unknown");
  end

  // ==========================================================================
  // Outputs held while in reset
  // ==========================================================================

  always @(posedge core_clk) begin
    if (core_known && !core_rst_n && (trig_ready || rd_full_ready || rd_regional_ready))
      report("a ready output is high during the core reset");
  end

  // Sampled a quarter period after the rising edge, where fwd_clk is high
  // if its gate lets the edge through
  always @(posedge link_clk) begin
    #(LINK_PERIOD / 4);
    if (link_known && !link_rst_n && (lane_out !== 4'b0000 || fwd_clk !== 1'b0))
      report("lanes or fwd_clk move during the link reset");
  end

  // ==========================================================================
  // Ready outputs after the core release
  // ==========================================================================

  int core_edges           = 0;
  int full_ready_edges     = -1;
  int regional_ready_edges = -1;
  int trig_ready_edges     = -1;

  always @(posedge core_clk) begin
    if (core_rst_n)
      core_edges++;
  end

  always @(negedge core_clk) begin
    if (rd_full_ready === 1'b1 && full_ready_edges < 0)
      full_ready_edges = core_edges;
    if (rd_regional_ready === 1'b1 && regional_ready_edges < 0)
      regional_ready_edges = core_edges;
    if (trig_ready === 1'b1 && trig_ready_edges < 0)
      trig_ready_edges = core_edges;
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // An access is offered in the first cycle after the release, while both
  // ready outputs are low. The first trigger taken then reads a crossing
  // that was never written, which must leave as an empty event and not as
  // unknown SRAM data.
  bit trigger_taken = 1'b0;
  bit read_taken    = 1'b0;

  initial begin
    @(posedge core_rst_n);
    @(negedge core_clk);
    trig_valid = 1'b1;
    trig_tag   = 7'd5;
    rd_valid   = 1'b1;
    rd_tag     = 7'd5;
    @(negedge core_clk);
    trig_valid = 1'b0;
    rd_valid   = 1'b0;

    wait (trig_ready === 1'b1);
    @(negedge core_clk);
    trigger_taken = trig_ready;
    trig_valid    = 1'b1;
    @(negedge core_clk);
    trig_valid = 1'b0;

    wait (rd_regional_ready === 1'b1);
    @(negedge core_clk);
    read_taken  = rd_regional_ready;
    rd_valid    = 1'b1;
    rd_regional = 1'b1;
    rd_quarter  = 4'b1111;
    @(negedge core_clk);
    rd_valid = 1'b0;
  end

  logic [9:0] lane0_bits = '0;
  bit         start_seen = 1'b0;

  always @(negedge link_clk) begin
    lane0_bits = {lane0_bits[8:0], lane_out[0]};
    if (read_taken && (lane0_bits == START_MINUS || lane0_bits == START_PLUS))
      start_seen = 1'b1;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    #RUN_END;
    if (full_ready_edges < RD_READY_EDGES || full_ready_edges > RD_READY_EDGES + 1)
      report($sformatf("rd_full_ready rose at core edge %0d after the release, not %0d",
                       full_ready_edges, RD_READY_EDGES));
    if (regional_ready_edges < RD_READY_EDGES || regional_ready_edges > RD_READY_EDGES + 1)
      report($sformatf("rd_regional_ready rose at core edge %0d after the release, not %0d",
                       regional_ready_edges, RD_READY_EDGES));
    if (trig_ready_edges < TRIG_READY_EDGES || trig_ready_edges > TRIG_READY_EDGES + 1)
      report($sformatf("trig_ready rose at core edge %0d after the release, not %0d",
                       trig_ready_edges, TRIG_READY_EDGES));
    if (!trigger_taken)
      report("the trigger after the core release was not taken");
    if (!read_taken)
      report("the read after the core release was not taken");
    if (!start_seen)
      report("no start code reached lane 0 after the read");
    $display("rd_full_ready rose at core edge %0d, rd_regional_ready at %0d, trig_ready at %0d",
             full_ready_edges, regional_ready_edges, trig_ready_edges);
    if (errors == 0)
      $display("RESET-SIM PASS");
    else
      $display("RESET-SIM FAIL: %0d errors", errors);
    $finish;
  end

endmodule
