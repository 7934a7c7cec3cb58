// ----------------------------------------------------------------------------
// packet_builder.v   Cluster slices and packet words for both queues
// ----------------------------------------------------------------------------

module packet_builder (
  input          clk,
  input          rst_n,
  input          pkt_start,
  input          pkt_regional,
  input  [6:0]   pkt_tag,
  input  [3:0]   pkt_quarters,
  input  [11:0]  pkt_crossing,
  input  [2:0]   pkt_flags,
  input          pkt_has_event,
  input          event_load,
  input  [255:0] event_hits,
  output         pkt_ready,
  output         hi_wr_en,
  output [33:0]  hi_wr_word,
  output         lo_wr_en,
  output [33:0]  lo_wr_word,
  input          scan_en
);

  localparam [1:0] IDLE      = 2'd0;
  localparam [1:0] WAIT_LOAD = 2'd1;
  localparam [1:0] DRAIN     = 2'd2;
  localparam [1:0] CLOSE     = 2'd3;

  localparam [1:0] CLUSTER_WORD = 2'b00;
  localparam [1:0] START_WORD   = 2'b01;
  localparam [1:0] END_WORD     = 2'b10;

  reg  [1:0]  state;
  reg         ready;
  reg         regional;
  reg  [3:0]  quarters;
  reg  [2:0]  flags;
  reg  [1:0]  slice_index;
  reg  [10:0] held;
  reg         held_valid;
  reg  [6:0]  cluster_count;
  reg  [33:0] word;
  reg         hi_write;
  reg         lo_write;

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  wire [3:0]  slice_busy;
  wire [3:0]  slice_valid;
  wire [43:0] slice_cluster;

  // Slice 0's head strips have no west neighbour
  /* verilator lint_off UNUSEDSIGNAL */
  wire [11:0] head_hits;
  /* verilator lint_on UNUSEDSIGNAL */

  // Zeros beyond strip 255
  wire [11:0] east_hits = {3'b000, head_hits[11:3]};

  wire        current_valid   = slice_valid[slice_index];
  wire        current_busy    = slice_busy[slice_index];
  wire [10:0] current_cluster = slice_cluster[slice_index*11 +: 11];
  wire [3:0]  slice_pop       = {3'b000, state == DRAIN && current_valid} << slice_index;

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : slice
      cluster_slice #(
        .QUARTER (q)
      ) u_slice (
        .clk           (clk),
        .rst_n         (rst_n),
        .event_load    (event_load),
        .load_hits     (event_hits[64*q +: 64]),
        .load_search   (quarters[q]),
        .east_hits     (east_hits[3*q +: 3]),
        .head_hits     (head_hits[3*q +: 3]),
        .busy          (slice_busy[q]),
        .cluster_valid (slice_valid[q]),
        .cluster       (slice_cluster[11*q +: 11]),
        .cluster_pop   (slice_pop[q]),
        .scan_en       (scan_en)
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Packet sequence
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      ready         <= 1'b1;
      regional      <= 1'b0;
      quarters      <= 4'd0;
      flags         <= 3'd0;
      slice_index   <= 2'd0;
      held          <= 11'd0;
      held_valid    <= 1'b0;
      cluster_count <= 7'd0;
      word          <= 34'd0;
      hi_write      <= 1'b0;
      lo_write      <= 1'b0;
    end else begin
      hi_write <= 1'b0;
      lo_write <= 1'b0;

      case (state)

        // Start word
        IDLE: begin
          if (pkt_start) begin
            word          <= {START_WORD, pkt_crossing, pkt_tag, pkt_quarters, pkt_regional, 8'd0};
            hi_write      <= pkt_regional;
            lo_write      <= ~pkt_regional;
            regional      <= pkt_regional;
            quarters      <= pkt_quarters;
            flags         <= pkt_flags;
            cluster_count <= 7'd0;
            ready         <= 1'b0;
            state         <= pkt_has_event ? WAIT_LOAD : CLOSE;
          end
        end

        WAIT_LOAD: begin
          if (event_load)
            state <= DRAIN;
        end

        // Two clusters per word, slices in strip order
        DRAIN: begin
          if (current_valid) begin
            cluster_count <= cluster_count + 7'd1;
            if (held_valid) begin
              word       <= {CLUSTER_WORD, 9'd0, 1'b1, current_cluster, held};
              hi_write   <= regional;
              lo_write   <= ~regional;
              held_valid <= 1'b0;
            end else begin
              held       <= current_cluster;
              held_valid <= 1'b1;
            end
          end else if (!current_busy) begin
            // Wraps back to slice 0 for the next packet
            slice_index <= slice_index + 2'd1;
            if (slice_index == 2'd3)
              state <= CLOSE;
          end
        end

        // Odd cluster, then end word
        CLOSE: begin
          hi_write <= regional;
          lo_write <= ~regional;
          if (held_valid) begin
            word       <= {CLUSTER_WORD, 9'd0, 1'b0, 11'd0, held};
            held_valid <= 1'b0;
          end else begin
            word  <= {END_WORD, 9'd0, cluster_count, 5'd0, flags, 8'd0};
            ready <= 1'b1;
            state <= IDLE;
          end
        end

      endcase
    end
  end

  assign pkt_ready  = ready;
  assign hi_wr_en   = hi_write;
  assign hi_wr_word = word;
  assign lo_wr_en   = lo_write;
  assign lo_wr_word = word;

endmodule
