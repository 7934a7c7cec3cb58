// ----------------------------------------------------------------------------
// config_ring.v   Configuration ring receiver and forwarder
// ----------------------------------------------------------------------------

module config_ring (
  input         ring_clk,
  input         ring_rst_n,
  input         ring_ready,
  input  [3:0]  chip_id,
  input         ring_in,
  output        ring_out,
  output        req_toggle,
  output        req_write,
  output [7:0]  req_addr,
  output [15:0] req_wdata,
  input         ack_toggle,
  input  [15:0] ack_rdata,
  input         core_ready
);

  // Frame bit positions, start bit at 0
  localparam [5:0] LAST_ID      = 6'd4;
  localparam [5:0] WRITE_BIT    = 6'd5;
  localparam [5:0] FIRST_ADDR   = 6'd6;
  localparam [5:0] LAST_ADDR    = 6'd13;
  localparam [5:0] FIRST_WDATA  = 6'd14;
  localparam [5:0] LAST_WDATA   = 6'd29;
  localparam [5:0] FIRST_RDATA  = 6'd30;
  localparam [5:0] LAST_RDATA   = 6'd45;
  localparam [5:0] STATUS_BIT   = 6'd46;

  // A frame holds at most 46 zeros after its start bit, so a run of 46 zeros
  // (count 0 to 45) always ends outside a frame
  localparam [5:0] IDLE_TO_SYNC = 6'd45;

  reg         synced;
  reg         match;
  reg         write_reg;
  reg  [7:0]  addr_reg;
  reg  [15:0] wdata_reg;
  reg         toggle_reg;
  reg         pending;
  reg         done;
  reg  [15:0] rdata_shift;
  reg         out_reg;
  reg         ack_view;
  reg         ack_seen;

  wire [5:0]  position;
  wire        core_up;
  wire        ack_sync;

  // --------------------------------------------------------------------------
  // Core handshake synchronizers
  // --------------------------------------------------------------------------

  sync_2ff u_core_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ready),
    .q     (core_up)
  );

  sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // The acknowledge passes one more register than core_up, so that the flip
  // of ack_toggle in a core reset always arrives after core_up has fallen.
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ack_view <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      ack_view <= ack_sync;
      ack_seen <= ack_view;
    end
  end

  wire acknowledge = (ack_view != ack_seen) & pending & core_up;

  // --------------------------------------------------------------------------
  // Bit position
  // --------------------------------------------------------------------------

  // After a ring reset the receiver may sit inside a frame. It counts idle
  // bits first, and takes a start bit only after 46 zeros in a row.
  wire frame_start = synced & (position == 6'd0) & ring_in;
  wire to_sync     = ~synced & ~ring_in & (position == IDLE_TO_SYNC);

  wire [5:0] position_next = ~synced                ? ((ring_in | to_sync) ? 6'd0 : position + 6'd1) :
                             position == 6'd0       ? {5'd0, ring_in} :
                             position == STATUS_BIT ? 6'd0 :
                                                      position + 6'd1;

  tmr_reg #(
    .W           (6),
    .RESET_VALUE (6'd0)
  ) u_position (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .load  (1'b1),
    .d     (position_next),
    .q     (position)
  );

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      synced <= 1'b0;
    else if (to_sync)
      synced <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Frame fields
  // --------------------------------------------------------------------------

  // Chip id MSB first, so position 1 carries bit 3
  wire in_id    = synced & (position >= 6'd1) & (position <= LAST_ID);
  wire id_bit   = chip_id[LAST_ID[1:0] - position[1:0]];
  wire in_addr  = match & (position >= FIRST_ADDR) & (position <= LAST_ADDR);
  wire in_wdata = match & (position >= FIRST_WDATA) & (position <= LAST_WDATA);
  wire in_rdata = match & ~write_reg & (position >= FIRST_RDATA) & (position <= LAST_RDATA);
  wire at_write = match & (position == WRITE_BIT);
  wire at_status = match & (position == STATUS_BIT);

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      match     <= 1'b0;
      write_reg <= 1'b0;
      addr_reg  <= 8'd0;
      wdata_reg <= 16'd0;
    end else begin
      if (frame_start)
        match <= 1'b1;
      else if (in_id && ring_in != id_bit)
        match <= 1'b0;

      if (at_write)
        write_reg <= ring_in;

      if (in_addr)
        addr_reg <= {addr_reg[6:0], ring_in};

      if (in_wdata)
        wdata_reg <= {wdata_reg[14:0], ring_in};
    end
  end

  assign req_write = write_reg;
  assign req_addr  = addr_reg;
  assign req_wdata = wdata_reg;

  // --------------------------------------------------------------------------
  // Request and answer
  // --------------------------------------------------------------------------

  wire request = match & core_up & ring_ready &
                 (write_reg ? position == LAST_WDATA : position == LAST_ADDR);

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      toggle_reg  <= 1'b0;
      pending     <= 1'b0;
      done        <= 1'b0;
      rdata_shift <= 16'd0;
    end else begin
      if (request)
        toggle_reg <= ~toggle_reg;

      if (frame_start || !core_up) begin
        pending <= 1'b0;
        done    <= 1'b0;
      end else if (request) begin
        pending <= 1'b1;
      end else if (acknowledge) begin
        pending <= 1'b0;
        done    <= 1'b1;
      end

      if (frame_start)
        rdata_shift <= 16'd0;
      else if (acknowledge)
        rdata_shift <= ack_rdata;
      else if (in_rdata)
        rdata_shift <= {rdata_shift[14:0], 1'b0};
    end
  end

  assign req_toggle = toggle_reg;

  // --------------------------------------------------------------------------
  // Forwarding
  // --------------------------------------------------------------------------

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      out_reg <= 1'b0;
    else if (in_rdata)
      out_reg <= rdata_shift[15];
    else if (at_status)
      out_reg <= done;
    else
      out_reg <= ring_in;
  end

  assign ring_out = out_reg;

endmodule
