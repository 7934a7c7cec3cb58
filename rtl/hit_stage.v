// ----------------------------------------------------------------------------
// hit_stage.v   Hit sampling, strip mask and edge detection
// ----------------------------------------------------------------------------

module hit_stage (
  input          clk,
  input          rst_n,
  input  [1:0]   phase,
  input  [255:0] hit_in,
  input  [255:0] strip_mask,
  input  [1:0]   sample_phase,
  input          level_mode,
  output [255:0] word
);

  // ==========================================================================
  // Phase strobes
  // ==========================================================================

  wire [1:0] phase_before = (sample_phase == 2'd1) ? 2'd0 :
                            (sample_phase == 2'd2) ? 2'd1 :
                            2'd2;

  reg sample_now;
  reg form_now;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_now <= 1'b0;
      form_now   <= 1'b0;
    end else begin
      sample_now <= (phase == phase_before);
      form_now   <= (phase == 2'd2);
    end
  end

  // ==========================================================================
  // Sample and previous sample
  // ==========================================================================

  reg [255:0] sample;
  reg [255:0] previous;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample   <= 256'd0;
      previous <= 256'd0;
    end else if (sample_now) begin
      sample   <= hit_in;
      previous <= sample;
    end
  end

  // ==========================================================================
  // Crossing word
  // ==========================================================================

  // Formed in phase 0 of the next crossing, whatever the sample phase, and
  // held over the pipeline write in phase 2.
  reg [255:0] word_reg;

  wire [255:0] fresh = level_mode ? sample : sample & ~previous;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      word_reg <= 256'd0;
    else if (form_now)
      word_reg <= fresh & ~strip_mask;
  end

  assign word = word_reg;

endmodule
