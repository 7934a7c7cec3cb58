// ----------------------------------------------------------------------------
// cluster_fifo.v   Slice cluster FIFO, two writes a cycle
// ----------------------------------------------------------------------------

module cluster_fifo (
  input        clk,
  input        rst_n,
  input        wr_first_en,
  input  [8:0] wr_first_word,
  input        wr_second_en,
  input  [8:0] wr_second_word,
  output       rd_valid,
  output [8:0] rd_word,
  input        rd_pop,
  input        scan_en
);

  localparam integer DEPTH = 16;
  localparam integer WIDTH = 9;

  // Sixteen entries hold every cluster that one quarter can give, and the
  // builder empties the FIFO before the next event is loaded, so there is
  // no full flag and the slice never waits.
  wire [DEPTH*WIDTH-1:0] entries;
  reg  [4:0]             wr_ptr;
  reg  [4:0]             rd_ptr;

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  wire [DEPTH-1:0] first_slot   = {{(DEPTH-1){1'b0}}, 1'b1} << wr_ptr[3:0];
  wire [DEPTH-1:0] second_slot  = {first_slot[DEPTH-2:0], first_slot[DEPTH-1]};
  wire [DEPTH-1:0] write_first  = first_slot & {DEPTH{wr_first_en}};
  wire [DEPTH-1:0] write_second = second_slot & {DEPTH{wr_second_en}};

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  genvar slot;

  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : entry
      gated_register #(.WIDTH(WIDTH)) u_word (
        .clk         (clk),
        .rst_n       (rst_n),
        .load        (write_first[slot] | write_second[slot]),
        .test_enable (scan_en),
        .d           (first_slot[slot] ? wr_first_word : wr_second_word),
        .q           (entries[slot*WIDTH +: WIDTH])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  wire [1:0] write_count = {1'b0, wr_first_en} + {1'b0, wr_second_en};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= 5'd0;
      rd_ptr <= 5'd0;
    end else begin
      wr_ptr <= wr_ptr + {3'd0, write_count};
      rd_ptr <= rd_ptr + {4'd0, rd_pop};
    end
  end

  assign rd_valid = wr_ptr != rd_ptr;
  assign rd_word  = entries[rd_ptr[3:0]*WIDTH +: WIDTH];

endmodule
