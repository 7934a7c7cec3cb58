// ----------------------------------------------------------------------------
// line_code_pkg.sv   8b/10b code tables of the hub receiver
// ----------------------------------------------------------------------------

package line_code_pkg;

  // Symbols are written abcdei fghj with bit a at [9], the first bit sent.

  localparam logic [5:0] SIX_MINUS[32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011
  };

  localparam logic [3:0] FOUR_MINUS[8] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110
  };

  localparam logic [5:0] SIX_K28      = 6'b001111;
  localparam logic [3:0] FOUR_ALT7    = 4'b0111;

  // Control symbols
  localparam logic [7:0] K28_5 = 8'hbc;
  localparam logic [7:0] K27_7 = 8'hfb;
  localparam logic [7:0] K29_7 = 8'hfd;
  localparam logic [7:0] K30_7 = 8'hfe;

  function automatic bit unbalanced6(input logic [5:0] code);
    return $countones(code) != 3;
  endfunction

  function automatic bit unbalanced4(input logic [3:0] code);
    return $countones(code) != 2;
  endfunction

  // ==========================================================================
  // Encoder
  // ==========================================================================

  function automatic logic [9:0] encode(input  logic [7:0] value,
                                        input  bit         control,
                                        input  bit         disparity_in,
                                        output bit         disparity_out);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    bit         middle;
    bit         alternate;

    x = value[4:0];
    y = value[7:5];

    // Six-bit block
    six = (control && x == 5'd28) ? SIX_K28 : SIX_MINUS[x];
    if (disparity_in && (unbalanced6(six) || x == 5'd7))
      six = ~six;
    middle = unbalanced6(six) ? ~disparity_in : disparity_in;

    // Four-bit block
    alternate = (y == 3'd7) &&
                (control ||
                 (!middle && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                 (middle && (x == 5'd11 || x == 5'd13 || x == 5'd14)));
    four = alternate ? FOUR_ALT7 : FOUR_MINUS[y];
    if (middle && (unbalanced4(four) || y == 3'd3))
      four = ~four;
    if (control && !middle && (y == 3'd1 || y == 3'd2 || y == 3'd5 || y == 3'd6))
      four = ~four;
    disparity_out = unbalanced4(four) ? ~middle : middle;

    return {six, four};
  endfunction

  // ==========================================================================
  // Decoder tables
  // ==========================================================================

  typedef struct packed {
    bit         valid;
    bit         control;
    logic [7:0] value;
    bit         disparity_out;
  } symbol_t;

  class code_table;
    symbol_t entry[2][1024];

    function new();
      bit          disparity_out;
      logic [9:0]  code;
      logic [7:0]  controls[$];

      for (int disparity = 0; disparity < 2; disparity++)
        for (int code_index = 0; code_index < 1024; code_index++)
          entry[disparity][code_index] = '0;

      controls = '{8'h1c, 8'h3c, 8'h5c, 8'h7c, 8'h9c, 8'hbc, 8'hdc, 8'hfc,
                   8'hf7, 8'hfb, 8'hfd, 8'hfe};
      for (int disparity = 0; disparity < 2; disparity++) begin
        for (int value = 0; value < 256; value++) begin
          code = encode(value[7:0], 1'b0, disparity[0], disparity_out);
          entry[disparity][code] = '{1'b1, 1'b0, value[7:0], disparity_out};
        end
        foreach (controls[index]) begin
          code = encode(controls[index], 1'b1, disparity[0], disparity_out);
          entry[disparity][code] = '{1'b1, 1'b1, controls[index], disparity_out};
        end
      end
    endfunction

    // Valid in the running disparity given
    function symbol_t decode(input logic [9:0] code, input bit disparity);
      return entry[disparity][code];
    endfunction
  endclass

  function automatic bit is_comma(input logic [6:0] bits);
    return bits == 7'b0011111 || bits == 7'b1100000;
  endfunction

endpackage
