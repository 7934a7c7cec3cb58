// ----------------------------------------------------------------------------
// link_fifo.v   Asynchronous FIFO of link words, core to link
// ----------------------------------------------------------------------------

module link_fifo (
  input         core_clk,
  input         core_rst_n,
  input         core_ready,
  input         wr_en,
  input  [33:0] wr_word,
  output        wr_full,
  output        link_up,
  input         link_clk,
  input         link_rst_n,
  input         link_ready,
  input         rd_en,
  output [33:0] rd_word,
  output        rd_empty,
  output        core_up,
  input         scan_en
);

  localparam DEPTH = 8;

  function [3:0] gray_to_binary;
    input [3:0] gray;
    begin
      gray_to_binary[3] = gray[3];
      gray_to_binary[2] = gray[3] ^ gray[2];
      gray_to_binary[1] = gray[3] ^ gray[2] ^ gray[1];
      gray_to_binary[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
    end
  endfunction

  function [3:0] binary_to_gray;
    input [3:0] binary;
    begin
      binary_to_gray = binary ^ {1'b0, binary[3:1]};
    end
  endfunction

  wire [34*DEPTH-1:0] entries;
  reg  [3:0]          wr_gray;
  reg                 full_reg;
  reg  [3:0]          rd_gray;
  reg  [3:0]          wr_gray_seen;

  wire [3:0]          rd_gray_sync;
  wire [3:0]          wr_gray_sync;

  // --------------------------------------------------------------------------
  // Read pointer and link ready synchronizers
  // --------------------------------------------------------------------------

  genvar bit_index;

  generate
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_rd_sync
      sync_2ff u_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (rd_gray[bit_index]),
        .q     (rd_gray_sync[bit_index])
      );
    end
  endgenerate

  sync_2ff u_link_ready_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (link_ready),
    .q     (link_up)
  );

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  wire [3:0]       wr_binary  = gray_to_binary(wr_gray);
  wire [DEPTH-1:0] write_slot = {{(DEPTH-1){1'b0}}, wr_en} << wr_binary[2:0];

  // Each entry is clocked only when it is written. The write pointer, the
  // full flag and the synchronizers stay on the free-running clock, because
  // the pointer is reloaded from the read side while the link is down.
  genvar slot;

  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : entry
      gated_register #(.WIDTH(34)) u_word (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .load        (write_slot[slot]),
        .test_enable (scan_en),
        .d           (wr_word),
        .q           (entries[34*slot +: 34])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Write pointer
  // --------------------------------------------------------------------------

  // While the link side is down, the write pointer follows the read pointer
  // so that words not yet read are dropped. A side in its own ready hold
  // keeps its reset pointer, so the two sides never chase each other.
  wire       wr_follow      = ~link_up & core_ready;
  wire [3:0] wr_gray_next   = wr_follow ? rd_gray_sync :
                              wr_en     ? binary_to_gray(wr_binary + 4'd1) :
                                          wr_gray;
  wire [3:0] used_next      = gray_to_binary(wr_gray_next) - gray_to_binary(rd_gray_sync);

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      wr_gray <= 4'd0;
    else
      wr_gray <= wr_gray_next;
  end

  // --------------------------------------------------------------------------
  // Full flag
  // --------------------------------------------------------------------------

  // Full is raised with one entry still free, because the writer registers
  // its word and always has one write in flight.
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      full_reg <= 1'b1;
    else
      full_reg <= ~link_up | ~core_ready | (used_next >= DEPTH - 1);
  end

  assign wr_full = full_reg;

  // --------------------------------------------------------------------------
  // Write pointer and core ready synchronizers
  // --------------------------------------------------------------------------

  generate
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_wr_sync
      sync_2ff u_sync (
        .clk   (link_clk),
        .rst_n (link_rst_n),
        .d     (wr_gray[bit_index]),
        .q     (wr_gray_sync[bit_index])
      );
    end
  endgenerate

  sync_2ff u_core_ready_sync (
    .clk   (link_clk),
    .rst_n (link_rst_n),
    .d     (core_ready),
    .q     (core_up)
  );

  // The write pointer passes one more register than core_up. A core reset
  // moves both at once, and the extra stage makes sure that the jump of the
  // pointer is never seen while core_up is still high.
  always @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n)
      wr_gray_seen <= 4'd0;
    else
      wr_gray_seen <= wr_gray_sync;
  end

  // --------------------------------------------------------------------------
  // Read pointer
  // --------------------------------------------------------------------------

  wire [3:0] rd_binary = gray_to_binary(rd_gray);
  wire       rd_follow = ~core_up & link_ready;

  always @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n)
      rd_gray <= 4'd0;
    else if (rd_follow)
      rd_gray <= wr_gray_seen;
    else if (rd_en)
      rd_gray <= binary_to_gray(rd_binary + 4'd1);
  end

  // --------------------------------------------------------------------------
  // Head word and empty flag
  // --------------------------------------------------------------------------

  assign rd_word  = entries[34*rd_binary[2:0] +: 34];
  assign rd_empty = ~core_up | (wr_gray_seen == rd_gray);

endmodule
