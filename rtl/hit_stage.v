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
  output [255:0] word,
  input          scan_en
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
  // Sample, previous sample and crossing word
  // ==========================================================================

  // Each bank of eight adjacent strips has one gate for its samples and
  // previous samples, and one for its part of the crossing word. The
  // crossing word is formed in phase 0 of the next crossing, whatever the
  // sample phase, and held over the pipeline write in phase 2.
  wire [255:0] sample;
  wire [255:0] previous;
  wire [255:0] word_reg;

  wire [255:0] fresh = level_mode ? sample : sample & ~previous;

  genvar strip;

  generate
    for (strip = 0; strip < 256; strip = strip + 8) begin : bank
      gated_register #(.WIDTH(16)) u_sample (
        .clk         (clk),
        .rst_n       (rst_n),
        .load        (sample_now),
        .test_enable (scan_en),
        .d           ({sample[strip +: 8], hit_in[strip +: 8]}),
        .q           ({previous[strip +: 8], sample[strip +: 8]})
      );

      gated_register #(.WIDTH(8)) u_word (
        .clk         (clk),
        .rst_n       (rst_n),
        .load        (form_now),
        .test_enable (scan_en),
        .d           (fresh[strip +: 8] & ~strip_mask[strip +: 8]),
        .q           (word_reg[strip +: 8])
      );
    end
  endgenerate

  assign word = word_reg;

endmodule
