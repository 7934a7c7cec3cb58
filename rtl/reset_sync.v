// ----------------------------------------------------------------------------
// reset_sync.v   Triplicated reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module reset_sync (
  input  clk,
  input  rst_n_pin,
  input  test_mode,
  output rst_n_out
);

  reg [2:0] stage1;
  reg [2:0] stage2;

  wire released;

  // Chains
  always @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      stage1 <= 3'b000;
      stage2 <= 3'b000;
    end else begin
      stage1 <= 3'b111;
      stage2 <= stage1;
    end
  end

  // Vote
  vote3 #(.W(1)) u_vote (
    .a (stage2[0]),
    .b (stage2[1]),
    .c (stage2[2]),
    .y (released)
  );

  // Scan bypass
  assign rst_n_out = test_mode ? rst_n_pin : released;

endmodule
