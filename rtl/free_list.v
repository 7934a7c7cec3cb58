// ----------------------------------------------------------------------------
// free_list.v   Event buffer slot bitmap and free slot search
// ----------------------------------------------------------------------------

module free_list (
  input        clk,
  input        rst_n,
  input        allocate,
  input        release_valid,
  input  [6:0] release_slot,
  output       any_free,
  output [6:0] lowest,
  output [7:0] free_slots
);

  reg [127:0] free_map;
  reg [6:0]   lowest_reg;
  reg         any_reg;
  reg         late_valid;
  reg [6:0]   late_slot;
  reg [7:0]   count;
  reg         allocated;

  // ==========================================================================
  // Lowest free slot
  // ==========================================================================

  // The search finds the first group of eight with a free slot, then the
  // first free slot inside it. Each prefix is its own OR tree rather than a
  // chain, to keep the search shallow.
  reg [15:0]  group_any;
  reg [15:0]  group_first;
  reg [15:0]  group_below;
  reg [7:0]   group_bits;
  reg [7:0]   bit_first;
  reg [7:0]   bit_below;
  reg [3:0]   group_index;
  reg [2:0]   bit_index;

  integer g;
  integer b;

  always @(*) begin
    for (g = 0; g < 16; g = g + 1)
      group_any[g] = |free_map[8*g +: 8];

    for (g = 0; g < 16; g = g + 1)
      group_below[g] = |(group_any & ((16'd1 << g) - 16'd1));
    group_first = group_any & ~group_below;

    group_bits = 8'd0;
    for (g = 0; g < 16; g = g + 1)
      group_bits = group_bits | (free_map[8*g +: 8] & {8{group_first[g]}});

    for (b = 0; b < 8; b = b + 1)
      bit_below[b] = |(group_bits & ((8'd1 << b) - 8'd1));
    bit_first = group_bits & ~bit_below;

    group_index = 4'd0;
    for (g = 0; g < 16; g = g + 1)
      group_index = group_index | ({4{group_first[g]}} & g[3:0]);

    bit_index = 3'd0;
    for (b = 0; b < 8; b = b + 1)
      bit_index = bit_index | ({3{bit_first[b]}} & b[2:0]);
  end

  // ==========================================================================
  // Bitmap and count
  // ==========================================================================

  // The search is registered every cycle and only read in the phase-1 cycle
  // of a trigger, when no allocation has happened since it was formed. The
  // count follows an allocation one cycle late to keep its adder off the
  // trigger path.
  wire [127:0] taken_map    = {127'd0, allocate} << lowest;
  wire [127:0] released_map = {127'd0, release_valid} << release_slot;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map      <= {128{1'b1}};
      lowest_reg    <= 7'd0;
      any_reg       <= 1'b0;
      late_valid    <= 1'b0;
      late_slot     <= 7'd0;
      allocated     <= 1'b0;
      count         <= 8'd128;
    end else begin
      free_map      <= (free_map & ~taken_map) | released_map;
      lowest_reg    <= {group_index, bit_index};
      any_reg       <= |group_any;
      late_valid    <= release_valid;
      late_slot     <= release_slot;
      allocated     <= allocate;
      count         <= count + {7'd0, release_valid} - {7'd0, allocated};
    end
  end

  // ==========================================================================
  // Late release
  // ==========================================================================

  // A slot released at the last edge is missing from the registered search.
  // It is taken only when no other slot is free, which keeps a comparator
  // off the allocation path.
  assign any_free   = any_reg | late_valid;
  assign lowest     = any_reg ? lowest_reg : late_slot;
  assign free_slots = count;

endmodule
