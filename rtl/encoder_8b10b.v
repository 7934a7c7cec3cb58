// ----------------------------------------------------------------------------
// encoder_8b10b.v   8b/10b encoder for one lane
// ----------------------------------------------------------------------------

module encoder_8b10b (
  input  [7:0] data,
  input        control,
  input        disparity_in,
  output [9:0] symbol,
  output       disparity_out
);

  // Running disparity is 1 when positive. Both tables hold the RD- form, with
  // the top bit set where the sub-block is unbalanced.

  wire [4:0] low  = data[4:0];
  wire [2:0] high = data[7:5];

  reg  [6:0] entry6;
  reg  [4:0] entry4;

  // --------------------------------------------------------------------------
  // 5b/6b sub-block, abcdei
  // --------------------------------------------------------------------------

  always @(*) begin
    case (low)
      5'd0:    entry6 = 7'b1_100111;
      5'd1:    entry6 = 7'b1_011101;
      5'd2:    entry6 = 7'b1_101101;
      5'd3:    entry6 = 7'b0_110001;
      5'd4:    entry6 = 7'b1_110101;
      5'd5:    entry6 = 7'b0_101001;
      5'd6:    entry6 = 7'b0_011001;
      5'd7:    entry6 = 7'b0_111000;
      5'd8:    entry6 = 7'b1_111001;
      5'd9:    entry6 = 7'b0_100101;
      5'd10:   entry6 = 7'b0_010101;
      5'd11:   entry6 = 7'b0_110100;
      5'd12:   entry6 = 7'b0_001101;
      5'd13:   entry6 = 7'b0_101100;
      5'd14:   entry6 = 7'b0_011100;
      5'd15:   entry6 = 7'b1_010111;
      5'd16:   entry6 = 7'b1_011011;
      5'd17:   entry6 = 7'b0_100011;
      5'd18:   entry6 = 7'b0_010011;
      5'd19:   entry6 = 7'b0_110010;
      5'd20:   entry6 = 7'b0_001011;
      5'd21:   entry6 = 7'b0_101010;
      5'd22:   entry6 = 7'b0_011010;
      5'd23:   entry6 = 7'b1_111010;
      5'd24:   entry6 = 7'b1_110011;
      5'd25:   entry6 = 7'b0_100110;
      5'd26:   entry6 = 7'b0_010110;
      5'd27:   entry6 = 7'b1_110110;
      5'd28:   entry6 = control ? 7'b1_001111 : 7'b0_001110;
      5'd29:   entry6 = 7'b1_101110;
      5'd30:   entry6 = 7'b1_011110;
      default: entry6 = 7'b1_101011;
    endcase
  end

  wire       unbalanced6 = entry6[6];
  wire       invert6     = disparity_in & (unbalanced6 | (low == 5'd7));
  wire [5:0] abcdei      = invert6 ? ~entry6[5:0] : entry6[5:0];
  wire       disparity6  = disparity_in ^ unbalanced6;

  // --------------------------------------------------------------------------
  // 3b/4b sub-block, fghj
  // --------------------------------------------------------------------------

  // The alternate x.7 form avoids a run of five equal bits across the two
  // sub-blocks. Every K code ending in 7 uses it.
  wire alternate7 = control |
                    (~disparity6 & ((low == 5'd17) | (low == 5'd18) | (low == 5'd20))) |
                    ( disparity6 & ((low == 5'd11) | (low == 5'd13) | (low == 5'd14)));

  always @(*) begin
    case (high)
      3'd0:    entry4 = 5'b1_1011;
      3'd1:    entry4 = 5'b0_1001;
      3'd2:    entry4 = 5'b0_0101;
      3'd3:    entry4 = 5'b0_1100;
      3'd4:    entry4 = 5'b1_1101;
      3'd5:    entry4 = 5'b0_1010;
      3'd6:    entry4 = 5'b0_0110;
      default: entry4 = alternate7 ? 5'b1_0111 : 5'b1_1110;
    endcase
  end

  // K28.1, K28.2, K28.5 and K28.6 use the complement of the data form
  wire       unbalanced4 = entry4[4];
  wire       paired4     = (high == 3'd1) | (high == 3'd2) | (high == 3'd5) | (high == 3'd6);
  wire       invert4     = (control & paired4) ? ~disparity6 : (disparity6 & (unbalanced4 | (high == 3'd3)));
  wire [3:0] fghj        = invert4 ? ~entry4[3:0] : entry4[3:0];

  // --------------------------------------------------------------------------
  // Symbol, bit a first
  // --------------------------------------------------------------------------

  assign symbol        = {fghj[0], fghj[1], fghj[2], fghj[3],
                          abcdei[0], abcdei[1], abcdei[2], abcdei[3], abcdei[4], abcdei[5]};
  assign disparity_out = disparity6 ^ unbalanced4;

endmodule
