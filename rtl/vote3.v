// ----------------------------------------------------------------------------
// vote3.v   Bitwise two-of-three majority vote
// ----------------------------------------------------------------------------

module vote3 #(
  parameter W = 1
) (
  input  [W-1:0] a,
  input  [W-1:0] b,
  input  [W-1:0] c,
  output [W-1:0] y
);

  assign y = (a & b) | (a & c) | (b & c);

endmodule
