// ----------------------------------------------------------------------------
// link_tx.v   Four 8b/10b lanes and the forwarded clock
// ----------------------------------------------------------------------------

module link_tx (
  input         link_clk,
  input         link_rst_n,
  input         test_mode,
  input         link_ready,
  input         core_up,
  output        rd_en,
  input  [33:0] rd_word,
  input         rd_empty,
  output [3:0]  lane_out,
  output        fwd_clk
);

  localparam [1:0]  TYPE_CLUSTER = 2'b00;
  localparam [1:0]  TYPE_START   = 2'b01;

  localparam [7:0]  K28_5        = 8'hBC;
  localparam [7:0]  K27_7        = 8'hFB;
  localparam [7:0]  K29_7        = 8'hFD;
  localparam [7:0]  K30_7        = 8'hFE;

  localparam [3:0]  LAST_PHASE   = 4'd9;
  localparam [3:0]  TAKE_PHASE   = 4'd8;

  // Words taken since reset, counting the idle word that reset leaves in
  // word_data: four idle words, then the abort word
  localparam [2:0]  FIRST_ABORT  = 3'd4;
  localparam [2:0]  PREAMBLE_END = 3'd5;

  reg         link_on;
  reg  [31:0] word_data;
  reg         lane0_control;
  reg         upper_control;
  reg  [2:0]  preamble;
  reg         packet_open;
  reg  [3:0]  disparity;
  reg  [39:0] lane_shift;

  wire [3:0]  phase;
  wire [39:0] symbols;
  wire [3:0]  disparity_next;

  // --------------------------------------------------------------------------
  // Forwarded clock
  // --------------------------------------------------------------------------

  // The gate opens on the edge after link_on rises, which is the edge that
  // launches the first bit of the first idle word.
  always @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n)
      link_on <= 1'b0;
    else
      link_on <= link_ready;
  end

  clock_gate u_fwd_gate (
    .clk         (link_clk),
    .enable      (link_on),
    .test_enable (test_mode),
    .gclk        (fwd_clk)
  );

  // --------------------------------------------------------------------------
  // Symbol phase
  // --------------------------------------------------------------------------

  // The phase waits at 9 until link_on, so the first load comes at once
  tmr_reg #(
    .W           (4),
    .RESET_VALUE (LAST_PHASE)
  ) u_phase (
    .clk   (link_clk),
    .rst_n (link_rst_n),
    .load  (link_on),
    .d     (phase == LAST_PHASE ? 4'd0 : phase + 4'd1),
    .q     (phase)
  );

  wire take = link_on & (phase == TAKE_PHASE);
  wire load = link_on & (phase == LAST_PHASE);

  // --------------------------------------------------------------------------
  // Word selection
  // --------------------------------------------------------------------------

  wire [1:0] word_type   = rd_word[33:32];
  wire       word_start  = word_type == TYPE_START;
  wire       word_end    = word_type[1];

  // A core reset clears the FIFO entries a few cycles before core_up falls,
  // so the word read in that window can be garbage. A word that does not fit
  // the packet state is popped and an idle word is sent in its place.
  wire       word_fits   = word_start ^ packet_open;

  wire       in_preamble = preamble != PREAMBLE_END;
  wire       send_abort  = (preamble == FIRST_ABORT) | (~in_preamble & packet_open & ~core_up);
  wire       read_word   = ~in_preamble & ~send_abort & ~rd_empty;
  wire       send_word   = read_word & word_fits;

  wire [7:0] lane0_byte  = word_type == TYPE_CLUSTER ? rd_word[7:0] :
                           word_end                  ? K29_7 :
                                                       K27_7;

  assign rd_en = take & read_word;

  always @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      word_data     <= {4{K28_5}};
      lane0_control <= 1'b1;
      upper_control <= 1'b1;
      preamble      <= 3'd1;
      packet_open   <= 1'b0;
    end else if (take) begin
      if (in_preamble)
        preamble <= preamble + 3'd1;

      if (send_abort) begin
        word_data     <= {4{K30_7}};
        lane0_control <= 1'b1;
        upper_control <= 1'b1;
        packet_open   <= 1'b0;
      end else if (send_word) begin
        word_data     <= {rd_word[31:8], lane0_byte};
        lane0_control <= word_type != TYPE_CLUSTER;
        upper_control <= 1'b0;
        packet_open   <= ~word_end;
      end else begin
        word_data     <= {4{K28_5}};
        lane0_control <= 1'b1;
        upper_control <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Encoders
  // --------------------------------------------------------------------------

  genvar lane;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      encoder_8b10b u_encoder (
        .data          (word_data[8*lane +: 8]),
        .control       (lane == 0 ? lane0_control : upper_control),
        .disparity_in  (disparity[lane]),
        .symbol        (symbols[10*lane +: 10]),
        .disparity_out (disparity_next[lane])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Serializers
  // --------------------------------------------------------------------------

  integer index;

  always @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      disparity  <= 4'b0000;
      lane_shift <= 40'd0;
    end else if (load) begin
      disparity  <= disparity_next;
      lane_shift <= symbols;
    end else begin
      for (index = 0; index < 4; index = index + 1)
        lane_shift[10*index +: 10] <= {1'b0, lane_shift[10*index+1 +: 9]};
    end
  end

  // Lane outputs straight from the serializer flops
  assign lane_out = {lane_shift[30], lane_shift[20], lane_shift[10], lane_shift[0]};

endmodule
