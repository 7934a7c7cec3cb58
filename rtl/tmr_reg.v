// ----------------------------------------------------------------------------
// tmr_reg.v   Triplicated register with voted reload
// ----------------------------------------------------------------------------

module tmr_reg #(
  parameter         W           = 1,
  parameter [W-1:0] RESET_VALUE = {W{1'b0}}
) (
  input          clk,
  input          rst_n,
  input          load,
  input  [W-1:0] d,
  output [W-1:0] q
);

  reg [W-1:0] copy0;
  reg [W-1:0] copy1;
  reg [W-1:0] copy2;

  wire [W-1:0] next = load ? d : q;

  // Copies
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy0 <= RESET_VALUE;
      copy1 <= RESET_VALUE;
      copy2 <= RESET_VALUE;
    end else begin
      copy0 <= next;
      copy1 <= next;
      copy2 <= next;
    end
  end

  // Vote
  vote3 #(.W(W)) u_vote (
    .a (copy0),
    .b (copy1),
    .c (copy2),
    .y (q)
  );

endmodule
