// ----------------------------------------------------------------------------
// packet_queue.v   Flop queue of link words for one priority
// ----------------------------------------------------------------------------

module packet_queue #(
  parameter DEPTH = 34
) (
  input         clk,
  input         rst_n,
  input         wr_en,
  input  [33:0] wr_word,
  output        rd_valid,
  output [33:0] rd_word,
  input         rd_pop,
  output        room,
  input         scan_en
);

  localparam integer WIDTH        = 34;

  // One largest packet: start word, 32 cluster words, end word
  localparam integer PACKET_WORDS = 34;
  localparam integer LAST_SLOT    = DEPTH - 1;
  localparam integer ROOM_LIMIT   = DEPTH - PACKET_WORDS;

  wire [DEPTH*WIDTH-1:0] entries;
  reg  [5:0]             wr_ptr;
  reg  [5:0]             rd_ptr;
  reg  [5:0]             count;
  reg                    room_reg;

  reg  [WIDTH-1:0]       head_word;

  integer index;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  wire [DEPTH-1:0] write_slot = {{(DEPTH-1){1'b0}}, wr_en} << wr_ptr;

  genvar slot;

  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : entry
      gated_register #(.WIDTH(WIDTH)) u_word (
        .clk         (clk),
        .rst_n       (rst_n),
        .load        (write_slot[slot]),
        .test_enable (scan_en),
        .d           (wr_word),
        .q           (entries[slot*WIDTH +: WIDTH])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Pointers and room
  // --------------------------------------------------------------------------

  wire [5:0] count_next = count + {5'd0, wr_en} - {5'd0, rd_pop};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr   <= 6'd0;
      rd_ptr   <= 6'd0;
      count    <= 6'd0;
      room_reg <= 1'b1;
    end else begin
      if (wr_en)
        wr_ptr <= wr_ptr == LAST_SLOT[5:0] ? 6'd0 : wr_ptr + 6'd1;
      if (rd_pop)
        rd_ptr <= rd_ptr == LAST_SLOT[5:0] ? 6'd0 : rd_ptr + 6'd1;
      count    <= count_next;
      room_reg <= count_next <= ROOM_LIMIT[5:0];
    end
  end

  // --------------------------------------------------------------------------
  // Head of the queue
  // --------------------------------------------------------------------------

  // An AND-OR select keeps pointer codes beyond the last slot from reading X
  // when DEPTH is not a power of two.
  always @(*) begin
    head_word = {WIDTH{1'b0}};
    for (index = 0; index < DEPTH; index = index + 1)
      if (rd_ptr == index[5:0])
        head_word = entries[index*WIDTH +: WIDTH];
  end

  // The builder's last word of a packet is still in flight in the cycle in
  // which it reports ready, and room_reg has not counted it yet. Room is
  // therefore held low while a word is written.
  assign rd_valid = count != 6'd0;
  assign rd_word  = head_word;
  assign room     = room_reg & ~wr_en;

endmodule
