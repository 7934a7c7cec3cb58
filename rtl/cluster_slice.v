// ----------------------------------------------------------------------------
// cluster_slice.v   Two-cluster find-first scan of one quarter
// ----------------------------------------------------------------------------

module cluster_slice #(
  parameter [1:0] QUARTER = 2'd0
) (
  input         clk,
  input         rst_n,
  input         event_load,
  input  [63:0] load_hits,
  input         load_search,
  input  [2:0]  east_hits,
  output [2:0]  head_hits,
  output        busy,
  output        cluster_valid,
  output [10:0] cluster,
  input         cluster_pop,
  input         scan_en
);

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------

  // Inclusive prefix OR from strip 0 upwards, log-depth
  function [31:0] prefix_or;
    input [31:0] vector;
    integer span;
    begin
      prefix_or = vector;
      for (span = 1; span < 32; span = span * 2)
        prefix_or = prefix_or | (prefix_or << span);
    end
  endfunction

  function [4:0] encode;
    input [31:0] onehot;
    integer index;
    begin
      encode = 5'd0;
      for (index = 0; index < 32; index = index + 1)
        if (onehot[index])
          encode = encode | index[4:0];
    end
  endfunction

  function [2:0] pattern_of;
    input [31:0] onehot;
    input [33:0] source;
    begin
      pattern_of[0] = |(onehot & source[31:0]);
      pattern_of[1] = |(onehot & source[32:1]);
      pattern_of[2] = |(onehot & source[33:2]);
    end
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  reg  [63:0] strips;
  reg  [31:0] low_search;
  reg  [31:0] high_search;
  reg         high_half;
  reg         active;

  // --------------------------------------------------------------------------
  // Find first and mask
  // --------------------------------------------------------------------------

  wire [31:0] window       = high_half ? high_search : low_search;

  // The masks are built from prefix vectors, not from encoded strip numbers,
  // to keep the two searches inside one cycle.
  wire [31:0] seen_first   = prefix_or(window);
  wire [31:0] first        = window & ~{seen_first[30:0], 1'b0};
  wire [31:0] after_first  = window & {seen_first[27:0], 4'b0000};

  wire [31:0] seen_second  = prefix_or(after_first);
  wire [31:0] second       = after_first & ~{seen_second[30:0], 1'b0};
  wire [31:0] after_second = after_first & {seen_second[27:0], 4'b0000};

  wire        has_first    = seen_first[31];
  wire        has_second   = seen_second[31];
  wire        has_more     = |after_second;

  // Clusters at strips 29 to 31 of the low half cover strips 32 to 34
  wire [2:0]  last_starts  = first[31:29] | second[31:29];
  wire [2:0]  spill        = {last_starts[2],
                              last_starts[2] | last_starts[1],
                              last_starts[2] | last_starts[1] | last_starts[0]};

  // --------------------------------------------------------------------------
  // Scan registers
  // --------------------------------------------------------------------------

  // Each half keeps its own search vector, so that the end of a half only
  // moves the half flag and never sits in the window's data path.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strips      <= 64'd0;
      low_search  <= 32'd0;
      high_search <= 32'd0;
      high_half   <= 1'b0;
      active      <= 1'b0;
    end else if (event_load) begin
      strips      <= load_hits;
      low_search  <= load_hits[31:0];
      high_search <= load_hits[63:32];
      high_half   <= 1'b0;
      active      <= load_search;
    end else if (active) begin
      if (high_half) begin
        high_search <= after_second;
      end else begin
        low_search       <= after_second;
        high_search[2:0] <= high_search[2:0] & ~spill;
      end
      if (!has_more) begin
        high_half <= 1'b1;
        active    <= ~high_half;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cluster words
  // --------------------------------------------------------------------------

  wire [33:0] pattern_source = high_half ? {east_hits, strips[63:33]} : strips[34:1];

  // The quarter number is added at the FIFO output to avoid storing it
  wire [8:0]  first_cluster  = {high_half, encode(first), pattern_of(first, pattern_source)};
  wire [8:0]  second_cluster = {high_half, encode(second), pattern_of(second, pattern_source)};

  // Output stage, so that the FIFO write decode stays out of the scan cycle
  reg  [8:0]  first_word;
  reg  [8:0]  second_word;
  reg         first_valid;
  reg         second_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_word   <= 9'd0;
      second_word  <= 9'd0;
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_word   <= first_cluster;
      second_word  <= second_cluster;
      first_valid  <= active & has_first;
      second_valid <= active & has_second;
    end
  end

  // --------------------------------------------------------------------------
  // FIFO
  // --------------------------------------------------------------------------

  wire [8:0]  fifo_word;

  cluster_fifo u_fifo (
    .clk            (clk),
    .rst_n          (rst_n),
    .wr_first_en    (first_valid),
    .wr_first_word  (first_word),
    .wr_second_en   (second_valid),
    .wr_second_word (second_word),
    .rd_valid       (cluster_valid),
    .rd_word        (fifo_word),
    .rd_pop         (cluster_pop),
    .scan_en        (scan_en)
  );

  assign cluster   = {QUARTER, fifo_word};
  assign head_hits = strips[2:0];
  assign busy      = active | first_valid;

endmodule
