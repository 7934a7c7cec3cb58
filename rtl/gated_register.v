// ----------------------------------------------------------------------------
// gated_register.v   Register bank behind its own clock gate
// ----------------------------------------------------------------------------

// The gate cell has drive strength 1, so the layout puts one level of clock
// buffers behind it, each driving at most eight of the bank's flops.
module gated_register #(
  parameter WIDTH = 8
) (
  input              clk,
  input              rst_n,
  input              load,
  input              test_enable,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  wire             gclk;
  reg  [WIDTH-1:0] value;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      value <= {WIDTH{1'b0}};
    else
      value <= d;
  end

  assign q = value;

endmodule
