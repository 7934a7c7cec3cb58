// ----------------------------------------------------------------------------
// latency_pipeline.v   Latency pipeline macros and fill counter
// ----------------------------------------------------------------------------

module latency_pipeline (
  input          clk,
  input          rst_n,
  input          test_mode,
  input  [1:0]   phase,
  input  [8:0]   latency,
  input  [255:0] word,
  output [255:0] read_data,
  output         read_unwritten,
  output         fill_done
);

  // ==========================================================================
  // Write address and fill count
  // ==========================================================================

  wire [8:0] write_address;
  wire [9:0] fill;

  reg        ram_enable;
  reg        ram_write;
  reg  [8:0] ram_address;

  tmr_reg #(.W(9), .RESET_VALUE(9'd0)) u_write_address (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (phase == 2'd2),
    .d     (write_address + 9'd1),
    .q     (write_address)
  );

  // Writes since reset, saturating at 512
  tmr_reg #(.W(10), .RESET_VALUE(10'd0)) u_fill (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (ram_write & ~fill[9]),
    .d     (fill + 10'd1),
    .q     (fill)
  );

  assign fill_done = fill[9];

  // ==========================================================================
  // Read address
  // ==========================================================================

  // Latencies 0 and 1 act as 2 to keep a read away from the write of its
  // own crossing.
  wire       latency_short = (latency[8:1] == 8'd0);
  wire [8:0] latency_used  = latency_short ? 9'd2 : latency;
  wire [8:0] read_address  = write_address - latency_used + 9'd1;

  // The first write after reset holds no whole crossing. A word counts as
  // written only once the fill count reaches the latency.
  wire       unwritten     = ~fill[9] & (fill[8:0] < latency_used);

  // ==========================================================================
  // Macro controls
  // ==========================================================================

  reg unwritten_reg;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable    <= 1'b0;
      ram_write     <= 1'b0;
      ram_address   <= 9'd0;
      unwritten_reg <= 1'b0;
    end else begin
      ram_enable  <= ~phase[1];
      ram_write   <= (phase == 2'd1);
      ram_address <= (phase == 2'd0) ? read_address : write_address;
      if (phase == 2'd0)
        unwritten_reg <= unwritten;
    end
  end

  assign read_unwritten = unwritten_reg;

  // ==========================================================================
  // Macros and pin registers
  // ==========================================================================

  genvar q;

  generate
    for (q = 0; q < 4; q = q + 1) begin : lane
      wire [63:0] ram_dout;
      reg  [63:0] pin;

      sram_sp_512x64 u_ram (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (ram_enable),
        .write     (ram_write),
        .addr      (ram_address),
        .din       (word[64*q +: 64]),
        .dout      (ram_dout)
      );

      // Loaded at every edge because the macro holds its output between reads.
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          pin <= 64'd0;
        else
          pin <= ram_dout;
      end

      assign read_data[64*q +: 64] = pin;
    end
  endgenerate

endmodule
