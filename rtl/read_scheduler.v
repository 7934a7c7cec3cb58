// ----------------------------------------------------------------------------
// read_scheduler.v   Read port, request queues and event reads
// ----------------------------------------------------------------------------

module read_scheduler (
  input         clk,
  input         rst_n,
  input         core_ready,
  input         rd_valid,
  input         rd_regional,
  input  [6:0]  rd_tag,
  input  [3:0]  rd_quarter,
  output        rd_full_ready,
  output        rd_regional_ready,
  output [6:0]  lookup_tag,
  input         lookup_valid,
  input  [6:0]  lookup_slot,
  input  [11:0] lookup_crossing,
  input         lookup_unwritten,
  input         lookup_skip_mark,
  output        full_lookup,
  input         copy_busy,
  input  [6:0]  copy_tag,
  output        eb_rd_enable,
  output [7:0]  eb_rd_addr,
  output        release_valid,
  output [6:0]  release_slot,
  output        unknown_pulse,
  output        regional_pending,
  output        pkt_start,
  output        pkt_regional,
  output [6:0]  pkt_tag,
  output [3:0]  pkt_quarters,
  output [11:0] pkt_crossing,
  output [2:0]  pkt_flags,
  output        pkt_has_event,
  output        event_load,
  input         pkt_ready,
  input         hi_room,
  input         lo_room,
  input         scan_en
);

  // ==========================================================================
  // Read port
  // ==========================================================================

  reg       full_ready_reg;
  reg       regional_ready_reg;
  reg       request;
  reg       request_regional;
  reg [6:0] request_tag;
  reg [3:0] request_quarter;

  wire [2:0] high_count;
  wire [2:0] low_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request          <= 1'b0;
      request_regional <= 1'b0;
      request_tag      <= 7'd0;
      request_quarter  <= 4'd0;
    end else begin
      request          <= rd_valid & (rd_regional ? regional_ready_reg : full_ready_reg);
      request_regional <= rd_regional;
      request_tag      <= rd_tag;
      request_quarter  <= rd_quarter;
    end
  end

  // Each ready counts its own queue, the request in the port register and
  // the one that may be taken in this cycle, so that a regional read is still
  // taken while the full-read queue is full.
  wire [3:0] high_after = {1'b0, high_count} + {3'd0, request & request_regional} + {3'd0, regional_ready_reg};
  wire [3:0] low_after  = {1'b0, low_count} + {3'd0, request & ~request_regional} + {3'd0, full_ready_reg};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_ready_reg     <= 1'b0;
      regional_ready_reg <= 1'b0;
    end else begin
      full_ready_reg     <= core_ready & (low_after <= 4'd3);
      regional_ready_reg <= core_ready & (high_after <= 4'd3);
    end
  end

  assign rd_full_ready     = full_ready_reg;
  assign rd_regional_ready = regional_ready_reg;

  // ==========================================================================
  // Request queues
  // ==========================================================================

  wire        high_waiting;
  wire [10:0] high_head;
  wire        low_waiting;
  wire [6:0]  low_head;
  wire        pick_high;
  wire        pick_low;

  request_queue #(.W(11)) u_high_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (request & request_regional),
    .push_data ({request_tag, request_quarter}),
    .pop       (pick_high),
    .waiting   (high_waiting),
    .head      (high_head),
    .count     (high_count),
    .scan_en   (scan_en)
  );

  request_queue #(.W(7)) u_low_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (request & ~request_regional),
    .push_data (request_tag),
    .pop       (pick_low),
    .waiting   (low_waiting),
    .head      (low_head),
    .count     (low_count),
    .scan_en   (scan_en)
  );

  // ==========================================================================
  // Packet selection
  // ==========================================================================

  reg       busy;
  reg       selected;
  reg       selected_regional;
  reg [6:0] selected_tag;
  reg [3:0] selected_quarters;

  wire can_start = ~busy & pkt_ready;

  // A full read also waits while a regional read waits for room, so that the
  // builder is free for it as soon as the high queue has room.
  assign pick_high = can_start & high_waiting & hi_room;
  assign pick_low  = can_start & ~high_waiting & low_waiting & lo_room;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected          <= 1'b0;
      selected_regional <= 1'b0;
      selected_tag      <= 7'd0;
      selected_quarters <= 4'd0;
    end else begin
      selected <= pick_high | pick_low;
      if (pick_high) begin
        selected_regional <= 1'b1;
        selected_tag      <= high_head[10:4];
        selected_quarters <= high_head[3:0];
      end else if (pick_low) begin
        selected_regional <= 1'b0;
        selected_tag      <= low_head;
        selected_quarters <= 4'b1111;
      end
    end
  end

  // ==========================================================================
  // Tag lookup and packet header
  // ==========================================================================

  assign lookup_tag = selected_tag;

  wire found   = lookup_valid;
  wire marked  = ~lookup_valid & lookup_skip_mark;
  wire unknown = ~lookup_valid & ~lookup_skip_mark;

  // A full read takes its entry out of the table in its lookup cycle, valid
  // bit and skip mark alike. The table decides from its own entry, which
  // keeps the lookup out of this path.
  assign full_lookup = selected & ~selected_regional;

  reg        start_reg;
  reg [11:0] crossing_reg;
  reg [2:0]  flags_reg;
  reg        has_event_reg;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_reg     <= 1'b0;
      crossing_reg  <= 12'd0;
      flags_reg     <= 3'd0;
      has_event_reg <= 1'b0;
    end else begin
      start_reg <= selected;
      if (selected) begin
        crossing_reg  <= found ? lookup_crossing : 12'd0;
        flags_reg     <= {unknown, found & lookup_unwritten, marked};
        has_event_reg <= found;
      end
    end
  end

  // The selection registers hold until the packet is done and give the
  // rest of the header directly.
  assign pkt_start     = start_reg;
  assign pkt_regional  = selected_regional;
  assign pkt_tag       = selected_tag;
  assign pkt_quarters  = selected_quarters;
  assign pkt_crossing  = crossing_reg;
  assign pkt_flags     = flags_reg;
  assign pkt_has_event = has_event_reg;
  assign unknown_pulse = start_reg & flags_reg[2];

  // ==========================================================================
  // Event read
  // ==========================================================================

  reg       waiting;
  reg [6:0] read_slot;
  reg       ram_enable;
  reg       ram_half;
  reg       data_stage;
  reg       load_reg;

  // Port B waits while the copy into the same tag's slot is still running
  wire copy_pending = copy_busy & (copy_tag == selected_tag);
  wire want         = (selected & found) | waiting;
  wire start_read        = want & ~copy_pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting    <= 1'b0;
      read_slot  <= 7'd0;
      ram_enable <= 1'b0;
      ram_half   <= 1'b0;
      data_stage <= 1'b0;
      load_reg   <= 1'b0;
    end else begin
      waiting <= want & copy_pending;
      if (selected)
        read_slot <= lookup_slot;
      if (start_read) begin
        ram_enable <= 1'b1;
        ram_half   <= 1'b0;
      end else if (ram_enable & ~ram_half) begin
        ram_half   <= 1'b1;
      end else begin
        ram_enable <= 1'b0;
      end
      data_stage <= ram_enable & ram_half;
      load_reg   <= data_stage;
    end
  end

  assign eb_rd_enable  = ram_enable;
  assign eb_rd_addr    = {read_slot, ram_half};
  assign event_load    = load_reg;
  assign release_valid = data_stage & ~selected_regional;
  assign release_slot  = read_slot;

  // ==========================================================================
  // Packet in progress
  // ==========================================================================

  // From acceptance until the start word is formed
  assign regional_pending = high_waiting | (busy & selected_regional);

  // Held from selection until the builder has its start pulse and, for an
  // event, its load pulse. The builder's own ready flag covers the rest.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      busy <= 1'b0;
    else if (pick_high | pick_low)
      busy <= 1'b1;
    else if ((start_reg & ~has_event_reg) | load_reg)
      busy <= 1'b0;
  end

endmodule
