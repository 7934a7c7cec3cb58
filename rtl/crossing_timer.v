// ----------------------------------------------------------------------------
// crossing_timer.v   Crossing phase, crossing number and trigger port
// ----------------------------------------------------------------------------

module crossing_timer (
  input         clk,
  input         rst_n,
  input         core_ready,
  input         trig_valid,
  input  [6:0]  trig_tag,
  input         trig_bcr,
  output        trig_ready,
  output [1:0]  phase,
  output        trigger_take,
  output [6:0]  trigger_tag,
  output [11:0] trigger_crossing
);

  // ==========================================================================
  // Phase counter
  // ==========================================================================

  wire [1:0] phase_next = (phase == 2'd2) ? 2'd0 : phase + 2'd1;

  // Reset to 2 to make core_ready, 64 cycles after release, rise in phase 0.
  tmr_reg #(.W(2), .RESET_VALUE(2'd2)) u_phase (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (1'b1),
    .d     (phase_next),
    .q     (phase)
  );

  // ==========================================================================
  // Trigger port
  // ==========================================================================

  reg       ready_reg;
  reg       take_reg;
  reg       bcr_reg;
  reg [6:0] tag_reg;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
      take_reg  <= 1'b0;
      bcr_reg   <= 1'b0;
      tag_reg   <= 7'd0;
    end else begin
      ready_reg <= core_ready & (phase == 2'd2);
      take_reg  <= trig_valid & ready_reg;
      bcr_reg   <= trig_bcr & ready_reg;
      tag_reg   <= trig_tag;
    end
  end

  assign trig_ready   = ready_reg;
  assign trigger_take = take_reg;
  assign trigger_tag  = tag_reg;

  // ==========================================================================
  // Crossing number
  // ==========================================================================

  // A bunch counter reset seen in phase 1 zeroes the count for the rest of
  // its own crossing, and the trigger taken with it already reads zero.
  wire [11:0] crossing;
  wire        crossing_load = (phase == 2'd2) | bcr_reg;
  wire [11:0] crossing_next = bcr_reg ? 12'd0 : crossing + 12'd1;

  tmr_reg #(.W(12), .RESET_VALUE(12'd0)) u_crossing (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (crossing_load),
    .d     (crossing_next),
    .q     (crossing)
  );

  assign trigger_crossing = bcr_reg ? 12'd0 : crossing;

endmodule
