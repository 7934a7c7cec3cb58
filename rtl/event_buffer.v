// ----------------------------------------------------------------------------
// event_buffer.v   Event buffer macros, copy port and read pins
// ----------------------------------------------------------------------------

module event_buffer (
  input          clk,
  input          rst_n,
  input          test_mode,
  input  [1:0]   phase,
  input          trigger_take,
  input  [6:0]   trigger_tag,
  input  [11:0]  trigger_crossing,
  input          read_unwritten,
  input  [255:0] read_data,
  output         skip_pulse,
  input  [6:0]   lookup_tag,
  output         lookup_valid,
  output [6:0]   lookup_slot,
  output [11:0]  lookup_crossing,
  output         lookup_unwritten,
  output         lookup_skip_mark,
  input          full_lookup,
  output         copy_busy,
  output [6:0]   copy_tag,
  input          rd_enable,
  input  [7:0]   rd_addr,
  output [255:0] event_hits,
  input          release_valid,
  input  [6:0]   release_slot,
  output [7:0]   free_slots,
  input          scan_en
);

  wire       allocate;
  wire       any_free;
  wire [6:0] free_slot;

  // ==========================================================================
  // Slots and tags
  // ==========================================================================

  free_list u_free_list (
    .clk           (clk),
    .rst_n         (rst_n),
    .allocate      (allocate),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .any_free      (any_free),
    .lowest        (free_slot),
    .free_slots    (free_slots)
  );

  tag_table u_tag_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .trigger_take      (trigger_take),
    .trigger_tag       (trigger_tag),
    .trigger_crossing  (trigger_crossing),
    .trigger_unwritten (read_unwritten),
    .any_free          (any_free),
    .free_slot         (free_slot),
    .allocate          (allocate),
    .skip_pulse        (skip_pulse),
    .lookup_tag        (lookup_tag),
    .lookup_valid      (lookup_valid),
    .lookup_slot       (lookup_slot),
    .lookup_crossing   (lookup_crossing),
    .lookup_unwritten  (lookup_unwritten),
    .lookup_skip_mark  (lookup_skip_mark),
    .full_lookup       (full_lookup),
    .scan_en           (scan_en)
  );

  // ==========================================================================
  // Copy into the slot
  // ==========================================================================

  // Only one copy is ever in flight. It starts at the end of phase 1 and
  // writes its high words in phase 1 of the next crossing.
  reg       copy_active;
  reg [6:0] copy_slot;
  reg [6:0] copy_tag_reg;
  reg       copy_empty;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_active  <= 1'b0;
      copy_slot    <= 7'd0;
      copy_tag_reg <= 7'd0;
      copy_empty   <= 1'b0;
    end else if (phase == 2'd1) begin
      copy_active  <= allocate;
      copy_slot    <= free_slot;
      copy_tag_reg <= trigger_tag;
      copy_empty   <= read_unwritten;
    end
  end

  assign copy_busy = copy_active;
  assign copy_tag  = copy_tag_reg;

  // Low words are written in phase 0 and high words in phase 1, while the
  // latency pipeline pin registers still hold the triggered crossing.
  reg       wr_enable;
  reg [7:0] wr_addr;
  reg       take_low;
  reg       take_high;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_enable <= 1'b0;
      wr_addr   <= 8'd0;
      take_low  <= 1'b0;
      take_high <= 1'b0;
    end else begin
      wr_enable <= copy_active & (phase != 2'd1);
      wr_addr   <= {copy_slot, phase == 2'd0};
      take_low  <= copy_active & ~copy_empty & (phase == 2'd2);
      take_high <= copy_active & ~copy_empty & (phase == 2'd0);
    end
  end

  // ==========================================================================
  // Macros and read pins
  // ==========================================================================

  genvar q;

  generate
    for (q = 0; q < 4; q = q + 1) begin : lane
      wire [63:0] quarter = read_data[64*q +: 64];
      wire [31:0] wr_data = (quarter[31:0] & {32{take_low}}) | (quarter[63:32] & {32{take_high}});
      wire [31:0] ram_dout;
      reg  [31:0] pin;
      reg  [31:0] low_word;

      sram_tp_256x32 u_ram (
        .clk       (clk),
        .test_mode (test_mode),
        .wr_enable (wr_enable),
        .wr_addr   (wr_addr),
        .wr_data   (wr_data),
        .rd_enable (rd_enable),
        .rd_addr   (rd_addr),
        .rd_data   (ram_dout)
      );

      // The low word moves on one register as the high word arrives.
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pin      <= 32'd0;
          low_word <= 32'd0;
        end else begin
          pin      <= ram_dout;
          low_word <= pin;
        end
      end

      assign event_hits[64*q +: 32]      = low_word;
      assign event_hits[64*q + 32 +: 32] = pin;
    end
  endgenerate

endmodule
