// ----------------------------------------------------------------------------
// link_arbiter.v   Packet queues into the link FIFO
// ----------------------------------------------------------------------------

module link_arbiter (
  input         clk,
  input         rst_n,
  input         link_up,
  input         regional_pending,
  input         high_rd_valid,
  input  [33:0] high_rd_word,
  output        high_rd_pop,
  input         low_rd_valid,
  input  [33:0] low_rd_word,
  output        low_rd_pop,
  output        wr_en,
  output [33:0] wr_word,
  input         wr_full
);

  localparam [1:0] TYPE_START = 2'b01;
  localparam [1:0] TYPE_END   = 2'b10;

  reg         in_packet;
  reg         from_high;
  reg         discard;
  reg         wr_en_reg;
  reg  [33:0] wr_word_reg;

  // --------------------------------------------------------------------------
  // Queue choice
  // --------------------------------------------------------------------------

  // Between packets the high queue goes first, and it is waited for while a
  // regional packet is on its way into it. Inside a packet the queue of its
  // start word is kept through the end word.
  wire        take_high  = in_packet ? from_high : high_rd_valid | regional_pending;
  wire        head_valid = take_high ? high_rd_valid : low_rd_valid;
  wire [33:0] head_word  = take_high ? high_rd_word : low_rd_word;
  wire [1:0]  head_type  = head_word[33:32];

  wire        move = head_valid & ~discard & link_up & ~wr_full;
  wire        pop  = head_valid & (discard | move);

  assign high_rd_pop = pop & take_high;
  assign low_rd_pop  = pop & ~take_high;

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------

  // A packet cut by a link reset is dropped up to its end word. The link
  // restarts with an abort word, so the hub has closed it already.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      from_high <= 1'b0;
      discard   <= 1'b0;
    end else begin
      if (pop && head_type == TYPE_START) begin
        in_packet <= 1'b1;
        from_high <= take_high;
      end else if (pop && head_type == TYPE_END) begin
        in_packet <= 1'b0;
      end

      if (pop && head_type == TYPE_END)
        discard <= 1'b0;
      else if (in_packet && !link_up)
        discard <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // FIFO write
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_reg   <= 1'b0;
      wr_word_reg <= 34'd0;
    end else begin
      wr_en_reg   <= move;
      wr_word_reg <= head_word;
    end
  end

  assign wr_en   = wr_en_reg;
  assign wr_word = wr_word_reg;

endmodule
