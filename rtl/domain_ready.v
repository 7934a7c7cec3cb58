// ----------------------------------------------------------------------------
// domain_ready.v   Ready flag delayed after reset release
// ----------------------------------------------------------------------------

module domain_ready #(
  parameter HOLD = 4
) (
  input  clk,
  input  rst_n,
  output ready
);

  function integer width_of;
    input integer value;
    integer rest;
    begin
      width_of = 1;
      for (rest = value; rest > 1; rest = rest / 2)
        width_of = width_of + 1;
    end
  endfunction

  // The count stops with ready and only spans 0 to HOLD-1.
  localparam                  COUNT_BITS = width_of(HOLD - 1);
  localparam integer          LAST       = HOLD - 1;

  reg [COUNT_BITS-1:0] count;
  reg                  ready_reg;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= {COUNT_BITS{1'b0}};
      ready_reg <= 1'b0;
    end else if (!ready_reg) begin
      count     <= count + 1'b1;
      ready_reg <= (count == LAST[COUNT_BITS-1:0]);
    end
  end

  assign ready = ready_reg;

endmodule
