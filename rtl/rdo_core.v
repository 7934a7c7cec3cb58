// ----------------------------------------------------------------------------
// rdo_core.v   Digital core of the 256-strip readout chip
// ----------------------------------------------------------------------------

module rdo_core #(
  parameter QUEUE_DEPTH = 34
) (
  input          core_clk,
  input          core_rst_n,
  input          link_clk,
  input          link_rst_n,
  input          ring_clk,
  input          ring_rst_n,
  input  [255:0] hit_in,
  input          trig_valid,
  input  [6:0]   trig_tag,
  input          trig_bcr,
  output         trig_ready,
  input          rd_valid,
  input          rd_regional,
  input  [6:0]   rd_tag,
  input  [3:0]   rd_quarter,
  output         rd_full_ready,
  output         rd_regional_ready,
  input          ring_in,
  output         ring_out,
  output [3:0]   lane_out,
  output         fwd_clk,
  input  [3:0]   chip_id,
  input          test_mode,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  // ==========================================================================
  // Parameter checks
  // ==========================================================================

  // A full read starts only when the low packet queue has room for a largest
  // packet, so a shallower queue would never start one.
  generate
    if (QUEUE_DEPTH < 34) begin : queue_depth_check
      $error("QUEUE_DEPTH must hold a largest packet of 34 words");
    end
  endgenerate

  // ==========================================================================
  // Resets and ready flags
  // ==========================================================================

  wire core_reset_n;
  wire link_reset_n;
  wire ring_reset_n;
  wire core_ready;
  wire link_ready;
  wire ring_ready;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_link_reset (
    .clk       (link_clk),
    .rst_n_pin (link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_reset_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  domain_ready #(.HOLD(64)) u_core_ready (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .ready (core_ready)
  );

  domain_ready #(.HOLD(4)) u_link_ready (
    .clk   (link_clk),
    .rst_n (link_reset_n),
    .ready (link_ready)
  );

  domain_ready #(.HOLD(2)) u_ring_ready (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .ready (ring_ready)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  wire        req_toggle;
  wire        req_write;
  wire [7:0]  req_addr;
  wire [15:0] req_wdata;
  wire        ack_toggle;
  wire [15:0] ack_rdata;
  wire        skip_pulse;
  wire        unknown_pulse;
  wire [7:0]  free_slots;
  wire        fill_done;
  wire        link_up;
  wire [255:0] strip_mask;
  wire [8:0]  latency;
  wire [1:0]  sample_phase;
  wire        level_mode;

  config_ring u_config_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_reset_n),
    .ring_ready (ring_ready),
    .chip_id    (chip_id),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .ack_rdata  (ack_rdata),
    .core_ready (core_ready)
  );

  config_regs u_config_regs (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .core_ready    (core_ready),
    .chip_id       (chip_id),
    .req_toggle    (req_toggle),
    .ring_ready    (ring_ready),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack_toggle    (ack_toggle),
    .ack_rdata     (ack_rdata),
    .skip_pulse    (skip_pulse),
    .unknown_pulse (unknown_pulse),
    .free_slots    (free_slots),
    .fill_done     (fill_done),
    .link_up       (link_up),
    .strip_mask    (strip_mask),
    .latency       (latency),
    .sample_phase  (sample_phase),
    .level_mode    (level_mode)
  );

  // ==========================================================================
  // Crossings, hits and latency pipeline
  // ==========================================================================

  wire [1:0]   phase;
  wire         trigger_take;
  wire [6:0]   trigger_tag;
  wire [11:0]  trigger_crossing;
  wire [255:0] crossing_word;
  wire [255:0] read_data;
  wire         read_unwritten;

  crossing_timer u_crossing_timer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .core_ready       (core_ready),
    .trig_valid       (trig_valid),
    .trig_tag         (trig_tag),
    .trig_bcr         (trig_bcr),
    .trig_ready       (trig_ready),
    .phase            (phase),
    .trigger_take     (trigger_take),
    .trigger_tag      (trigger_tag),
    .trigger_crossing (trigger_crossing)
  );

  hit_stage u_hit_stage (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .phase        (phase),
    .hit_in       (hit_in),
    .strip_mask   (strip_mask),
    .sample_phase (sample_phase),
    .level_mode   (level_mode),
    .word         (crossing_word),
    .scan_en      (scan_en)
  );

  latency_pipeline u_latency_pipeline (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .phase          (phase),
    .latency        (latency),
    .word           (crossing_word),
    .read_data      (read_data),
    .read_unwritten (read_unwritten),
    .fill_done      (fill_done)
  );

  // ==========================================================================
  // Event buffer and read scheduling
  // ==========================================================================

  wire [6:0]   lookup_tag;
  wire         lookup_valid;
  wire [6:0]   lookup_slot;
  wire [11:0]  lookup_crossing;
  wire         lookup_unwritten;
  wire         lookup_skip_mark;
  wire         full_lookup;
  wire         copy_busy;
  wire [6:0]   copy_tag;
  wire         eb_rd_enable;
  wire [7:0]   eb_rd_addr;
  wire [255:0] event_hits;
  wire         release_valid;
  wire [6:0]   release_slot;
  wire         regional_pending;
  wire         pkt_start;
  wire         pkt_regional;
  wire [6:0]   pkt_tag;
  wire [3:0]   pkt_quarters;
  wire [11:0]  pkt_crossing;
  wire [2:0]   pkt_flags;
  wire         pkt_has_event;
  wire         event_load;
  wire         pkt_ready;
  wire         hi_room;
  wire         lo_room;

  event_buffer u_event_buffer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_mode        (test_mode),
    .phase            (phase),
    .trigger_take     (trigger_take),
    .trigger_tag      (trigger_tag),
    .trigger_crossing (trigger_crossing),
    .read_unwritten   (read_unwritten),
    .read_data        (read_data),
    .skip_pulse       (skip_pulse),
    .lookup_tag       (lookup_tag),
    .lookup_valid     (lookup_valid),
    .lookup_slot      (lookup_slot),
    .lookup_crossing  (lookup_crossing),
    .lookup_unwritten (lookup_unwritten),
    .lookup_skip_mark (lookup_skip_mark),
    .full_lookup      (full_lookup),
    .copy_busy        (copy_busy),
    .copy_tag         (copy_tag),
    .rd_enable        (eb_rd_enable),
    .rd_addr          (eb_rd_addr),
    .event_hits       (event_hits),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .free_slots       (free_slots),
    .scan_en          (scan_en)
  );

  read_scheduler u_read_scheduler (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .core_ready        (core_ready),
    .rd_valid          (rd_valid),
    .rd_regional       (rd_regional),
    .rd_tag            (rd_tag),
    .rd_quarter        (rd_quarter),
    .rd_full_ready     (rd_full_ready),
    .rd_regional_ready (rd_regional_ready),
    .lookup_tag        (lookup_tag),
    .lookup_valid      (lookup_valid),
    .lookup_slot       (lookup_slot),
    .lookup_crossing   (lookup_crossing),
    .lookup_unwritten  (lookup_unwritten),
    .lookup_skip_mark  (lookup_skip_mark),
    .full_lookup       (full_lookup),
    .copy_busy         (copy_busy),
    .copy_tag          (copy_tag),
    .eb_rd_enable      (eb_rd_enable),
    .eb_rd_addr        (eb_rd_addr),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .unknown_pulse     (unknown_pulse),
    .regional_pending  (regional_pending),
    .pkt_start         (pkt_start),
    .pkt_regional      (pkt_regional),
    .pkt_tag           (pkt_tag),
    .pkt_quarters      (pkt_quarters),
    .pkt_crossing      (pkt_crossing),
    .pkt_flags         (pkt_flags),
    .pkt_has_event     (pkt_has_event),
    .event_load        (event_load),
    .pkt_ready         (pkt_ready),
    .hi_room           (hi_room),
    .lo_room           (lo_room),
    .scan_en           (scan_en)
  );

  // ==========================================================================
  // Clusters and packet queues
  // ==========================================================================

  wire        hi_wr_en;
  wire [33:0] hi_wr_word;
  wire        lo_wr_en;
  wire [33:0] lo_wr_word;
  wire        high_rd_valid;
  wire [33:0] high_rd_word;
  wire        high_rd_pop;
  wire        low_rd_valid;
  wire [33:0] low_rd_word;
  wire        low_rd_pop;

  packet_builder u_packet_builder (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .pkt_start     (pkt_start),
    .pkt_regional  (pkt_regional),
    .pkt_tag       (pkt_tag),
    .pkt_quarters  (pkt_quarters),
    .pkt_crossing  (pkt_crossing),
    .pkt_flags     (pkt_flags),
    .pkt_has_event (pkt_has_event),
    .event_load    (event_load),
    .event_hits    (event_hits),
    .pkt_ready     (pkt_ready),
    .hi_wr_en      (hi_wr_en),
    .hi_wr_word    (hi_wr_word),
    .lo_wr_en      (lo_wr_en),
    .lo_wr_word    (lo_wr_word),
    .scan_en       (scan_en)
  );

  packet_queue #(.DEPTH(QUEUE_DEPTH)) u_high_queue (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .wr_en    (hi_wr_en),
    .wr_word  (hi_wr_word),
    .rd_valid (high_rd_valid),
    .rd_word  (high_rd_word),
    .rd_pop   (high_rd_pop),
    .room     (hi_room),
    .scan_en  (scan_en)
  );

  packet_queue #(.DEPTH(QUEUE_DEPTH)) u_low_queue (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .wr_en    (lo_wr_en),
    .wr_word  (lo_wr_word),
    .rd_valid (low_rd_valid),
    .rd_word  (low_rd_word),
    .rd_pop   (low_rd_pop),
    .room     (lo_room),
    .scan_en  (scan_en)
  );

  // ==========================================================================
  // Link
  // ==========================================================================

  wire        fifo_wr_en;
  wire [33:0] fifo_wr_word;
  wire        fifo_wr_full;
  wire        fifo_rd_en;
  wire [33:0] fifo_rd_word;
  wire        fifo_rd_empty;
  wire        core_up;

  // A start word without an event is written in the cycle after the
  // scheduler's busy flag falls, so its write flag extends the wait.
  wire high_pending = regional_pending | hi_wr_en;

  link_arbiter u_link_arbiter (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .link_up          (link_up),
    .regional_pending (high_pending),
    .high_rd_valid    (high_rd_valid),
    .high_rd_word     (high_rd_word),
    .high_rd_pop      (high_rd_pop),
    .low_rd_valid     (low_rd_valid),
    .low_rd_word      (low_rd_word),
    .low_rd_pop       (low_rd_pop),
    .wr_en            (fifo_wr_en),
    .wr_word          (fifo_wr_word),
    .wr_full          (fifo_wr_full)
  );

  link_fifo u_link_fifo (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .core_ready (core_ready),
    .wr_en      (fifo_wr_en),
    .wr_word    (fifo_wr_word),
    .wr_full    (fifo_wr_full),
    .link_up    (link_up),
    .link_clk   (link_clk),
    .link_rst_n (link_reset_n),
    .link_ready (link_ready),
    .rd_en      (fifo_rd_en),
    .rd_word    (fifo_rd_word),
    .rd_empty   (fifo_rd_empty),
    .core_up    (core_up),
    .scan_en    (scan_en)
  );

  link_tx u_link_tx (
    .link_clk   (link_clk),
    .link_rst_n (link_reset_n),
    .test_mode  (test_mode),
    .link_ready (link_ready),
    .core_up    (core_up),
    .rd_en      (fifo_rd_en),
    .rd_word    (fifo_rd_word),
    .rd_empty   (fifo_rd_empty),
    .lane_out   (lane_out),
    .fwd_clk    (fwd_clk)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched in the layout flow, which also connects scan_en and
  // scan_in. The clock gates take scan_en here, so that every gated flop
  // shifts.
  assign scan_out = 8'd0;

endmodule
