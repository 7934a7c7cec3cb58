// ----------------------------------------------------------------------------
// tag_table.v   Trigger tag table with skip marks
// ----------------------------------------------------------------------------

module tag_table (
  input         clk,
  input         rst_n,
  input         trigger_take,
  input  [6:0]  trigger_tag,
  input  [11:0] trigger_crossing,
  input         trigger_unwritten,
  input         any_free,
  input  [6:0]  free_slot,
  output        allocate,
  output        skip_pulse,
  input  [6:0]  lookup_tag,
  output        lookup_valid,
  output [6:0]  lookup_slot,
  output [11:0] lookup_crossing,
  output        lookup_unwritten,
  output        lookup_skip_mark,
  input         full_lookup,
  input         scan_en
);

  wire [127:0]      valid_all;
  wire [127:0]      mark_all;
  wire [127:0]      unwritten_all;
  wire [128*7-1:0]  slot_all;
  wire [128*12-1:0] crossing_all;

  // ==========================================================================
  // Trigger decision
  // ==========================================================================

  wire trigger_seen = valid_all[trigger_tag];

  assign allocate = trigger_take & ~trigger_seen & any_free;

  reg skip_reg;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      skip_reg <= 1'b0;
    else
      skip_reg <= trigger_take & (trigger_seen | ~any_free);
  end

  assign skip_pulse = skip_reg;

  // ==========================================================================
  // Entries
  // ==========================================================================

  genvar i;

  generate
    for (i = 0; i < 128; i = i + 1) begin : entry
      reg        valid;
      reg        skip_mark;
      reg        skip_pending;
      wire [6:0]  slot;
      wire [11:0] crossing;
      wire        unwritten;

      wire trigger_here  = trigger_take & (trigger_tag == i);
      wire lookup_here   = full_lookup & (lookup_tag == i);
      wire allocate_here = trigger_here & ~valid & any_free;

      // Slot, crossing number and unwritten flag load only when a trigger
      // allocates a slot to the tag, so they are clock gated. The other
      // bits also change on a skip, a copy end and a full read.
      gated_register #(.WIDTH(20)) u_event (
        .clk         (clk),
        .rst_n       (rst_n),
        .load        (allocate_here),
        .test_enable (scan_en),
        .d           ({free_slot, trigger_crossing, trigger_unwritten}),
        .q           ({slot, crossing, unwritten})
      );

      // A trigger and the lookup of a full read can meet on one entry in one
      // cycle. The trigger counts as the earlier one and its skip goes
      // straight to the mark.
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid        <= 1'b0;
          skip_mark    <= 1'b0;
          skip_pending <= 1'b0;
        end else if (trigger_here & valid & lookup_here) begin
          valid        <= 1'b0;
          skip_mark    <= 1'b1;
          skip_pending <= 1'b0;
        end else if (trigger_here & valid) begin
          skip_pending <= 1'b1;
        end else if (trigger_here & ~any_free) begin
          // All slots are held, by valid entries and by full reads that
          // have started but not yet released their slot.
          skip_mark    <= 1'b1;
        end else if (trigger_here) begin
          valid        <= 1'b1;
          skip_mark    <= 1'b0;
          skip_pending <= 1'b0;
        end else if (lookup_here) begin
          valid        <= 1'b0;
          skip_mark    <= valid & skip_pending;
          skip_pending <= 1'b0;
        end
      end

      assign valid_all[i]             = valid;
      assign mark_all[i]              = skip_mark;
      assign unwritten_all[i]         = unwritten;
      assign slot_all[7*i +: 7]       = slot;
      assign crossing_all[12*i +: 12] = crossing;
    end
  endgenerate

  // ==========================================================================
  // Lookup
  // ==========================================================================

  assign lookup_valid     = valid_all[lookup_tag];
  assign lookup_skip_mark = mark_all[lookup_tag];
  assign lookup_unwritten = unwritten_all[lookup_tag];
  assign lookup_slot      = slot_all[7*lookup_tag +: 7];
  assign lookup_crossing  = crossing_all[12*lookup_tag +: 12];

endmodule
