// ----------------------------------------------------------------------------
// config_regs.v   Triplicated configuration and status registers
// ----------------------------------------------------------------------------

module config_regs (
  input          core_clk,
  input          core_rst_n,
  input          core_ready,
  input  [3:0]   chip_id,
  input          req_toggle,
  input          ring_ready,
  input          req_write,
  input  [7:0]   req_addr,
  input  [15:0]  req_wdata,
  output         ack_toggle,
  output [15:0]  ack_rdata,
  input          skip_pulse,
  input          unknown_pulse,
  input  [7:0]   free_slots,
  input          fill_done,
  input          link_up,
  output [255:0] strip_mask,
  output [8:0]   latency,
  output [1:0]   sample_phase,
  output         level_mode
);

  localparam [7:0] ADDR_LATENCY  = 8'h10;
  localparam [7:0] ADDR_HIT_CTRL = 8'h11;
  localparam [7:0] ADDR_SKIPPED  = 8'h12;
  localparam [7:0] ADDR_UNKNOWN  = 8'h13;
  localparam [7:0] ADDR_STATUS   = 8'h14;
  localparam [7:0] ADDR_CHIP     = 8'h15;

  localparam [8:0] LATENCY_RESET = 9'd100;

  reg         req_view;
  reg         req_seen;
  reg         write_hold;
  reg  [7:0]  addr_hold;
  reg  [15:0] wdata_hold;
  reg  [2:0]  confirm;
  reg         ack_reg;
  reg  [15:0] rdata_reg;
  reg  [15:0] read_value;

  wire        req_sync;
  wire        ring_up;
  wire [2:0]  hit_ctrl;
  wire [15:0] skipped;
  wire [15:0] unknown;

  // --------------------------------------------------------------------------
  // Ring handshake synchronizers
  // --------------------------------------------------------------------------

  sync_2ff u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  sync_2ff u_ring_ready_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ring_ready),
    .q     (ring_up)
  );

  // The request passes one more register than ring_up, so that the flip of
  // req_toggle in a ring reset always arrives after ring_up has fallen.
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_view <= 1'b0;
      req_seen <= 1'b0;
    end else begin
      req_view <= req_sync;
      req_seen <= req_view;
    end
  end

  wire both_up = ring_up & core_ready;
  wire request = (req_view != req_seen) & both_up;

  // --------------------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------------------

  // A ring reset that lands on the capture edge can leave the held fields
  // half cleared. ring_up shows such a reset within two cycles, so the access
  // waits three cycles and is dropped if ring_up falls.
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_hold <= 1'b0;
      addr_hold  <= 8'd0;
      wdata_hold <= 16'd0;
      confirm    <= 3'b000;
    end else begin
      if (request) begin
        write_hold <= req_write;
        addr_hold  <= req_addr;
      end

      if (request && req_write)
        wdata_hold <= req_wdata;

      confirm <= {confirm[1:0], request} & {3{both_up}};
    end
  end

  wire execute = confirm[2] & both_up;
  wire write   = execute & write_hold;

  // --------------------------------------------------------------------------
  // Strip mask
  // --------------------------------------------------------------------------

  genvar word;

  generate
    for (word = 0; word < 16; word = word + 1) begin : g_mask
      tmr_reg #(
        .W           (16),
        .RESET_VALUE (16'd0)
      ) u_mask (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .load  (write & (addr_hold == word)),
        .d     (wdata_hold),
        .q     (strip_mask[16*word +: 16])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Latency and hit control
  // --------------------------------------------------------------------------

  tmr_reg #(
    .W           (9),
    .RESET_VALUE (LATENCY_RESET)
  ) u_latency (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .load  (write & (addr_hold == ADDR_LATENCY)),
    .d     (wdata_hold[8:0]),
    .q     (latency)
  );

  tmr_reg #(
    .W           (3),
    .RESET_VALUE (3'd0)
  ) u_hit_ctrl (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .load  (write & (addr_hold == ADDR_HIT_CTRL)),
    .d     (wdata_hold[2:0]),
    .q     (hit_ctrl)
  );

  assign sample_phase = hit_ctrl[1:0];
  assign level_mode   = hit_ctrl[2];

  // --------------------------------------------------------------------------
  // Error counters
  // --------------------------------------------------------------------------

  // A write clears the counter and wins over a pulse in the same cycle
  wire clear_skipped = write & (addr_hold == ADDR_SKIPPED);
  wire clear_unknown = write & (addr_hold == ADDR_UNKNOWN);

  tmr_reg #(
    .W           (16),
    .RESET_VALUE (16'd0)
  ) u_skipped (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .load  (clear_skipped | (skip_pulse & ~&skipped)),
    .d     (clear_skipped ? 16'd0 : skipped + 16'd1),
    .q     (skipped)
  );

  tmr_reg #(
    .W           (16),
    .RESET_VALUE (16'd0)
  ) u_unknown (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .load  (clear_unknown | (unknown_pulse & ~&unknown)),
    .d     (clear_unknown ? 16'd0 : unknown + 16'd1),
    .q     (unknown)
  );

  // --------------------------------------------------------------------------
  // Read and acknowledge
  // --------------------------------------------------------------------------

  always @(*) begin
    if (addr_hold[7:4] == 4'd0)
      read_value = strip_mask[16*addr_hold[3:0] +: 16];
    else
      case (addr_hold)
        ADDR_LATENCY:  read_value = {7'd0, latency};
        ADDR_HIT_CTRL: read_value = {13'd0, hit_ctrl};
        ADDR_SKIPPED:  read_value = skipped;
        ADDR_UNKNOWN:  read_value = unknown;
        ADDR_STATUS:   read_value = {6'd0, link_up, fill_done, free_slots};
        ADDR_CHIP:     read_value = {12'd0, chip_id};
        default:       read_value = 16'd0;
      endcase
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_reg   <= 1'b0;
      rdata_reg <= 16'd0;
    end else if (execute) begin
      ack_reg   <= ~ack_reg;
      rdata_reg <= read_value;
    end
  end

  assign ack_toggle = ack_reg;
  assign ack_rdata  = rdata_reg;

endmodule
