// ----------------------------------------------------------------------------
// rdo_core_tb.sv   Self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rdo_core_tb;

  import rdo_model_pkg::*;
  import line_code_pkg::*;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_clk   = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         link_clk   = 1'b0;
  logic         link_rst_n = 1'b1;
  logic         ring_clk   = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic [255:0] hit_in;
  logic         trig_valid;
  logic [6:0]   trig_tag;
  logic         trig_bcr;
  wire          trig_ready;
  logic         rd_valid;
  logic         rd_regional;
  logic [6:0]   rd_tag;
  logic [3:0]   rd_quarter;
  wire          rd_full_ready;
  wire          rd_regional_ready;
  logic         ring_in;
  wire          ring_out;
  wire  [3:0]   lane_out;
  wire          fwd_clk;
  logic [3:0]   chip_id;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  // The sign-off bench builds the default depth with no parameter list, as a
  // gate netlist has none. BENCH_QUEUE_DEPTH gives another depth to the RTL.
`ifdef BENCH_QUEUE_DEPTH
  localparam int QUEUE_DEPTH = `BENCH_QUEUE_DEPTH;
  `define DUT_PARAMETERS #(.QUEUE_DEPTH(`BENCH_QUEUE_DEPTH))
`else
  localparam int QUEUE_DEPTH = 34;
  `define DUT_PARAMETERS
`endif

  rdo_core `DUT_PARAMETERS dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .link_clk          (link_clk),
    .link_rst_n        (link_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .hit_in            (hit_in),
    .trig_valid        (trig_valid),
    .trig_tag          (trig_tag),
    .trig_bcr          (trig_bcr),
    .trig_ready        (trig_ready),
    .rd_valid          (rd_valid),
    .rd_regional       (rd_regional),
    .rd_tag            (rd_tag),
    .rd_quarter        (rd_quarter),
    .rd_full_ready     (rd_full_ready),
    .rd_regional_ready (rd_regional_ready),
    .ring_in           (ring_in),
    .ring_out          (ring_out),
    .lane_out          (lane_out),
    .fwd_clk           (fwd_clk),
    .chip_id           (chip_id),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  `undef DUT_PARAMETERS

  // ==========================================================================
  // Port timing of the design
  // ==========================================================================

  // Counted in falling core_clk edges after core_rst_n rises just after a
  // falling edge: two synchronizer stages, 64 cycles of ready hold, then the
  // port registers of the two read readies and of trig_ready.
  localparam int READ_READY_EDGE    = 67;
  localparam int TRIGGER_READY_EDGE = 69;

  // The phase counter starts at phase 2 in the first cycle out of reset, so
  // the first whole crossing is number 1 and the first ready one number 23.
  // The pipeline writes from crossing 1 on.
  localparam int WRITTEN_LEAD       = 22;
  localparam int FIRST_NUMBER       = 23;

  localparam int LINK_IDLE_WORDS    = 4;
  localparam int LARGEST_PACKET     = 34;
  localparam int REQUEST_SLOTS      = 4;
  localparam int RING_SYNC_ZEROS    = 46;
  localparam int LATENCY_CORE       = 9;
  localparam int LATENCY_LINK       = 28;

  localparam real LINK_PERIOD       = 12.5;
  localparam real RING_PERIOD       = 100.0;

  // A ring access executes 50 to 67 ns after the edge of ring_clk that
  // samples the last address bit, bit 13 of the frame.
  localparam int  RING_REQUEST_BIT  = 13;
  localparam real RING_EXECUTE_MIN  = 50.0;
  localparam real RING_EXECUTE_MAX  = 67.0;

  // Rising link_clk edge after link_rst_n rises that starts fwd_clk: two
  // synchronizer stages and six edges of the restart
  localparam int  LINK_FIRST_FORWARD = 8;

  // ==========================================================================
  // Run settings and log
  // ==========================================================================

  string   test_name;
  int      seed;
  real     core_period;
  int      errors;
  int      cases_passed;
  bit      run_started = 1'b0;
  bit      verbose;

  rdo_model  model;
  code_table codes;

  function automatic void finish_run();
    if (errors == 0) begin
      $display("summary: %0d cases passed, 0 errors", cases_passed);
      $display("BENCH PASS");
    end else begin
      $display("summary: %0d cases passed, %0d errors", cases_passed, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  always @(errors)
    if (errors >= 20) begin
      $display("too many errors, run stopped");
      finish_run();
    end

  function automatic void case_done(input string name, input int errors_before);
    if (errors == errors_before) begin
      cases_passed++;
      $display("case %s: ok", name);
    end else begin
      $display("case %s: FAILED", name);
    end
  endfunction

  function automatic void note(input string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The three clocks start at unrelated phases and never share an edge. A
  // test can stretch one low phase of link_clk while link_rst_n is asserted,
  // to move the link's phase against the other clocks.
  realtime link_stretch = 0.0;

  initial begin
    real high;
    real low;

    core_clk = 1'b0;
    #1.7;
    high = $floor(core_period * 500.0) / 1000.0;
    low  = core_period - high;
    forever begin
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
      #(low);
    end
  end

  initial begin
    realtime stretch;

    link_clk = 1'b0;
    #4.31;
    forever begin
      link_clk = 1'b1;
      #(LINK_PERIOD / 2.0);
      link_clk = 1'b0;
      stretch      = link_stretch;
      link_stretch = 0.0;
      #(LINK_PERIOD / 2.0 + stretch);
    end
  end

  initial begin
    ring_clk = 1'b0;
    #23.9;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Core port state
  // ==========================================================================

  // A read marked refused is offered for one cycle while the ready of its
  // kind is low, and must never be taken.
  typedef struct {
    int         id;
    bit         regional;
    logic [6:0] tag;
    logic [3:0] quarters;
    longint     earliest;
    bit         refused;
    string      label;
  } read_request_t;

  typedef struct {
    int         id;
    bit         regional;
    logic [6:0] tag;
    logic [3:0] quarters;
    realtime    accepted_at;
    longint     accepted_cycle;
    bit         optional;
    string      label;
  } read_record_t;

  typedef struct {
    bit         valid;
    logic [6:0] tag;
    bit         bcr;
    longint     crossing;
    int         from_phase;
    bit         pulse;
  } trigger_request_t;

  longint            core_cycle;
  int                since_release;
  bit                release_clean;
  int                core_phase;
  bit                core_tracking;
  longint            crossing_count;
  longint            first_ready_crossing;
  bit                reads_answered;

  read_request_t     read_requests[$];
  int                read_count;
  int                last_read_id;
  int                offered_id;
  bit                offered_refused;
  read_record_t      pending[2][$];
  int                tag_busy[128];
  longint            read_accept_cycle[128];
  int                refused_reads;
  int                refused_offers;
  int                refused_tags[128];

  // Read with a known lookup cycle
  int                exact_id;
  longint            exact_lookup;
  bit                exact_done;

  // Each read by its id
  longint            offer_cycle[int];
  longint            accept_cycle[int];
  bit                accept_full_ready[int];
  bit                accept_regional_ready[int];
  link_word_t        resolved_words[int][$];
  int                looked_up_after[int];
  bit                order_stated[int];
  int                answer_order[int];
  logic [2:0]        answer_flags[int];
  logic [11:0]       answer_crossing[int];
  real               answer_latency[int];

  trigger_request_t  trigger_requests[$];
  bit                trigger_active;
  int                trigger_pending[128];
  longint            triggers_taken;
  longint            trigger_cycle[128];
  longint            trigger_crossing_of[128];
  bit                trigger_noise;
  bit                read_noise;

  logic [255:0]      hit_plan[longint];
  logic [255:0]      hit_phase_plan[longint];
  logic [255:0]      crossing_hits;
  logic [255:0]      early_samples[1:WRITTEN_LEAD];
  int                hit_mode;
  int                hit_density;

  // Packet state
  bit           packet_open;
  link_word_t   packet_words[$];
  int           packet_index;
  read_record_t packet_read;
  bit           abort_allowed;
  int           zero_words_allowed;
  realtime      core_reset_time;
  bit           core_reset_window;
  bit           link_restart;
  int           restart_idles;
  int           idles_in_packets;
  longint       packets_done;
  longint       packets_aborted;
  longint       packets_lost;
  longint       aborts_seen;

  // Busy figure and latency
  bit           busy_window;
  longint       window_symbols;
  longint       window_busy;
  real          latency_ns;
  real          latency_max_ns;

  // ==========================================================================
  // Core port monitor
  // ==========================================================================

  function automatic int sampling_phase();
    return (model.sample_phase == 2'd3) ? 0 : int'(model.sample_phase);
  endfunction

  function automatic void monitor_core();
    logic own_ready;

    core_cycle++;

    // Reset
    if (core_rst_n !== 1'b1) begin
      if (trig_ready !== 1'b0)
        fail("trig_ready high during core reset");
      if (rd_full_ready !== 1'b0 || rd_regional_ready !== 1'b0)
        fail("a read ready high during core reset");
      since_release = 0;
      core_phase    = -1;
      core_tracking = 1'b0;
      foreach (early_samples[crossing])
        early_samples[crossing] = '0;
      return;
    end
    since_release++;

    // Samples of the crossings before the core is ready, sample phase 0
    if (!core_tracking && release_clean && since_release >= 3 && (since_release - 3) % 3 == 0 &&
        (since_release - 3) / 3 + 1 <= WRITTEN_LEAD)
      early_samples[(since_release - 3) / 3 + 1] = hit_in;

    // Ready flags after a release
    if (!core_tracking) begin
      if (release_clean && since_release < READ_READY_EDGE &&
          (rd_full_ready !== 1'b0 || rd_regional_ready !== 1'b0))
        fail($sformatf("a read ready high %0d cycles after core reset release", since_release));
      if (release_clean && since_release == READ_READY_EDGE &&
          (rd_full_ready !== 1'b1 || rd_regional_ready !== 1'b1))
        fail("read readies not both high when the core becomes ready");
      if (release_clean && since_release < TRIGGER_READY_EDGE && trig_ready !== 1'b0)
        fail($sformatf("trig_ready high %0d cycles after core reset release", since_release));
      if (release_clean && since_release == TRIGGER_READY_EDGE && trig_ready !== 1'b1)
        fail("trig_ready not high when the core becomes ready");
      if (trig_ready === 1'b1) begin
        core_reset_window = 1'b0;
        core_tracking = 1'b1;
        core_phase    = 0;
        crossing_count++;
        first_ready_crossing = crossing_count;
        model.crossing_index = crossing_count - 1;
        model.first_crossing(WRITTEN_LEAD, FIRST_NUMBER);
        for (int crossing = 1; crossing <= WRITTEN_LEAD; crossing++)
          model.sample_at(crossing_count - FIRST_NUMBER + crossing, early_samples[crossing]);
      end
    end else begin
      core_phase = (core_phase + 1) % 3;
      if (trig_ready !== (core_phase == 0))
        fail($sformatf("trig_ready is %b in phase %0d", trig_ready, core_phase));
      if (core_phase == 0) begin
        crossing_count++;
        model.next_crossing();
      end
    end

    // A lookup is applied one cycle ahead, so that a trigger decided in its
    // cycle comes after it. A release frees its slot for triggers decided
    // from the next cycle on.
    if (exact_id >= 0 && !exact_done && exact_lookup <= core_cycle + 1)
      exact_lookup_now();
    model.release_due(core_cycle);

    // Trigger port, decided in the next cycle
    if (core_tracking && core_phase == 0) begin
      if (trig_bcr === 1'b1)
        model.bunch_reset_now();
      if (trig_valid === 1'b1) begin
        void'(model.trigger(trig_tag, core_cycle + 1));
        triggers_taken++;
        trigger_cycle[trig_tag]       = core_cycle;
        trigger_crossing_of[trig_tag] = crossing_count;
      end
      if (trigger_active) begin
        if (trigger_requests[0].valid)
          trigger_pending[trigger_requests[0].tag]--;
        void'(trigger_requests.pop_front());
        trigger_active = 1'b0;
      end
    end

    // Hit sample of the crossing
    if (core_tracking && core_phase == sampling_phase())
      model.sample(hit_in);

    // Read port, each kind by its own ready
    own_ready = (rd_regional === 1'b1) ? rd_regional_ready : rd_full_ready;
    if (rd_valid === 1'b1 && own_ready === 1'b1)
      accept_read();
    else if (core_tracking && rd_valid === 1'b1)
      refused_reads++;
    if (rd_valid === 1'b1 && own_ready !== 1'b1 && offered_refused)
      refused_offers++;

    // A read is answered only after it has left its request queue. With every
    // read answered in the previous cycle, both queues were empty in it.
    if (core_tracking && reads_answered && (rd_full_ready !== 1'b1 || rd_regional_ready !== 1'b1))
      fail($sformatf("read readies %b (full) and %b (regional) with every accepted read answered",
                     rd_full_ready, rd_regional_ready));
    reads_answered = pending[0].size() == 0 && pending[1].size() == 0;
  endfunction

  function automatic int request_index(input int id);
    foreach (read_requests[index])
      if (read_requests[index].id == id)
        return index;
    return -1;
  endfunction

  function automatic void accept_read();
    read_record_t record;
    int           index;
    bit           idle;

    index = request_index(offered_id);
    if (offered_id < 0 || index < 0 || offered_refused) begin
      fail($sformatf("read of tag %0d taken that was not offered to be taken", rd_tag));
      return;
    end

    // With every earlier read answered and the link up, the scheduler is idle
    // and both packet queues are empty, so the lookup follows two cycles later.
    idle = pending[0].size() == 0 && pending[1].size() == 0 && !packet_open && exact_id < 0 &&
           link_rst_n === 1'b1 && !link_restart;

    record.id             = offered_id;
    record.regional       = rd_regional;
    record.tag            = rd_tag;
    record.quarters       = rd_quarter;
    record.accepted_at    = $realtime + core_period / 2.0;
    record.accepted_cycle = core_cycle;
    record.optional       = 1'b0;
    record.label          = read_requests[index].label;
    pending[rd_regional].push_back(record);
    read_requests.delete(index);

    read_accept_cycle[rd_tag]        = core_cycle;
    accept_cycle[record.id]          = core_cycle;
    accept_full_ready[record.id]     = rd_full_ready;
    accept_regional_ready[record.id] = rd_regional_ready;
    if (idle) begin
      exact_id     = record.id;
      exact_lookup = core_cycle + 2;
      exact_done   = 1'b0;
    end
  endfunction

  // Model answer of a read
  function automatic void resolve(input read_record_t record, input longint cycle);
    link_word_t words[$];

    if (model.lookup(record.regional, record.tag, record.quarters, cycle, words)) begin
      if (cycle < 0)
        model.release_slot();
      else
        model.hold_slot(record.tag, cycle);
    end
    resolved_words[record.id] = words;
  endfunction

  function automatic int pending_index(input int stream, input int id);
    for (int index = 0; index < pending[stream].size(); index++)
      if (pending[stream][index].id == id)
        return index;
    return -1;
  endfunction

  function automatic void exact_lookup_now();
    int index;

    exact_done = 1'b1;
    for (int stream = 0; stream < 2; stream++) begin
      index = pending_index(stream, exact_id);
      if (index >= 0) begin
        resolve(pending[stream][index], exact_lookup);
        return;
      end
    end
    exact_id = -1;
  endfunction

  always @(negedge core_clk)
    if (run_started)
      monitor_core();

  // ==========================================================================
  // Core port drivers
  // ==========================================================================

  // Phase and crossing of the cycle that starts at this rising edge. Before
  // trig_ready rises they follow from a clean release: the first cycle out
  // of reset is phase 2, two falling edges after the release.
  function automatic int next_phase();
    if (core_tracking)
      return (core_phase + 1) % 3;
    if (release_clean && core_rst_n === 1'b1 && since_release >= 2)
      return (since_release + 1) % 3;
    return -1;
  endfunction

  function automatic longint next_crossing();
    if (core_tracking)
      return crossing_count + ((core_phase == 2) ? 1 : 0);
    return crossing_count + 1 - FIRST_NUMBER + (since_release - 2) / 3 + 1;
  endfunction

  function automatic logic [255:0] random_hits(input int percent);
    logic [255:0] hits;

    for (int strip = 0; strip < 256; strip++)
      hits[strip] = ($urandom_range(99) < percent);
    return hits;
  endfunction

  function automatic logic [255:0] random_clusters(input int count);
    logic [255:0] hits;
    int           strip;
    int           width;

    hits = '0;
    for (int index = 0; index < count; index++) begin
      strip = $urandom_range(255);
      width = $urandom_range(3);
      /*verilator unroll_disable*/
      for (int offset = 0; offset <= width; offset++)
        if (strip + offset < 256)
          hits[strip+offset] = 1'b1;
    end
    return hits;
  endfunction

  function automatic logic [255:0] generated_hits();
    case (hit_mode)
      1:       return random_hits(hit_density);
      2:       return random_clusters(hit_density);
      default: return '0;
    endcase
  endfunction

  // Hits
  always @(posedge core_clk) begin
    int     phase;
    longint crossing;

    phase    = next_phase();
    crossing = next_crossing();
    if (!run_started || phase < 0) begin
      hit_in <= '0;
    end else begin
      if (phase == 0) begin
        if (hit_plan.exists(crossing)) begin
          crossing_hits = hit_plan[crossing];
          hit_plan.delete(crossing);
        end else begin
          crossing_hits = generated_hits();
        end
      end
      // Generated hits change in the phases that are not sampled
      if (hit_phase_plan.exists(crossing * 4 + phase)) begin
        hit_in <= hit_phase_plan[crossing * 4 + phase];
        hit_phase_plan.delete(crossing * 4 + phase);
      end else if (hit_mode != 0 && phase != sampling_phase()) begin
        hit_in <= crossing_hits ^ ({8{32'($urandom)}} & {8{32'($urandom)}});
      end else begin
        hit_in <= crossing_hits;
      end
    end
  end

  // Triggers
  always @(posedge core_clk) begin
    int               phase;
    longint           crossing;
    trigger_request_t request;

    phase    = next_phase();
    crossing = next_crossing();

    if (trigger_active && trigger_requests[0].pulse) begin
      trigger_pending[trigger_requests[0].tag]--;
      void'(trigger_requests.pop_front());
      trigger_active = 1'b0;
    end

    if (run_started && !trigger_active && trigger_requests.size() > 0 && phase >= 0) begin
      request = trigger_requests[0];
      if (request.crossing >= 0 && request.crossing < crossing) begin
        fail($sformatf("trigger for crossing %0d came too late", request.crossing));
        if (request.valid)
          trigger_pending[request.tag]--;
        void'(trigger_requests.pop_front());
      end else if ((request.crossing < 0 || request.crossing == crossing) &&
                   (request.from_phase < 0 ? phase == 0 : phase == request.from_phase)) begin
        trigger_active = 1'b1;
      end
    end

    if (trigger_active) begin
      trig_valid <= trigger_requests[0].valid;
      trig_tag   <= trigger_requests[0].tag;
      trig_bcr   <= trigger_requests[0].bcr;
    end else begin
      trig_valid <= 1'b0;
      trig_tag   <= trigger_noise ? 7'($urandom) : 7'd0;
      trig_bcr   <= trigger_noise && phase != 0 ? 1'($urandom) : 1'b0;
    end
  end

  // A read meant to be refused goes first once the ready of its kind is low.
  // Otherwise the first read is offered, unless its ready is low and the
  // first read of the other kind is due with its ready high.
  function automatic bit read_due(input int index);
    return read_requests[index].earliest <= core_cycle + 1;
  endfunction

  function automatic int choose_read();
    bit ready_of[2];
    int first;

    ready_of[0] = rd_full_ready === 1'b1;
    ready_of[1] = rd_regional_ready === 1'b1;
    first = -1;
    foreach (read_requests[index]) begin
      if (read_requests[index].refused) begin
        if (read_due(index) && !ready_of[read_requests[index].regional])
          return index;
      end else if (first < 0) begin
        first = index;
      end
    end

    if (first < 0 || !read_due(first))
      return -1;
    if (ready_of[read_requests[first].regional])
      return first;
    for (int index = first + 1; index < read_requests.size(); index++)
      if (!read_requests[index].refused &&
          read_requests[index].regional != read_requests[first].regional) begin
        if (read_due(index) && ready_of[read_requests[index].regional])
          return index;
        break;
      end
    return first;
  endfunction

  // Reads change just after the rising edge, once both readies of the new
  // cycle are known.
  always @(posedge core_clk) begin
    int choice;

    #0.2;
    choice = run_started ? choose_read() : -1;
    if (choice >= 0) begin
      offered_id      = read_requests[choice].id;
      offered_refused = read_requests[choice].refused;
      if (!offer_cycle.exists(offered_id))
        offer_cycle[offered_id] = core_cycle + 1;
      rd_valid    = 1'b1;
      rd_regional = read_requests[choice].regional;
      rd_tag      = read_requests[choice].tag;
      rd_quarter  = read_requests[choice].quarters;
      if (offered_refused) begin
        refused_tags[read_requests[choice].tag]++;
        read_requests.delete(choice);
      end
    end else begin
      offered_id      = -1;
      offered_refused = 1'b0;
      rd_valid    = 1'b0;
      rd_regional = read_noise ? 1'($urandom) : 1'b0;
      rd_tag      = read_noise ? 7'($urandom) : 7'd0;
      rd_quarter  = read_noise ? 4'($urandom) : 4'd0;
    end
  end

  // ==========================================================================
  // Core port requests
  // ==========================================================================

  function automatic void trigger_at(input logic [6:0] tag, input longint crossing = -1,
                                     input bit bcr = 1'b0);
    trigger_request_t request;

    request = '{valid: 1'b1, tag: tag, bcr: bcr, crossing: crossing, from_phase: -1, pulse: 1'b0};
    trigger_requests.push_back(request);
    trigger_pending[tag]++;
  endfunction

  function automatic void bunch_reset_at(input longint crossing = -1);
    trigger_request_t request;

    request = '{valid: 1'b0, tag: 7'd0, bcr: 1'b1, crossing: crossing, from_phase: -1, pulse: 1'b0};
    trigger_requests.push_back(request);
  endfunction

  function automatic void read_event(input bit regional, input logic [6:0] tag,
                                     input logic [3:0] quarters = 4'hf, input string label = "",
                                     input longint earliest = 0);
    read_request_t request;

    last_read_id = read_count++;
    request = '{id: last_read_id, regional: regional, tag: tag, quarters: quarters,
                earliest: earliest, refused: 1'b0, label: label};
    read_requests.push_back(request);
    tag_busy[tag]++;
  endfunction

  // Offered for one cycle while the ready of its kind is low
  function automatic void read_refused(input bit regional, input logic [6:0] tag,
                                       input string label = "", input longint earliest = 0);
    read_request_t request;

    last_read_id = read_count++;
    request = '{id: last_read_id, regional: regional, tag: tag, quarters: 4'hf,
                earliest: earliest, refused: 1'b1, label: label};
    read_requests.push_back(request);
  endfunction

  function automatic bit tag_free(input int tag);
    return !model.valid[tag] && !model.skip_mark[tag] && tag_busy[tag] == 0 &&
           trigger_pending[tag] == 0;
  endfunction

  function automatic bit reads_idle();
    return read_requests.size() == 0 && pending[0].size() == 0 && pending[1].size() == 0 &&
           !packet_open;
  endfunction

  // Test code runs just after the monitors of each falling edge
  task automatic core_step();
    @(negedge core_clk);
    #0.1;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles)
      core_step();
  endtask

  task automatic wait_crossing(input longint crossing);
    while (!core_tracking || crossing_count < crossing)
      core_step();
  endtask

  task automatic wait_phase(input int phase);
    core_step();
    while (!core_tracking || core_phase != phase)
      core_step();
  endtask

  task automatic wait_core_ready();
    while (!core_tracking)
      core_step();
  endtask

  task automatic wait_triggers();
    while (trigger_requests.size() > 0)
      core_step();
  endtask

  // Falling edge of the phase 0 cycle of a coming crossing
  function automatic longint phase0_cycle(input longint crossing);
    return core_cycle + 3 * (crossing - crossing_count) - core_phase;
  endfunction

  task automatic wait_reads(input realtime limit = 200000.0);
    realtime start;

    start = $realtime;
    while (!reads_idle()) begin
      core_step();
      if ($realtime - start > limit) begin
        fail($sformatf("reads not answered: %0d queued, %0d full and %0d regional outstanding",
                       read_requests.size(), pending[0].size(), pending[1].size()));
        return;
      end
    end
  endtask

  // Hits for one crossing, with an empty crossing before it so that edge
  // detection keeps every strip.
  function automatic void plan_event(input longint crossing, input logic [255:0] hits);
    hit_plan[crossing - 1] = '0;
    hit_plan[crossing]     = hits;
    hit_plan[crossing + 1] = '0;
  endfunction

  // Answer of a read: the event, or a header-only packet by its flag
  function automatic string answer_kind(input int id);
    if (!answer_flags.exists(id))
      return "no packet";
    if (answer_flags[id][2])
      return "unknown";
    if (answer_flags[id][0])
      return "skipped";
    return "event";
  endfunction

  function automatic void expect_answer(input int id, input string kind, input string name,
                                        input int crossing = -1);
    if (answer_kind(id) != kind)
      fail($sformatf("%s: answered %s, %s expected", name, answer_kind(id), kind));
    else if (crossing >= 0 && answer_crossing[id] != crossing)
      fail($sformatf("%s: event of crossing %0d, %0d expected", name, answer_crossing[id],
                     crossing));
  endfunction

  function automatic void expect_before(input int first, input int second, input string name);
    if (!answer_order.exists(first) || !answer_order.exists(second) ||
        answer_order[first] > answer_order[second])
      fail({name, ": packets out of order"});
  endfunction

  // Reads by name in the order of their packets on the link, then those
  // with no packet
  function automatic string sent_order(input int ids[$], input string names[$]);
    int    rank[$];
    int    remaining[$];
    int    best;
    string text;
    string missing;

    foreach (ids[index])
      remaining.push_back(index);
    while (remaining.size() > 0) begin
      best = 0;
      foreach (remaining[index])
        if (answer_order.exists(ids[remaining[index]]) &&
            (!answer_order.exists(ids[remaining[best]]) ||
             answer_order[ids[remaining[index]]] < answer_order[ids[remaining[best]]]))
          best = index;
      rank.push_back(remaining[best]);
      remaining.delete(best);
    end

    foreach (rank[index])
      if (answer_order.exists(ids[rank[index]]))
        text = {text, text.len() > 0 ? " " : "", names[rank[index]]};
      else
        missing = {missing, " ", names[rank[index]]};
    if (missing.len() > 0)
      text = {text, ", no packet for", missing};
    return text;
  endfunction

  // Every read answered, in the order given
  function automatic void expect_sequence(input int ids[$], input string names[$],
                                          input string name);
    string expected;
    bit    in_order;

    in_order = 1'b1;
    foreach (ids[index]) begin
      expected = {expected, index > 0 ? " " : "", names[index]};
      if (!answer_order.exists(ids[index]))
        in_order = 1'b0;
      else if (index > 0 && answer_order.exists(ids[index - 1]) &&
               answer_order[ids[index]] < answer_order[ids[index - 1]])
        in_order = 1'b0;
    end
    if (!in_order)
      fail($sformatf("%s: packets sent as %s, %s expected", name, sent_order(ids, names),
                     expected));
  endfunction

  function automatic int reads_taken(input int ids[$]);
    int count;

    count = 0;
    foreach (ids[index])
      if (accept_cycle.exists(ids[index]))
        count++;
    return count;
  endfunction

  // Stores each pattern under its tag, two crossings apart, and returns
  // when the last trigger is taken.
  task automatic store_events(input logic [6:0] tags[$], input logic [255:0] patterns[$]);
    longint base;

    base = crossing_count + 4;
    foreach (tags[index]) begin
      plan_event(base + 2 * index, patterns[index]);
      trigger_at(tags[index], base + 2 * index + model.effective_latency());
    end
    wait_triggers();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The release falls just after a falling core_clk edge, so the ready
  // flags rise at a known edge.
  task automatic release_core_reset();
    @(negedge core_clk);
    #0.5;
    release_clean = 1'b1;
    core_rst_n    = 1'b1;
  endtask

  task automatic pulse_core_reset(input realtime width);
    core_rst_n = 1'b0;
    #(width);
    if (width < core_period) begin
      release_clean = 1'b0;
      core_rst_n    = 1'b1;
    end else begin
      release_core_reset();
    end
  endtask

  always @(negedge core_rst_n) begin
    if (run_started) begin
      model.core_reset();
      core_reset_time   = $realtime;
      core_reset_window = 1'b1;
      exact_id          = -1;
      resolved_words.delete();
      looked_up_after.delete();
      order_stated.delete();
      foreach (pending[stream])
        while (pending[stream].size() > 0) begin
          tag_busy[pending[stream][0].tag]--;
          void'(pending[stream].pop_front());
        end
      if (packet_open) begin
        abort_allowed      = 1'b1;
        zero_words_allowed = 1;
      end
    end
  end

  // ==========================================================================
  // Hub receiver
  // ==========================================================================

  typedef enum {WORD_IDLE, WORD_ABORT, WORD_START, WORD_CLUSTER, WORD_END, WORD_BAD} word_kind_t;

  logic [15:0]  lane_history[4];
  bit           lane_aligned[4];
  int           lane_position[4];
  bit           lane_disparity[4];
  bit           receiver_enabled = 1'b0;
  longint       symbols_received;

  function automatic void receiver_reset();
    for (int lane = 0; lane < 4; lane++) begin
      lane_history[lane]   = '0;
      lane_aligned[lane]   = 1'b0;
      lane_position[lane]  = 0;
      lane_disparity[lane] = 1'b0;
    end
  endfunction

  function automatic void receive_bits(input logic [3:0] bits);
    symbol_t    symbol[4];
    int         completed;
    logic [9:0] code;

    completed = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_history[lane] = {lane_history[lane][14:0], bits[lane]};
      if (lane_aligned[lane])
        lane_position[lane] = (lane_position[lane] + 1) % 10;

      // Commas only on symbol boundaries
      if (is_comma(lane_history[lane][6:0])) begin
        if (!lane_aligned[lane]) begin
          lane_aligned[lane]  = 1'b1;
          lane_position[lane] = 6;
        end else if (lane_position[lane] != 6) begin
          fail($sformatf("R11 comma off the symbol boundary on lane %0d", lane));
        end
      end

      if (lane_aligned[lane] && lane_position[lane] == 9) begin
        code         = lane_history[lane][9:0];
        symbol[lane] = codes.decode(code, lane_disparity[lane]);
        if (!symbol[lane].valid)
          fail($sformatf("lane %0d symbol %b is no code of running disparity %s", lane, code,
                         lane_disparity[lane] ? "+" : "-"));
        else
          lane_disparity[lane] = symbol[lane].disparity_out;
        completed++;
      end
    end

    if (completed == 4)
      word_received(symbol);
    else if (completed != 0)
      fail("lanes out of step");
  endfunction

  always @(negedge fwd_clk)
    if (receiver_enabled)
      receive_bits(lane_out);

  function automatic word_kind_t classify(input symbol_t symbol[4], output logic [31:0] data);
    bit any_control;

    data = {symbol[3].value, symbol[2].value, symbol[1].value, symbol[0].value};
    if (!symbol[0].valid || !symbol[1].valid || !symbol[2].valid || !symbol[3].valid)
      return WORD_BAD;
    any_control = symbol[1].control || symbol[2].control || symbol[3].control;
    if (symbol[0].control && data == {4{K28_5}} &&
        symbol[1].control && symbol[2].control && symbol[3].control)
      return WORD_IDLE;
    if (symbol[0].control && data == {4{K30_7}} &&
        symbol[1].control && symbol[2].control && symbol[3].control)
      return WORD_ABORT;
    if (any_control)
      return WORD_BAD;
    if (!symbol[0].control)
      return WORD_CLUSTER;
    data[7:0] = 8'd0;
    if (symbol[0].value == K27_7)
      return WORD_START;
    if (symbol[0].value == K29_7)
      return WORD_END;
    return WORD_BAD;
  endfunction

  function automatic void word_received(input symbol_t symbol[4]);
    logic [31:0] data;
    word_kind_t  kind;
    link_word_t  word;
    real         abort_delay;

    symbols_received++;
    kind = classify(symbol, data);

    if (busy_window) begin
      window_symbols++;
      if (kind == WORD_START || kind == WORD_CLUSTER || kind == WORD_END)
        window_busy++;
    end

    // Restart after a link reset
    if (link_restart) begin
      if (kind == WORD_IDLE) begin
        restart_idles++;
      end else if (kind == WORD_ABORT) begin
        aborts_seen++;
        if (restart_idles != LINK_IDLE_WORDS)
          fail($sformatf("S2 %0d idle words before the abort word after a link reset, %0d expected",
                         restart_idles, LINK_IDLE_WORDS));
        link_restart = 1'b0;
      end else begin
        fail("S2 packet word before the abort word after a link reset");
        link_restart = 1'b0;
      end
      return;
    end

    case (kind)
      WORD_IDLE: begin
        if (packet_open)
          idles_in_packets++;
      end

      WORD_ABORT: begin
        aborts_seen++;
        if (!packet_open)
          fail("abort word outside a packet");
        else if (!abort_allowed)
          fail($sformatf("packet of tag %0d aborted without a reset", packet_read.tag));
        else begin
          packets_aborted++;
          tag_busy[packet_read.tag]--;
          abort_delay = $realtime - 9.5 * LINK_PERIOD - core_reset_time;
          if (abort_delay < 3.0 * LINK_PERIOD || abort_delay > 15.0 * LINK_PERIOD)
            fail($sformatf("abort word starts %0.1f ns after the core reset, %s", abort_delay,
                           "4 to 14 link cycles expected"));
          if (verbose)
            note($sformatf("packet of tag %0d aborted after %0d words", packet_read.tag,
                           packet_index));
        end
        packet_open   = 1'b0;
        abort_allowed = 1'b0;
      end

      WORD_START: begin
        word = {TYPE_START, data};
        if (packet_open)
          fail($sformatf("start word inside the packet of tag %0d", packet_read.tag));
        if (core_reset_window)
          fail("start word while the core is in reset");
        begin_packet(word);
      end

      WORD_CLUSTER, WORD_END: begin
        word = {(kind == WORD_END) ? TYPE_END : TYPE_CLUSTER, data};

        // The cleared link_fifo of a core reset can give one zero word
        if (abort_allowed && kind == WORD_CLUSTER && data == 32'd0 && zero_words_allowed > 0) begin
          zero_words_allowed--;
          return;
        end

        if (!packet_open)
          fail($sformatf("%s word outside a packet: %h", kind == WORD_END ? "end" : "cluster",
                         data));
        else
          continue_packet(word);
      end

      default:
        fail($sformatf("word of unknown form %h", data));
    endcase
  endfunction

  // Answer of an accepted read. Packets of one kind leave in the order of
  // their lookups, and reads of different tags do not depend on each other.
  // A regional packet can overtake a full packet that was looked up before
  // it, so where both kinds of read of one tag wait together, the test
  // states their lookup order.
  function automatic void answer(input read_record_t record);
    int index;

    if (record.id == exact_id) begin
      if (!exact_done)
        exact_lookup_now();
      exact_id = -1;
    end
    if (!resolved_words.exists(record.id)) begin
      if (looked_up_after.exists(record.id)) begin
        for (int stream = 0; stream < 2; stream++) begin
          index = pending_index(stream, looked_up_after[record.id]);
          if (index >= 0 && !resolved_words.exists(pending[stream][index].id))
            resolve(pending[stream][index], -1);
        end
      end else if (record.regional && !order_stated.exists(record.id)) begin
        for (int other = 0; other < pending[0].size(); other++)
          if (pending[0][other].tag == record.tag && !resolved_words.exists(pending[0][other].id))
            fail($sformatf("tag %0d: regional and full read waiting together, %s",
                           record.tag, "with no lookup order stated"));
      end
      resolve(record, -1);
    end
    packet_words = resolved_words[record.id];
    resolved_words.delete(record.id);
  endfunction

  // The second read is looked up after the first
  function automatic void lookup_order(input int first, input int second);
    looked_up_after[second] = first;
    order_stated[first]     = 1'b1;
    order_stated[second]    = 1'b1;
  endfunction

  function automatic link_word_t expected_start(input read_record_t record);
    if (resolved_words.exists(record.id))
      return resolved_words[record.id][0];
    return model.peek_start(record.regional, record.tag, record.quarters);
  endfunction

  function automatic void begin_packet(input link_word_t word);
    bit           regional;
    read_record_t record;
    int           lost;

    regional = word[8];

    // Packets cut by a link reset may be missing
    while (pending[regional].size() > 0 && pending[regional][0].optional &&
           expected_start(pending[regional][0]) != word) begin
      record = pending[regional].pop_front();
      answer(record);
      tag_busy[record.tag]--;
      packets_lost++;
      if (verbose)
        note($sformatf("packet of tag %0d lost in the link reset", record.tag));
    end

    // A packet missing outside a link reset is reported once, and the
    // receiver goes on with the read that the start word answers.
    lost = 0;
    if (pending[regional].size() > 1 && pending[regional][0].tag != word[19:13]) begin
      lost = 1;
      while (lost < pending[regional].size() && pending[regional][lost].tag != word[19:13])
        lost++;
      if (lost == pending[regional].size())
        lost = 0;
    end
    repeat (lost) begin
      record = pending[regional].pop_front();
      fail($sformatf("no packet for the %0s read of tag %0d (%s), the next one answers tag %0d",
                     regional ? "regional" : "full", record.tag, record.label, word[19:13]));
      answer(record);
      tag_busy[record.tag]--;
      packets_lost++;
    end

    if (pending[regional].size() == 0) begin
      if (refused_tags[word[19:13]] > 0)
        fail($sformatf("packet of tag %0d answers a read offered while its ready was low",
                       word[19:13]));
      else
        fail($sformatf("%s packet with no read outstanding: %h", regional ? "regional" : "full",
                       word));
      return;
    end

    record = pending[regional].pop_front();
    for (int index = 0; index < pending[regional].size(); index++)
      pending[regional][index].optional = 1'b0;
    answer(record);
    packet_read  = record;
    packet_index = 0;
    packet_open  = 1'b1;
    answer_crossing[record.id] = word[31:20];

    if (regional) begin
      latency_ns = $realtime + LINK_PERIOD / 2.0 - record.accepted_at;
      answer_latency[record.id] = latency_ns;
      if (latency_ns > latency_max_ns)
        latency_max_ns = latency_ns;
    end

    if (word !== packet_words[0] && refused_tags[word[19:13]] > 0)
      fail($sformatf("packet of tag %0d may answer a read offered while its ready was low",
                     word[19:13]));
    continue_packet(word);
  endfunction

  function automatic void continue_packet(input link_word_t word);
    if (packet_index >= packet_words.size()) begin
      fail($sformatf("tag %0d (%s): word %h beyond the end of the packet", packet_read.tag,
                     packet_read.label, word));
      return;
    end
    if (word !== packet_words[packet_index])
      fail($sformatf("tag %0d (%s): word %0d is %h, %h expected", packet_read.tag,
                     packet_read.label, packet_index, word, packet_words[packet_index]));
    packet_index++;
    if (word[33:32] == TYPE_END) begin
      if (packet_index != packet_words.size())
        fail($sformatf("tag %0d (%s): packet ended after %0d of %0d words", packet_read.tag,
                       packet_read.label, packet_index, packet_words.size()));
      packet_open = 1'b0;
      answer_flags[packet_read.id] = word[10:8];
      answer_order[packet_read.id] = int'(packets_done);
      packets_done++;
      tag_busy[packet_read.tag]--;
      if (verbose)
        note($sformatf("packet of tag %0d (%s) complete, %0d words", packet_read.tag,
                       packet_read.label, packet_index));
    end
  endfunction

  always @(negedge link_rst_n) begin
    if (run_started) begin
      model.link_reset();
      receiver_reset();
      link_restart  = 1'b1;
      restart_idles = 0;
      if (packet_open) begin
        packet_open = 1'b0;
        packets_lost++;
        tag_busy[packet_read.tag]--;
        if (verbose)
          note($sformatf("packet of tag %0d cut by the link reset", packet_read.tag));
      end
      foreach (pending[stream, index])
        pending[stream][index].optional = 1'b1;
    end
  end

  // Edge times for placing accesses against the pins
  realtime core_rise_time;
  realtime link_rise_time;
  realtime fwd_first_time;

  always @(posedge link_rst_n)
    if (run_started) begin
      model.link_release();
      fwd_first_time = -1.0;
    end

  always @(posedge link_clk)
    link_rise_time = $realtime;

  always @(posedge fwd_clk)
    if (run_started && link_rst_n === 1'b1) begin
      model.link_forwarding();
      if (fwd_first_time < 0.0)
        fwd_first_time = $realtime;
    end

  // First rising core_clk edge after a time that is not in the past
  function automatic realtime core_edge_after(input realtime moment);
    realtime rise;

    rise = core_rise_time;
    while (rise <= moment)
      rise += core_period;
    return rise;
  endfunction

  // fwd_clk stops low and the lanes are 0 during a link reset
  int fwd_edges_in_reset;

  always @(posedge fwd_clk)
    if (run_started && link_rst_n === 1'b0)
      fwd_edges_in_reset++;

  always @(negedge link_clk)
    if (run_started && link_rst_n === 1'b0 && (fwd_clk !== 1'b0 || lane_out !== 4'd0))
      fail($sformatf("fwd_clk %b and lane_out %b during a link reset", fwd_clk, lane_out));

  // ==========================================================================
  // Ring master
  // ==========================================================================

  typedef struct packed {
    logic [3:0]  chip;
    bit          write;
    logic [7:0]  address;
    logic [15:0] write_data;
    logic [15:0] sent_read_data;
    bit          sent_status;
    int          expect_status;
    logic [15:0] read_value;
    logic [15:0] read_free;
    bit          status_seen;
    logic [15:0] read_seen;
    bit          done;
  } ring_frame_t;

  ring_frame_t    ring_frames[int];
  logic [33:0]    ring_orders[$];
  int             ring_order_count;
  int             ring_current;
  int             ring_current_index;
  bit             ring_resync;
  bit             ring_sent_value;
  int             ring_sent_frame;
  int             ring_sent_index;
  bit             ring_last_value;
  int             ring_last_frame;
  int             ring_last_index;
  int             ring_zeros;
  int             ring_since_release;
  int             ring_accesses;
  int             ring_frame_count;
  int             ring_done_count;
  int             ring_last_order;

  // Link up of STATUS reads, by frame
  localparam int  LINK_UNSEEN = -2;

  realtime        ring_request_at[int];
  int             status_link[int];
  int             link_check_frame;
  int             link_check_value;

  function automatic logic [46:0] frame_bits(input ring_frame_t frame);
    return {1'b1, frame.chip, frame.write, frame.address, frame.write_data,
            frame.sent_read_data, frame.sent_status};
  endfunction

  // Expected status of a frame whose access a core reset cuts after the
  // answer may have come. Its read data is then the answer or zeros.
  localparam int STATUS_CUT = 2;

  // An order is {send at once, expected status + 1, chip, write, address, data}
  function automatic bit frame_may_start(input logic [33:0] order);
    if (order[33])
      return 1'b1;
    if (ring_rst_n !== 1'b1)
      return 1'b0;
    if (ring_resync)
      return ring_since_release >= RING_SYNC_ZEROS + 6 && ring_zeros >= RING_SYNC_ZEROS + 2;
    return ring_zeros >= 1;
  endfunction

  // Sender, frames most significant bit first
  always @(posedge ring_clk) begin
    logic [46:0] bits;
    logic [33:0] order;
    ring_frame_t frame;

    if (ring_current < 0 && ring_orders.size() > 0 && frame_may_start(ring_orders[0])) begin
      order                = ring_orders.pop_front();
      frame                = '0;
      frame.expect_status  = int'(order[32:31]) - 1;
      frame.chip           = order[30:27];
      frame.write          = order[26];
      frame.address        = order[23:16];
      frame.write_data     = order[15:0];
      frame.sent_read_data = 16'($urandom);
      frame.sent_status    = order[33] ? 1'b0 : 1'($urandom);
      ring_current         = ring_frame_count++;
      ring_current_index   = 0;
      ring_frames[ring_current] = frame;
      ring_request_at[ring_current] = $realtime + (RING_REQUEST_BIT + 1) * RING_PERIOD;
      if (!frame.write && frame.address == ADDR_STATUS && frame.chip == chip_id) begin
        link_check_frame = ring_current;
        link_check_value = LINK_UNSEEN;
      end
      if (!order[33])
        ring_resync = 1'b0;
    end
    if (ring_current >= 0) begin
      bits            = frame_bits(ring_frames[ring_current]);
      ring_sent_value = bits[46 - ring_current_index];
      ring_sent_frame = ring_current;
      ring_sent_index = ring_current_index;
      ring_current_index++;
      if (ring_current_index == 47)
        ring_current = -1;
    end else begin
      ring_sent_value = 1'b0;
      ring_sent_frame = -1;
      ring_sent_index = 0;
    end
    ring_in <= ring_sent_value;

    // The register is read when the address has passed
    if (ring_sent_frame >= 0 && ring_sent_index == 13 && !ring_frames[ring_sent_frame].write)
      ring_frames[ring_sent_frame].read_value =
        model.register_read(ring_frames[ring_sent_frame].address);
  end

  always @(posedge ring_rst_n)
    ring_resync = 1'b1;

  // Link up of a STATUS read is merged over the core_clk edges at which the
  // read can execute, and either value is accepted where they differ.
  function automatic void link_read_done(input int id, input int value);
    ring_frame_t frame;

    if (value == LINK_UNSEEN) begin
      fail("no core_clk edge in the execution window of a STATUS read");
      value = LINK_EITHER;
    end
    frame = ring_frames[id];
    frame.read_free[9]  = (value == LINK_EITHER);
    frame.read_value[9] = (value == 1);
    ring_frames[id]     = frame;
    status_link[id]     = value;
  endfunction

  always @(posedge core_clk) begin
    realtime request;
    int      value;

    core_rise_time = $realtime;
    if (model != null) begin
      model.core_edge();
      if (link_check_frame >= 0) begin
        request = ring_request_at[link_check_frame];
        if ($realtime > request + RING_EXECUTE_MAX) begin
          link_read_done(link_check_frame, link_check_value);
          link_check_frame = -1;
        end else if ($realtime >= request + RING_EXECUTE_MIN) begin
          value = model.link_up();
          if (link_check_value == LINK_UNSEEN)
            link_check_value = value;
          else if (link_check_value != value)
            link_check_value = LINK_EITHER;
        end
      end
    end
  end

  always @(negedge ring_rst_n)
    if (run_started)
      model.ring_reset();

  // Forwarding check, one ring cycle of delay
  function automatic void monitor_ring();
    bit          expected;
    int          index;
    ring_frame_t frame;

    if (ring_rst_n !== 1'b1) begin
      ring_since_release = 0;
      if (ring_out !== 1'b0)
        fail("ring_out not 0 during ring reset");
    end else begin
      ring_since_release++;
      if (ring_since_release <= 2 && ring_out !== 1'b0)
        fail("ring_out not 0 in the release cycles of a ring reset");
    end

    ring_zeros = ring_sent_value ? 0 : ring_zeros + 1;

    if (ring_since_release > 2) begin
      expected = ring_last_value;
      if (ring_last_frame >= 0) begin
        frame = ring_frames[ring_last_frame];
        index = ring_last_index;
        if (frame.chip == chip_id && frame.expect_status >= 0) begin
          if (!frame.write && index >= 30 && index <= 45) begin
            if (frame.expect_status == STATUS_CUT ||
                (frame.expect_status == 1 && frame.read_free[45-index]))
              expected = ring_out;
            else
              expected = frame.expect_status ? frame.read_value[45-index] : 1'b0;
          end
          if (index == 46)
            expected = (frame.expect_status == 1);
        end
        if (index >= 30 && index <= 45)
          frame.read_seen[45-index] = ring_out;
        if (index == 46) begin
          frame.status_seen = ring_out;
          frame.done        = 1'b1;
          ring_done_count++;
          if (frame.chip == chip_id && frame.expect_status == STATUS_CUT && !frame.write &&
              frame.read_seen !== 16'd0 && frame.read_seen !== frame.read_value)
            fail($sformatf("read data %h of a cut frame is neither the answer %h nor zeros",
                           frame.read_seen, frame.read_value));
          if (frame.chip == chip_id && frame.write && ring_out === 1'b1)
            model.register_write(frame.address, frame.write_data);
          if (frame.chip == chip_id && ring_out === 1'b1)
            ring_accesses++;
        end
        ring_frames[ring_last_frame] = frame;
      end
      if (ring_out !== expected)
        fail($sformatf("ring_out is %b, %b expected (frame %0d bit %0d)", ring_out, expected,
                       ring_last_frame, ring_last_index));
    end else if (ring_last_frame >= 0 && ring_last_index == 46) begin
      frame             = ring_frames[ring_last_frame];
      frame.status_seen = ring_out;
      frame.done        = 1'b1;
      ring_done_count++;
      ring_frames[ring_last_frame] = frame;
    end

    ring_last_value = ring_sent_value;
    ring_last_frame = ring_sent_frame;
    ring_last_index = ring_sent_index;
  endfunction

  always @(negedge ring_clk)
    if (run_started)
      monitor_ring();

  function automatic int ring_order(input bit write, input logic [7:0] address,
                                    input logic [15:0] data, input int expect_status,
                                    input logic [3:0] chip, input bit at_once);
    ring_orders.push_back({at_once, 2'(expect_status + 1), chip, write, 2'b00, address, data});
    return ring_order_count++;
  endfunction

  task automatic wait_frame(input int id);
    realtime start;

    start = $realtime;
    while (ring_done_count <= id && $realtime - start < 20000.0) begin
      @(negedge ring_clk);
      #0.1;
    end
    if (ring_done_count <= id)
      fail("ring frame never returned");
  endtask

  // Returns in the ring cycle in which bit index of the frame is on ring_in
  task automatic wait_frame_bit(input int id, input int index);
    realtime start;

    start = $realtime;
    while (!(ring_sent_frame == id && ring_sent_index == index) && $realtime - start < 20000.0)
      @(negedge ring_clk);
    if (ring_sent_frame != id)
      fail("ring frame never sent");
  endtask

  // Sends one frame and waits for its status bit on ring_out. After a ring
  // reset the receiver needs 46 zeros in a row before it takes a frame.
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                             input int expect_status, input logic [3:0] chip = chip_id);
    ring_last_order = ring_order(write, address, data, expect_status, chip, 1'b0);
    wait_frame(ring_last_order);
  endtask

  // Sends a frame right away, for frames that a reset will cut
  function automatic int ring_send_now(input bit write, input logic [7:0] address,
                                       input logic [15:0] data, input int expect_status);
    return ring_order(write, address, data, expect_status, chip_id, 1'b1);
  endfunction

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data,
                            input string name = "");
    ring_access(1'b1, address, data, 1);
    if (ring_frames[ring_last_order].status_seen !== 1'b1)
      fail($sformatf("ring write of register %h not executed %s", address, name));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value,
                           input string name = "");
    ring_access(1'b0, address, 16'd0, 1);
    value = ring_frames[ring_last_order].read_seen;
    if (ring_frames[ring_last_order].status_seen !== 1'b1)
      fail($sformatf("ring read of register %h not executed %s", address, name));
  endtask

  // Slot count and error counters at a quiet time
  task automatic check_counters(input string name, input bit counters = 1'b1);
    logic [15:0] value;
    int          errors_before;

    errors_before = errors;
    wait_reads();
    wait_core(20);
    ring_read(ADDR_STATUS, value, name);
    if (value[7:0] != model.free_slots())
      fail($sformatf("%s: %0d free slots, %0d expected", name, value[7:0], model.free_slots()));
    if (counters) begin
      ring_read(ADDR_SKIPPED, value, name);
      ring_read(ADDR_UNKNOWN, value, name);
    end
    case_done(name, errors_before);
  endtask

  // SKIPPED over the ring, against its value at the start of a case
  task automatic expect_skipped(input logic [15:0] start, input int count, input string name);
    logic [15:0] value;

    wait_triggers();
    wait_reads();
    if (model.skipped_count != start + 16'(count))
      fail($sformatf("%s: the model counts %0d skipped triggers, %0d expected", name,
                     16'(model.skipped_count - start), count));
    ring_read(ADDR_SKIPPED, value, name);
    if (value != start + 16'(count))
      fail($sformatf("%s: SKIPPED advanced by %0d, %0d expected", name, 16'(value - start),
                     count));
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  // Triggers come faster than the link can send their events, up to a
  // backlog of twelve stored events, and the figure is measured while six or
  // more wait to be read.
  task automatic test_workload();
    int      errors_before;
    longint  stop_crossing;
    realtime window_start;
    realtime window_end;
    int      next_tag;
    bit      stop;
    bit      regional_done[128];
    int      regional_reads;
    int      full_reads;

    errors_before  = errors;
    hit_mode       = 1;
    hit_density    = 12;
    next_tag       = 0;
    stop           = 1'b0;
    regional_reads = 0;
    full_reads     = 0;
    foreach (regional_done[tag])
      regional_done[tag] = 1'b0;
    wait_core_ready();
    stop_crossing = crossing_count + 60 + 1600;

    fork
      // Triggers, one in about 25 crossings
      begin
        wait_crossing(crossing_count + 60);
        while (crossing_count < stop_crossing) begin
          core_step();
          if (core_phase == 1 && model.used_slots < 12 && $urandom_range(24) == 0) begin
            for (int step = 0; step < 128; step++) begin
              next_tag = (next_tag + 1) % 128;
              if (tag_free(next_tag))
                break;
            end
            if (tag_free(next_tag))
              trigger_at(next_tag);
          end
        end
        stop = 1'b1;
      end

      // Reads of every stored event, a quarter of them regional first
      begin
        while (!stop || model.used_slots > 0 || !reads_idle()) begin
          core_step();
          if (read_requests.size() < 2) begin
            for (int tag = 0; tag < 128; tag++) begin
              if (model.valid[tag] && tag_busy[tag] == 0 && trigger_pending[tag] == 0) begin
                if (!regional_done[tag] && $urandom_range(3) == 0) begin
                  read_event(1'b1, tag, 4'($urandom_range(15)), "workload regional");
                  regional_reads++;
                end else begin
                  read_event(1'b0, tag, 4'hf, "workload full");
                  full_reads++;
                end
                regional_done[tag] = 1'b1;
                break;
              end
            end
          end
          for (int tag = 0; tag < 128; tag++)
            if (!model.valid[tag])
              regional_done[tag] = 1'b0;
        end
      end

      // Measuring window
      begin
        while (model.used_slots < 6)
          core_step();
        window_start = $realtime;
        busy_window  = 1'b1;
        wait_crossing(stop_crossing);
        busy_window  = 1'b0;
        window_end   = $realtime;
      end
    join

    wait_reads();
    note($sformatf("workload: %0d full and %0d regional reads, %0d packets, window %0.0f ns",
                   full_reads, regional_reads, packets_done, window_end - window_start));
    if (window_symbols < 100)
      fail("workload measuring window too short");
    $display("FIGURE link_busy_pct %0.2f", 100.0 * window_busy / window_symbols);
    $display("FIGURE busy_window_start_ns %0.0f", window_start);
    $display("FIGURE busy_window_end_ns %0.0f", window_end);
    if (100.0 * window_busy / window_symbols < 95.0)
      fail("link busy share below 95%");
    case_done("workload link saturated", errors_before);
    check_counters("workload slot conservation");
  endtask

  // ==========================================================================
  // Event patterns
  // ==========================================================================

  function automatic logic [255:0] strip_set(input int strips[$]);
    logic [255:0] hits;

    hits = '0;
    foreach (strips[index])
      hits[strips[index]] = 1'b1;
    return hits;
  endfunction

  function automatic logic [255:0] strip_range(input int first, input int last);
    logic [255:0] hits;

    hits = '0;
    for (int strip = first; strip <= last; strip++)
      hits[strip] = 1'b1;
    return hits;
  endfunction

  // Random hits on the strips next to each quarter edge and chip end
  function automatic logic [255:0] edge_noise();
    logic [255:0] hits;
    int           edges[$];

    hits  = '0;
    edges = '{0, 64, 128, 192, 256};
    foreach (edges[index])
      for (int strip = edges[index] - 5; strip < edges[index] + 5; strip++)
        if (strip >= 0 && strip < 256)
          hits[strip] = 1'($urandom);
    return hits;
  endfunction

  function automatic void check_latency(input string name);
    real limit;

    limit = LATENCY_CORE * core_period + LATENCY_LINK * LINK_PERIOD;
    if (latency_ns > limit)
      fail($sformatf("R7 %s: regional latency %0.1f ns over %0.1f ns", name, latency_ns, limit));
    else
      note($sformatf("%s: regional latency %0.1f ns (%0.1f core cycles)", name, latency_ns,
                     latency_ns / core_period));
  endfunction

  // ==========================================================================
  // Run: latency
  // ==========================================================================

  task automatic test_latency();
    int           errors_before;
    longint       source;
    longint       target;
    logic [6:0]   tag;

    wait_core_ready();

    // Stored events, read with the link idle at varying symbol phases
    errors_before = errors;
    store_events('{7'd1, 7'd2}, '{random_clusters(6), random_clusters(12)});
    for (int index = 0; index < 10; index++) begin
      wait_core($urandom_range(1, 17));
      read_event(1'b1, 7'(1 + index % 2), 4'($urandom_range(1, 15)), "stored event");
      wait_reads();
      check_latency("stored event");
    end
    read_event(1'b1, 7'd40, 4'hf, "unknown tag");
    wait_reads();
    check_latency("unknown tag");
    case_done("R7 regional latency with the link idle", errors_before);

    // Read in the cycle of its own trigger and the three after
    for (int offset = 0; offset < 4; offset++) begin
      errors_before = errors;
      tag    = 7'(10 + offset);
      source = crossing_count + 4;
      target = source + model.effective_latency();
      plan_event(source, random_clusters(8));
      trigger_at(tag, target);
      read_event(1'b1, tag, 4'hf, $sformatf("read %0d cycles after its trigger", offset),
                 phase0_cycle(target) + offset);
      wait_triggers();
      wait_reads();
      if (read_accept_cycle[tag] != trigger_cycle[tag] + offset)
        fail($sformatf("R7 read taken %0d cycles after its trigger, %0d planned",
                       read_accept_cycle[tag] - trigger_cycle[tag], offset));
      check_latency($sformatf("trigger plus %0d cycles", offset));
      read_event(1'b0, tag, 4'hf, "full read after the regional read");
      wait_reads();
      case_done($sformatf("R7 regional read %0d cycles after the trigger sees its event", offset),
                errors_before);
    end

    $display("FIGURE regional_latency_ns %0.1f", latency_max_ns);
    check_counters("latency slot count");
  endtask

  // ==========================================================================
  // Run: quarter edges
  // ==========================================================================

  task automatic test_edges();
    int           errors_before;
    cluster_t     clusters[$];
    logic [6:0]   tags[$];
    logic [255:0] patterns[$];
    string        names[$];
    logic [3:0]   masks[$];

    hit_mode = 0;
    wait_core_ready();

    // Model on the quarter edge example, strips 127 and 128
    errors_before = errors;
    find_clusters(strip_set('{127, 128}), 4'b1111, clusters);
    if (clusters.size() != 2 || clusters[0] != {8'd127, 3'b001} || clusters[1] != {8'd128, 3'b000})
      fail("model: strips 127 and 128 do not give the clusters (127, 001) and (128, 000)");
    case_done("model follows the quarter edge example", errors_before);

    names.push_back("strips 29-34, 61-67, 125-131, 189-195, 253-255");
    patterns.push_back(strip_range(29, 34) | strip_range(61, 67) | strip_range(125, 131) |
                       strip_range(189, 195) | strip_range(253, 255));
    names.push_back("strips 127 and 128");
    patterns.push_back(strip_set('{127, 128}));
    names.push_back("strips 62 to 66");
    patterns.push_back(strip_range(62, 66));
    names.push_back("single strips at the edges");
    patterns.push_back(strip_set('{0, 61, 64, 190, 192, 193, 255}));
    names.push_back("runs across every edge");
    patterns.push_back(strip_set('{63, 64, 127, 191, 192, 193, 194, 252, 253, 254, 255}));
    for (int index = 0; index < 4; index++) begin
      names.push_back($sformatf("random hits near the edges %0d", index));
      patterns.push_back(edge_noise());
    end
    foreach (patterns[index])
      tags.push_back(7'(20 + index));
    store_events(tags, patterns);

    masks = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0110, 4'b1001, 4'b0101, 4'b1010,
              4'b1111, 4'b0000, 4'b0011, 4'b1100};
    foreach (patterns[index]) begin
      errors_before = errors;
      foreach (masks[mask])
        read_event(1'b1, tags[index], masks[mask], $sformatf("regional %b", masks[mask]));
      wait_reads();
      read_event(1'b0, tags[index], 4'hf, "full");
      wait_reads();
      case_done({"R2 ", names[index], ", full and regional reads"}, errors_before);
    end

    // Quarter 1 alone keeps the pattern that the full read shows
    errors_before = errors;
    store_events('{7'd5}, '{strip_set('{127, 128})});
    read_event(1'b1, 7'd5, 4'b0010, "S5 quarter 1 alone");
    wait_reads();
    read_event(1'b1, 7'd5, 4'b0100, "S5 quarter 2 alone");
    wait_reads();
    read_event(1'b0, 7'd5, 4'hf, "S5 full");
    wait_reads();
    case_done("S5 quarter 1 alone with strips 127 and 128", errors_before);

    check_counters("edges slot count");
  endtask

  // ==========================================================================
  // Run: triggers
  // ==========================================================================

  function automatic void trigger_held(input logic [6:0] tag, input int phase, input bit pulse);
    trigger_request_t request;

    request = '{valid: 1'b1, tag: tag, bcr: 1'b0, crossing: -1, from_phase: phase, pulse: pulse};
    trigger_requests.push_back(request);
    trigger_pending[tag]++;
  endfunction

  // trig_tag shows the tag with trig_valid low, from phase 1 of the crossing
  // to phase 0 of the next
  function automatic void tag_without_trigger(input logic [6:0] tag, input longint crossing);
    trigger_request_t request;

    request = '{valid: 1'b0, tag: tag, bcr: 1'b0, crossing: crossing, from_phase: 1,
                pulse: 1'b0};
    trigger_requests.push_back(request);
  endfunction

  // One hit in every 32-strip word, so that both words of each quarter hold data
  function automatic logic [255:0] every_word_hits();
    logic [255:0] hits;

    hits = random_clusters(2);
    for (int word = 0; word < 8; word++)
      hits[32 * word + $urandom_range(31)] = 1'b1;
    return hits;
  endfunction

  // Stores one event with test_mode held over its copy writes, the low words
  // only or both. The trigger is taken in phase 0 of crossing t, and the
  // copy writes at the ends of phases 0 and 1 of crossing t+1.
  task automatic store_in_test_mode(input logic [6:0] tag, input logic [255:0] pattern,
                                    input bit both_words);
    store_events('{tag}, '{pattern});
    wait_phase(0);
    test_mode = 1'b1;
    wait_phase(both_words ? 2 : 1);
    test_mode = 1'b0;
  endtask

  // Full read F of the tag in cycle 0 and a regional read R at the offset,
  // looked up in the order given. Both due in cycle 0 are taken in
  // consecutive cycles, F first, because the port takes one read per cycle.
  task automatic same_tag_pair(input logic [6:0] tag, input int offset, input bit regional_first,
                               input string name, output int full_id, output int regional_id);
    longint base;
    int     distance;

    base = core_cycle + 8;
    if (offset < 0) begin
      read_event(1'b1, tag, 4'($urandom_range(1, 15)), {name, ", R"}, base + offset);
      regional_id = last_read_id;
    end
    read_event(1'b0, tag, 4'hf, {name, ", F"}, base);
    full_id = last_read_id;
    if (offset >= 0) begin
      read_event(1'b1, tag, 4'($urandom_range(1, 15)), {name, ", R"}, base + offset);
      regional_id = last_read_id;
    end
    if (regional_first)
      lookup_order(regional_id, full_id);
    else
      lookup_order(full_id, regional_id);
    wait_reads();

    distance = int'(accept_cycle[regional_id] - accept_cycle[full_id]);
    if (accept_cycle[full_id] != base || distance != (offset == 0 ? 1 : offset))
      fail($sformatf("%s: F taken in cycle %0d and R %0d cycles from it, R at %0d planned", name,
                     accept_cycle[full_id] - base, distance, offset));
    if (offset == 0)
      note($sformatf("%s: R and F both due in cycle %0d, F taken in it and R in cycle %0d, %s",
                     name, base, accept_cycle[regional_id], "one read per cycle"));
    note($sformatf("%s: R at %0d answered %s, F answered %s", name, distance,
                   answer_kind(regional_id), answer_kind(full_id)));
  endtask

  task automatic test_triggers();
    int           errors_before;
    longint       base;
    logic [255:0] ones;
    logic [6:0]   tags[$];
    logic [6:0]   tags_again[$];
    logic [255:0] patterns[$];
    int           freed_slots[$];
    logic [255:0] slot_before;
    logic [255:0] low_words;
    int           offsets[$];
    string        busy_kinds[$];
    string        name;
    logic [6:0]   tag;
    bit           skipped;
    bit           regional_first;
    bit           regional_sent_first;
    int           busy_id;
    int           full_id;
    int           regional_id;
    int           next_id;
    longint       source;
    longint       target;
    logic [11:0]  old_crossing;
    logic [11:0]  new_crossing;
    logic [6:0]   sweep_tags[$];
    logic [255:0] sweep_patterns[$];
    int           sweep_ids[$];
    bit           skip_first[$];
    logic [15:0]  skipped_start;
    logic [6:0]   read_tag;
    int           read_id;
    int           second_id;
    int           last_id;
    string        kind;
    logic [6:0]   other_tag;
    int           other_id;
    longint       release_seen;

    ones        = '1;
    hit_mode    = 1;
    hit_density = 20;
    wait_core_ready();
    wait_crossing(crossing_count + model.effective_latency());

    // trig_valid raised in each phase
    errors_before = errors;
    trigger_held(7'd30, 1, 1'b0);
    trigger_held(7'd31, 2, 1'b0);
    trigger_held(7'd32, 0, 1'b0);
    trigger_held(7'd33, 1, 1'b1);
    trigger_held(7'd34, 2, 1'b1);
    trigger_held(7'd35, 1, 1'b0);
    wait_triggers();
    if (model.valid[33] || model.valid[34])
      fail("R3 a trigger outside phase 0 was taken");
    for (int index = 30; index <= 35; index++)
      read_event(1'b0, 7'(index), 4'hf, "trigger phase");
    wait_reads();
    case_done("R3 trig_valid in each phase, taken in phase 0 only", errors_before);

    // Back-to-back triggers, each read from its own crossing
    errors_before = errors;
    base = crossing_count + 3;
    for (int index = 0; index < 12; index++)
      trigger_at(7'(40 + index), base + index);
    wait_triggers();
    for (int index = 0; index < 12; index++)
      if (trigger_crossing_of[40 + index] != base + index)
        fail($sformatf("R3 trigger %0d taken in crossing %0d, %0d planned", 40 + index,
                       trigger_crossing_of[40 + index], base + index));
    for (int index = 0; index < 12; index++)
      read_event(index % 3 == 0, 7'(40 + index), 4'hf, "back to back");
    wait_reads();
    for (int index = 0; index < 12; index += 3)
      read_event(1'b0, 7'(40 + index), 4'hf, "back to back, full after regional");
    wait_reads();
    case_done("R3 back-to-back triggers in every crossing", errors_before);

    // Trigger and a read of its tag in the same cycle or up to three cycles
    // later, with the scheduler idle. Every word of the event holds hits, so
    // a read that starts before the copy ends shows a stale word.
    for (int regional = 0; regional < 2; regional++) begin
      errors_before = errors;
      skipped_start = model.skipped_count;
      kind = regional ? "regional" : "full";
      for (int offset = 0; offset <= 3; offset++) begin
        tag    = 7'(80 + 4 * regional + offset);
        source = crossing_count + 4;
        target = source + model.effective_latency();
        plan_event(source, every_word_hits());
        trigger_at(tag, target);
        read_event(regional == 1, tag, 4'hf, "read near its own trigger",
                   phase0_cycle(target) + offset);
        read_id = last_read_id;
        wait_triggers();
        new_crossing = model.crossing[tag];
        wait_reads();
        name = $sformatf("C3, C4 %s read %0d cycles after its trigger", kind, offset);
        if (accept_cycle[read_id] != trigger_cycle[tag] + offset)
          fail($sformatf("%s: read taken %0d cycles after the trigger", name,
                         accept_cycle[read_id] - trigger_cycle[tag]));
        for (int word = 0; word < 8; word++)
          if (model.stored[tag][32 * word +: 32] == '0)
            fail($sformatf("%s: word %0d of the event is empty", name, word));
        expect_answer(read_id, "event", name, new_crossing);
        if (regional == 1) begin
          read_event(1'b0, tag, 4'hf, "full read after the regional read");
          wait_reads();
        end
      end
      expect_skipped(skipped_start, 0, name);
      case_done($sformatf("C3, C4 trigger and a %s read of its tag 0 to 3 cycles later %s", kind,
                          "return its event, both words of each quarter"), errors_before);
    end

    // A read that waits keeps the stored event when its tag is triggered again
    errors_before = errors;
    hit_mode = 0;
    store_events('{7'd0, 7'd1, 7'd5}, '{ones, ones, random_clusters(10)});
    read_event(1'b0, 7'd0, 4'hf, "S1 long packet");
    read_event(1'b0, 7'd1, 4'hf, "S1 long packet");
    read_event(1'b0, 7'd5, 4'hf, "S1 waiting read of event A");
    while (read_requests.size() > 0)
      core_step();
    trigger_at(7'd5);
    wait_triggers();
    if (!model.valid[5] || !model.skip_pending[5])
      fail("S1 trigger of a valid tag did not leave a pending skip");
    wait_reads();
    read_event(1'b0, 7'd5, 4'hf, "S1 read after the freeing read");
    wait_reads();
    read_event(1'b0, 7'd5, 4'hf, "S1 third read");
    wait_reads();
    case_done("R4 S1 tag triggered again while its read waits: event A, then the skip",
              errors_before);

    // Stored tag triggered again with a regional read in the trigger's cycle,
    // then two full reads and a last read of either kind
    hit_mode    = 1;
    hit_density = 20;
    for (int last = 0; last < 2; last++) begin
      errors_before = errors;
      skipped_start = model.skipped_count;
      tag  = 7'(88 + last);
      kind = last ? "regional" : "full";
      store_events('{tag}, '{random_clusters(6)});
      old_crossing = model.crossing[tag];
      target = crossing_count + 3;
      trigger_at(tag, target);
      read_event(1'b1, tag, 4'($urandom_range(1, 15)), "regional read in the trigger's cycle",
                 phase0_cycle(target));
      regional_id = last_read_id;
      wait_triggers();
      wait_reads();
      name = $sformatf("C5 last read %s", kind);
      if (accept_cycle[regional_id] != trigger_cycle[tag])
        fail($sformatf("%s: regional read taken %0d cycles after the trigger", name,
                       accept_cycle[regional_id] - trigger_cycle[tag]));
      read_event(1'b0, tag, 4'hf, "first full read after the skip");
      full_id = last_read_id;
      read_event(1'b0, tag, 4'hf, "second full read after the skip");
      second_id = last_read_id;
      wait_reads();
      read_event(last == 1, tag, 4'hf, "last read after the skip");
      last_id = last_read_id;
      wait_reads();
      expect_answer(regional_id, "event", {name, ", regional read"}, old_crossing);
      expect_answer(full_id, "event", {name, ", first full read"}, old_crossing);
      expect_answer(second_id, "skipped", {name, ", second full read"});
      expect_answer(last_id, "unknown", {name, ", last read"});
      expect_skipped(skipped_start, 1, name);
      case_done($sformatf("C5 trigger on a stored tag with a regional read in its cycle, %s %s",
                          "two full reads and a last read", kind), errors_before);
    end

    // R18 regional read R and full read F of one event, F taken in cycle 0.
    // With the scheduler idle F is looked up in cycle 2, so only R at -1 is
    // looked up first, but R's packet leaves first up to R at +4, because F's
    // start word is moved into link_fifo in cycle 5. With the scheduler busy,
    // no full read is picked while R waits, and R goes first at every offset.
    // R at +2 runs once on a plain event and once after a skipped trigger.
    // The link order turns between +4 and +5, so those run idle only.
    hit_mode = 1;
    hit_density = 20;
    offsets    = '{-1, 0, 1, 2, 2, 4, 5};
    skip_first = '{0, 0, 0, 0, 1, 0, 0};
    busy_kinds = '{"idle", "busy with a full packet", "busy with a regional packet"};
    foreach (busy_kinds[busy]) begin
      errors_before = errors;
      foreach (offsets[index]) begin
        if (busy > 0 && offsets[index] > 2)
          continue;
        tag = 7'(60 + index);
        store_events('{tag, 7'd67}, '{random_clusters(6), ones});
        skipped = skip_first[index];
        if (skipped) begin
          trigger_at(tag);
          wait_triggers();
        end
        if (busy > 0) begin
          read_event(busy == 2, 7'd67, 4'hf, busy_kinds[busy], core_cycle + 2);
          busy_id = last_read_id;
        end
        regional_first = busy > 0 || offsets[index] < 0;
        regional_sent_first = regional_first || offsets[index] <= 4;
        same_tag_pair(tag, offsets[index], regional_first, busy_kinds[busy], full_id,
                      regional_id);
        name = $sformatf("R at %0d, %s", offsets[index], busy_kinds[busy]);
        expect_answer(full_id, "event", {name, ", F"});
        if (regional_first)
          expect_answer(regional_id, "event", {name, ", R"});
        else
          expect_answer(regional_id, skipped ? "skipped" : "unknown", {name, ", R"});
        if (regional_sent_first)
          expect_before(regional_id, full_id, name);
        else
          expect_before(full_id, regional_id, name);
        if (busy > 0)
          expect_before(busy_id, full_id, name);
        read_event(1'b0, tag, 4'hf, "tag after F and R");
        read_event(1'b0, 7'd67, 4'hf, "drain");
        wait_reads();
      end
      if (busy == 0)
        case_done({"C7 regional read at -1, +1, +2, +4 and +5 cycles from the full read with ",
                   "the scheduler idle, also at 0 and at +2 after a skip"}, errors_before);
      else
        case_done($sformatf("R18 regional read at -1, 0, +1 and +2 cycles from the full read, %s",
                            busy_kinds[busy]), errors_before);
    end

    // R18 trigger of the tag 0 to 4 cycles after F, which is taken in cycle 0
    // and looked up in cycle 2. A trigger taken in cycle 0 or 1 is decided
    // before or in the lookup and is skipped. One taken later is stored as a
    // new event in another slot, while F still reads the old one.
    errors_before = errors;
    for (int offset = 0; offset <= 4; offset++) begin
      tag = 7'(70 + offset);
      store_events('{tag}, '{random_clusters(5)});
      source = crossing_count + 4;
      target = source + model.effective_latency();
      plan_event(source, random_clusters(7));
      read_event(1'b0, tag, 4'hf, "full read just before a trigger", phase0_cycle(target) - offset);
      full_id = last_read_id;
      old_crossing = model.crossing[tag];
      trigger_at(tag, target);
      wait_triggers();
      wait_reads();
      if (read_accept_cycle[tag] != trigger_cycle[tag] - offset)
        fail($sformatf("read taken %0d cycles before its trigger, %0d planned",
                       trigger_cycle[tag] - read_accept_cycle[tag], offset));
      name = $sformatf("trigger %0d cycles after F", offset);
      expect_answer(full_id, "event", {name, ", F"}, old_crossing);
      new_crossing = model.crossing[tag];
      read_event(1'b0, tag, 4'hf, "read after the full read");
      next_id = last_read_id;
      wait_reads();
      if (offset < 2)
        expect_answer(next_id, "skipped", {name, ", next read"});
      else
        expect_answer(next_id, "event", {name, ", next read"}, new_crossing);
      note($sformatf("%s: next read answered %s", name, answer_kind(next_id)));
    end
    case_done("R18 trigger decided before, in and after the lookup of the full read of its tag",
              errors_before);

    // Tag triggered again in cycle 4 from F, so that the trigger is decided in
    // F's release cycle, and a regional read in the cycle of that trigger or
    // three cycles later. R returns the new event, and F the old one.
    errors_before = errors;
    skipped_start = model.skipped_count;
    for (int delay = 0; delay <= 3; delay += 3) begin
      tag = 7'(76 + delay);
      store_events('{tag}, '{random_clusters(5)});
      source = crossing_count + 4;
      target = source + model.effective_latency();
      plan_event(source, random_clusters(9));
      read_event(1'b0, tag, 4'hf, "F before a new trigger", phase0_cycle(target) - 4);
      full_id = last_read_id;
      read_event(1'b1, tag, 4'($urandom_range(1, 15)), "R after a new trigger",
                 phase0_cycle(target) + delay);
      regional_id = last_read_id;
      lookup_order(full_id, regional_id);
      old_crossing = model.crossing[tag];
      trigger_at(tag, target);
      wait_triggers();
      new_crossing = model.crossing[tag];
      wait_reads();
      if (accept_cycle[regional_id] != trigger_cycle[tag] + delay)
        fail($sformatf("R taken %0d cycles after the trigger, %0d planned",
                       accept_cycle[regional_id] - trigger_cycle[tag], delay));
      name = $sformatf("R %0d cycles after a new trigger", delay);
      expect_answer(full_id, "event", {name, ", F"}, old_crossing);
      expect_answer(regional_id, "event", {name, ", R"}, new_crossing);
      read_event(1'b0, tag, 4'hf, "new event");
      read_event(1'b0, tag, 4'hf, "freed tag");
      wait_reads();
    end
    expect_skipped(skipped_start, 0, "C1");
    case_done({"C1 trigger in the release cycle of the full read, regional read in its cycle ",
               "or three cycles later gets the new event"}, errors_before);

    // The same with the trigger and R swept over the phase 0 cycles up to six
    // crossings after F. R in cycle 0 would meet F at the port, so it waits
    // one cycle there. Decided up to F's lookup the trigger is skipped, and
    // later it is stored, so R never answers with an unknown tag.
    errors_before = errors;
    skipped_start = model.skipped_count;
    hit_mode    = 2;
    hit_density = 3;
    sweep_tags.delete();
    sweep_patterns.delete();
    for (int offset = 0; offset <= 18; offset++) begin
      sweep_tags.push_back(7'(100 + offset));
      sweep_patterns.push_back(random_clusters(4));
    end
    store_events(sweep_tags, sweep_patterns);
    foreach (sweep_tags[offset]) begin
      tag    = sweep_tags[offset];
      target = crossing_count + 8;
      old_crossing = model.crossing[tag];
      read_event(1'b0, tag, 4'hf, "F before the sweep trigger", phase0_cycle(target) - offset);
      full_id = last_read_id;
      read_event(1'b1, tag, 4'($urandom_range(1, 15)), "R with the sweep trigger",
                 phase0_cycle(target) + (offset == 0 ? 1 : 0));
      regional_id = last_read_id;
      lookup_order(full_id, regional_id);
      trigger_at(tag, target);
      wait_triggers();
      new_crossing = model.crossing[tag];
      wait_reads();
      name = $sformatf("C1 sweep, trigger %0d cycles after F", offset);
      if (accept_cycle[full_id] != trigger_cycle[tag] - offset ||
          accept_cycle[regional_id] != trigger_cycle[tag] + (offset == 0 ? 1 : 0))
        fail($sformatf("%s: F taken %0d and R %0d cycles from the trigger", name,
                       accept_cycle[full_id] - trigger_cycle[tag],
                       accept_cycle[regional_id] - trigger_cycle[tag]));
      expect_answer(full_id, "event", {name, ", F"}, old_crossing);
      if (offset < 2)
        expect_answer(regional_id, "skipped", {name, ", R"});
      else
        expect_answer(regional_id, "event", {name, ", R"}, new_crossing);
      read_event(1'b0, tag, 4'hf, "full read after the sweep");
      next_id = last_read_id;
      wait_reads();
      expect_answer(next_id, offset < 2 ? "skipped" : "event", {name, ", next full read"});
    end
    expect_skipped(skipped_start, 2, "C1 sweep");
    case_done({"C1 trigger and regional read at every phase 0 cycle up to six crossings after ",
               "the full read, skipped or the new event"}, errors_before);

    // First trigger in cycle -1, F in cycle 0 looked up during that copy, and
    // the second trigger one crossing after the first. F waits for the second
    // copy of the tag as well and reads the first event from its own slot.
    errors_before = errors;
    skipped_start = model.skipped_count;
    tag    = 7'd120;
    source = crossing_count + 4;
    target = source + model.effective_latency();
    plan_event(source, random_clusters(6));
    hit_plan[source + 1] = random_clusters(6);
    hit_plan[source + 2] = '0;
    trigger_at(tag, target);
    trigger_at(tag, target + 1);
    read_event(1'b0, tag, 4'hf, "F during the copy", phase0_cycle(target) + 1);
    full_id = last_read_id;
    read_event(1'b1, tag, 4'hf, "R with the second trigger", phase0_cycle(target + 1));
    regional_id = last_read_id;
    lookup_order(full_id, regional_id);
    while (trigger_pending[tag] > 1)
      core_step();
    old_crossing = model.crossing[tag];
    wait_triggers();
    new_crossing = model.crossing[tag];
    wait_reads();
    name = "C8";
    if (trigger_crossing_of[tag] != target + 1 ||
        accept_cycle[full_id] != trigger_cycle[tag] - 2 ||
        accept_cycle[regional_id] != trigger_cycle[tag])
      fail($sformatf("%s: F taken %0d and R %0d cycles from the second trigger", name,
                     accept_cycle[full_id] - trigger_cycle[tag],
                     accept_cycle[regional_id] - trigger_cycle[tag]));
    expect_answer(full_id, "event", {name, ", F"}, old_crossing);
    expect_answer(regional_id, "event", {name, ", R"}, new_crossing);
    read_event(1'b0, tag, 4'hf, "second event");
    next_id = last_read_id;
    wait_reads();
    expect_answer(next_id, "event", {name, ", full read of the second event"}, new_crossing);
    expect_skipped(skipped_start, 0, name);
    case_done({"C8 full read looked up during the copy of its event, tag triggered again one ",
               "crossing later, regional read gets the second event"}, errors_before);
    hit_mode = 0;
    check_counters("R18 slot count");

    // Every tag triggered in the lookup cycle of its full read, which is taken
    // one cycle before the trigger. The skip goes to the mark, so the next
    // read answers skipped, and a regional read keeps the mark for the one
    // after it. Each entry has logic of its own, so all 128 are swept.
    errors_before = errors;
    skipped_start = model.skipped_count;
    sweep_tags.delete();
    sweep_patterns.delete();
    for (int index = 0; index < 128; index++) begin
      sweep_tags.push_back(7'(index));
      sweep_patterns.push_back(random_clusters(3));
    end
    store_events(sweep_tags, sweep_patterns);
    foreach (sweep_tags[index]) begin
      tag    = sweep_tags[index];
      target = crossing_count + 3;
      read_event(1'b0, tag, 4'hf, "full read in the lookup cycle of a trigger",
                 phase0_cycle(target) - 1);
      trigger_at(tag, target);
      wait_triggers();
      wait_reads();
      if (read_accept_cycle[tag] != trigger_cycle[tag] - 1)
        fail($sformatf("tag %0d: read taken %0d cycles before its trigger, 1 planned", tag,
                       trigger_cycle[tag] - read_accept_cycle[tag]));
    end
    sweep_ids.delete();
    foreach (sweep_tags[index]) begin
      read_event(index % 2 == 1, sweep_tags[index], 4'h5, "read after a skip in the lookup cycle");
      sweep_ids.push_back(last_read_id);
    end
    wait_reads();
    for (int index = 1; index < 128; index += 2) begin
      read_event(1'b0, sweep_tags[index], 4'hf, "full read after a regional read of the mark");
      sweep_ids.push_back(last_read_id);
    end
    wait_reads();
    foreach (sweep_ids[index])
      expect_answer(sweep_ids[index], "skipped", "read after a skip in the lookup cycle");
    expect_skipped(skipped_start, 128, "C6");
    case_done({"C6 trigger decided in the lookup cycle of the full read of its tag, then a ",
               "regional read (odd tags) or a full read (even tags), every tag"}, errors_before);
    check_counters("slot count after the lookup cycle sweep");

    // 200 triggers at the crossing rate with the link saturated
    errors_before = errors;
    store_events('{7'd0, 7'd1, 7'd2, 7'd3}, '{ones, ones, ones, ones});
    for (int index = 0; index < 4; index++)
      read_event(1'b0, 7'(index), 4'hf, "R4 saturating packet");
    while (!packet_open)
      core_step();
    hit_mode    = 1;
    hit_density = 3;
    base = crossing_count + 3;
    for (int index = 0; index < 200; index++)
      trigger_at(7'(4 + index % 124), base + index);
    wait_triggers();
    if (pending[0].size() == 0)
      fail("R4 link no longer saturated at the end of the trigger burst");
    for (int index = 4; index < 128; index++)
      if (!model.valid[index] || model.skip_pending[index] != (index < 80))
        fail($sformatf("R4 tag %0d in an unexpected state after the burst", index));
    case_done("R4 200 triggers at the crossing rate with the link saturated", errors_before);
    hit_mode = 0;
    check_counters("R4 slot count after the burst");

    // Reads after the burst: event, then skip, then unknown
    errors_before = errors;
    for (int index = 4; index < 14; index++) begin
      read_event(1'b0, 7'(index), 4'hf, "R4 stored event");
      read_event(1'b0, 7'(index), 4'hf, "R4 skipped trigger");
    end
    wait_reads();
    for (int index = 4; index < 14; index++)
      read_event(1'b1, 7'(index), 4'($urandom), "R4 freed tag");
    wait_reads();
    for (int index = 14; index < 16; index++) begin
      read_event(1'b0, 7'(index), 4'hf, "R4 stored event");
      wait_reads();
      read_event(1'b1, 7'(index), 4'hf, "R4 regional read keeps the skip mark");
      read_event(1'b1, 7'(index), 4'h3, "R4 regional read keeps the skip mark");
      wait_reads();
      read_event(1'b0, 7'(index), 4'hf, "R4 full read clears the skip mark");
      read_event(1'b0, 7'(index), 4'hf, "R4 freed tag");
      wait_reads();
    end
    for (int index = 100; index < 110; index++) begin
      read_event(1'b0, 7'(index), 4'hf, "R4 stored event");
      read_event(1'b0, 7'(index), 4'hf, "R4 freed tag");
    end
    wait_reads();
    case_done("R4 skip reported by the read after the freeing read", errors_before);

    // Every slot back
    for (int index = 16; index < 128; index++)
      if (index < 100 || index >= 110)
        read_event(1'b0, 7'(index), 4'hf, "R4 drain");
    wait_reads();
    check_counters("R4 slot conservation at the end");
    if (model.free_slots() != 128)
      fail("R4 model does not hold 128 free slots at the end");

    // Every slot taken, slot k by the k-th trigger because all are free
    errors_before = errors;
    for (int slot = 0; slot < 128; slot++) begin
      tags.push_back(7'((37 * slot + 11) % 128));
      patterns.push_back(random_clusters(3));
    end
    store_events(tags, patterns);

    // Every other tag valid and the tag triggered again 0 to 5 cycles after
    // its full read F, taken in cycle 0 and looked up in cycle 2. F holds the
    // slot until it is released in cycle 5, so a trigger decided in cycles 3
    // to 5 finds no free slot. Each tag is stored again after its next read,
    // into the same slot because no other is free.
    errors_before = errors;
    for (int offset = 0; offset <= 5; offset++) begin
      tag = tags[10 + offset];
      source = crossing_count + 4;
      target = source + model.effective_latency();
      plan_event(source, random_clusters(4));
      read_event(1'b0, tag, 4'hf, "full read with every slot held", phase0_cycle(target) - offset);
      full_id = last_read_id;
      trigger_at(tag, target);
      wait_triggers();
      wait_reads();
      if (read_accept_cycle[tag] != trigger_cycle[tag] - offset)
        fail($sformatf("read taken %0d cycles before its trigger, %0d planned",
                       trigger_cycle[tag] - read_accept_cycle[tag], offset));
      name = $sformatf("every slot held, trigger %0d cycles after F", offset);
      expect_answer(full_id, "event", {name, ", F"});
      new_crossing = model.crossing[tag];
      read_event(1'b0, tag, 4'hf, "read after a trigger with every slot held");
      next_id = last_read_id;
      wait_reads();
      if (offset < 5)
        expect_answer(next_id, "skipped", {name, ", next read"});
      else
        expect_answer(next_id, "event", {name, ", next read"}, new_crossing);
      note($sformatf("%s: next read answered %s", name, answer_kind(next_id)));
      plan_event(crossing_count + 4, patterns[10 + offset]);
      trigger_at(tag, crossing_count + 4 + model.effective_latency());
      wait_triggers();
      if (model.free_slots() != 0)
        fail($sformatf("%s: %0d free slots after the tag is stored again", name,
                       model.free_slots()));
    end
    case_done("trigger with no free slot, after the lookup of its full read, before the release",
              errors_before);

    // Every tag stored. A trigger decided before the release of the full
    // read F finds no slot, and the mark it leaves is answered by a regional
    // read and by a second full read, whose lookup cycle sees a trigger that
    // then takes the freed slot.
    hit_mode    = 2;
    hit_density = 3;
    for (int offset = 2; offset <= 4; offset++) begin
      errors_before = errors;
      skipped_start = model.skipped_count;
      tag    = tags[20 + offset];
      target = crossing_count + 4;
      old_crossing = model.crossing[tag];
      read_event(1'b0, tag, 4'hf, "first full read", phase0_cycle(target) - offset);
      full_id = last_read_id;
      read_event(1'b1, tag, 4'($urandom_range(1, 15)), "regional read with a skipped trigger",
                 phase0_cycle(target));
      regional_id = last_read_id;
      lookup_order(full_id, regional_id);
      trigger_at(tag, target);
      wait_triggers();
      wait_reads();
      name = $sformatf("C2 trigger %0d cycles after F", offset);
      if (accept_cycle[full_id] != trigger_cycle[tag] - offset ||
          accept_cycle[regional_id] != trigger_cycle[tag])
        fail($sformatf("%s: F taken %0d and R %0d cycles from the trigger", name,
                       accept_cycle[full_id] - trigger_cycle[tag],
                       accept_cycle[regional_id] - trigger_cycle[tag]));

      target = crossing_count + 4;
      read_event(1'b0, tag, 4'hf, "second full read", phase0_cycle(target) - 1);
      second_id = last_read_id;
      read_event(1'b1, tag, 4'($urandom_range(1, 15)), "regional read of the new event",
                 phase0_cycle(target));
      last_id = last_read_id;
      lookup_order(second_id, last_id);
      trigger_at(tag, target);
      wait_triggers();
      new_crossing = model.crossing[tag];
      wait_reads();
      if (accept_cycle[second_id] != trigger_cycle[tag] - 1 ||
          accept_cycle[last_id] != trigger_cycle[tag])
        fail($sformatf("%s: second F taken %0d and R %0d cycles from its trigger", name,
                       accept_cycle[second_id] - trigger_cycle[tag],
                       accept_cycle[last_id] - trigger_cycle[tag]));
      expect_answer(full_id, "event", {name, ", first full read"}, old_crossing);
      expect_answer(regional_id, "skipped", {name, ", first regional read"});
      expect_answer(second_id, "skipped", {name, ", second full read"});
      expect_answer(last_id, "event", {name, ", last regional read"}, new_crossing);
      if (model.free_slots() != 0)
        fail($sformatf("%s: %0d free slots at the end", name, model.free_slots()));
      expect_skipped(skipped_start, 1, name);
      case_done($sformatf("C2 every tag stored, trigger %0d cycles after the full read %s", offset,
                          "skipped, trigger in the lookup cycle of the next full read stored"),
                errors_before);
    end

    // One slot free for a copy of another tag, with that copy running at the
    // lookup of F. trig_tag shows F's tag while trig_valid is low, and F must
    // still release its slot three cycles after the lookup, in time for the
    // trigger of its tag one crossing later.
    errors_before = errors;
    skipped_start = model.skipped_count;
    tag      = tags[30];
    read_tag = tags[31];
    read_event(1'b0, tag, 4'hf, "slot freed for a copy");
    wait_reads();
    target = crossing_count + 4;
    old_crossing = model.crossing[read_tag];
    trigger_at(tag, target);
    tag_without_trigger(read_tag, target);
    trigger_at(read_tag, target + 2);
    read_event(1'b0, read_tag, 4'hf, "F during the copy of another tag", phase0_cycle(target) + 1);
    full_id = last_read_id;
    wait_triggers();
    new_crossing = model.crossing[read_tag];
    wait_reads();
    name = "F during the copy of another tag";
    if (accept_cycle[full_id] != trigger_cycle[tag] + 1 ||
        trigger_cycle[read_tag] != trigger_cycle[tag] + 6)
      fail($sformatf("%s: F taken %0d and the trigger of its tag %0d cycles from the copy", name,
                     accept_cycle[full_id] - trigger_cycle[tag],
                     trigger_cycle[read_tag] - trigger_cycle[tag]));
    expect_answer(full_id, "event", {name, ", F"}, old_crossing);
    read_event(1'b0, read_tag, 4'hf, "tag stored again after the release");
    next_id = last_read_id;
    wait_reads();
    expect_answer(next_id, "event", {name, ", next read"}, new_crossing);
    read_event(1'b0, tag, 4'hf, "event of the copy");
    wait_reads();
    trigger_at(tag);
    trigger_at(read_tag);
    wait_triggers();
    if (model.free_slots() != 0)
      fail($sformatf("%s: %0d free slots at the end", name, model.free_slots()));
    expect_skipped(skipped_start, 0, name);
    case_done("full read looked up during the copy of another tag frees its slot on time",
              errors_before);

    // C8 with every slot held
    // F waits for both copies of its tag and frees its slot at the end of
    // cycle 10, so a trigger of another tag is skipped when decided in cycle 9
    // and stored when decided in cycle 12.
    for (int delay = 8; delay <= 11; delay += 3) begin
      errors_before = errors;
      skipped_start = model.skipped_count;
      tag       = tags[40];
      other_tag = tags[41];
      read_event(1'b0, tag, 4'hf, "slot freed for C8 with every slot held");
      read_event(1'b0, other_tag, 4'hf, "slot freed for C8 with every slot held");
      wait_reads();

      source = crossing_count + 4;
      target = source + model.effective_latency();
      plan_event(source, random_clusters(6));
      hit_plan[source + 1] = random_clusters(6);
      hit_plan[source + 2] = '0;
      trigger_at(tag, target);
      trigger_at(tag, target + 1);
      trigger_at(other_tag, target + (delay + 1) / 3);
      read_event(1'b0, tag, 4'hf, "F during the copy, every slot held", phase0_cycle(target) + 1);
      full_id = last_read_id;
      read_event(1'b1, tag, 4'hf, "R with the second trigger, every slot held",
                 phase0_cycle(target + 1));
      regional_id = last_read_id;
      lookup_order(full_id, regional_id);

      while (trigger_pending[tag] > 1)
        core_step();
      old_crossing = model.crossing[tag];
      while (trigger_pending[tag] > 0)
        core_step();
      name = $sformatf("C8 every slot held, other tag in cycle %0d", delay);
      if (model.free_slots() != 0)
        fail($sformatf("%s: %0d free slots after the second trigger", name, model.free_slots()));

      release_seen = -1;
      for (int step = 0; step < 40 && release_seen < 0; step++) begin
        core_step();
        if (model.free_slots() > 0)
          release_seen = core_cycle;
      end
      wait_triggers();
      new_crossing = model.crossing[tag];
      wait_reads();

      if (trigger_crossing_of[tag] != target + 1 ||
          accept_cycle[full_id] != trigger_cycle[tag] - 2 ||
          accept_cycle[regional_id] != trigger_cycle[tag] ||
          trigger_cycle[other_tag] != accept_cycle[full_id] + delay)
        fail($sformatf("%s: F taken %0d, R %0d and the other trigger %0d cycles from the %s",
                       name, accept_cycle[full_id] - trigger_cycle[tag],
                       accept_cycle[regional_id] - trigger_cycle[tag],
                       trigger_cycle[other_tag] - trigger_cycle[tag], "second trigger"));
      if (release_seen - accept_cycle[full_id] != 10)
        fail($sformatf("%s: the model frees the slot of F at the end of cycle %0d, 10 expected",
                       name, release_seen - accept_cycle[full_id]));

      if (delay < 10)
        kind = "skipped";
      else
        kind = "event";
      if (model.valid[other_tag] != (delay > 10) ||
          model.skip_mark[other_tag] != (delay < 10)) begin
        if (model.valid[other_tag])
          fail($sformatf("%s: the model stored the other tag's trigger, decided in cycle %0d",
                         name, delay + 1));
        else
          fail($sformatf("%s: the model skipped the other tag's trigger, decided in cycle %0d",
                         name, delay + 1));
      end
      expect_answer(full_id, "event", {name, ", F"}, old_crossing);
      expect_answer(regional_id, "event", {name, ", R"}, new_crossing);

      read_event(1'b0, other_tag, 4'hf, "other tag triggered near the release");
      other_id = last_read_id;
      read_event(1'b0, tag, 4'hf, "second event");
      next_id = last_read_id;
      wait_reads();
      expect_answer(other_id, kind, {name, ", other tag"});
      expect_answer(next_id, "event", {name, ", full read of the second event"}, new_crossing);
      expect_skipped(skipped_start, delay < 10 ? 1 : 0, name);

      store_events('{tag, other_tag}, '{patterns[40], patterns[41]});
      if (model.free_slots() != 0)
        fail($sformatf("%s: %0d free slots at the end", name, model.free_slots()));
      case_done($sformatf("C8 every slot held, slot of the full read freed at the end of %s %0d %s",
                          "cycle 10, trigger of another tag decided in cycle", delay + 1,
                          kind == "event" ? "stored" : kind), errors_before);
    end
    hit_mode = 0;

    // Slot 59 alone free below slot 80, and free slots above it
    freed_slots = '{59, 85, 101, 126};
    foreach (freed_slots[index])
      read_event(1'b0, tags[freed_slots[index]], 4'hf, "slot freed");
    wait_reads();
    foreach (freed_slots[index])
      read_event(1'b1, tags[freed_slots[index]], 4'hf, "read after the freeing read");
    wait_reads();

    // Skipped triggers on the stored odd tags while slots are free
    for (int tag = 1; tag < 128; tag += 2)
      if (model.valid[tag])
        trigger_at(7'(tag));
    wait_triggers();

    // Freed slots taken again, then three reads of every tag
    patterns.delete();
    foreach (freed_slots[index]) begin
      tags_again.push_back(tags[freed_slots[index]]);
      patterns.push_back(random_clusters(4));
    end
    store_events(tags_again, patterns);
    for (int tag = 0; tag < 128; tag++)
      read_event(1'b0, 7'(tag), 4'hf, "every slot in use");
    wait_reads();
    for (int tag = 0; tag < 128; tag++)
      read_event(1'b0, 7'(tag), 4'hf, "read after the freeing read");
    wait_reads();
    for (int tag = 0; tag < 128; tag++)
      read_event(tag % 3 == 0, 7'(tag), 4'($urandom_range(15)), "read of a freed tag");
    wait_reads();
    case_done("R4 every slot in use, freed slots taken again, every tag read to unknown",
              errors_before);
    check_counters("slot count after every slot was used");

    // Copies held off in test mode leave the slot as it was. With every slot
    // free, the trigger takes slot 0.
    errors_before = errors;
    slot_before = '0;
    for (int strip = 0; strip < 256; strip += 3)
      slot_before[strip] = 1'b1;
    store_events('{7'd20}, '{slot_before});
    slot_before = model.stored[20];
    read_event(1'b0, 7'd20, 4'hf, "old content of slot 0");
    wait_reads();
    store_in_test_mode(7'd21, random_clusters(6), 1'b1);
    model.copy_held(7'd21, slot_before, '1);
    read_event(1'b1, 7'd21, 4'b1001, "copy held in test mode");
    read_event(1'b0, 7'd21, 4'hf, "copy held in test mode");
    wait_reads();
    low_words = '0;
    for (int quarter = 0; quarter < 4; quarter++)
      low_words = low_words | strip_range(64 * quarter, 64 * quarter + 31);
    store_in_test_mode(7'd22, random_clusters(6), 1'b0);
    model.copy_held(7'd22, slot_before, low_words);
    read_event(1'b0, 7'd22, 4'hf, "low words held in test mode");
    wait_reads();
    case_done("copy writes held off in test mode keep the old slot content", errors_before);
    check_counters("slot count after test mode");
  endtask

  // ==========================================================================
  // Run: bunch counter reset
  // ==========================================================================

  task automatic test_bcr();
    int     errors_before;
    longint wrap;
    longint orbit;
    int     latency;

    hit_mode    = 1;
    hit_density = 4;
    wait_core_ready();
    latency = model.effective_latency();

    // Crossing number wraps at 4096 without a reset
    errors_before = errors;
    wrap = first_ready_crossing + (4096 - FIRST_NUMBER);
    trigger_at(7'd0, wrap - 2);
    trigger_at(7'd1, wrap - 1);
    trigger_at(7'd2, wrap);
    trigger_at(7'd3, wrap + 1);
    wait_triggers();
    for (int index = 0; index < 4; index++)
      read_event(1'b0, 7'(index), 4'hf, "crossing number wrap");
    wait_reads();
    case_done("crossing number wraps at 4096", errors_before);

    // Orbit with a trigger in the reset crossing itself
    errors_before = errors;
    orbit = crossing_count + 20;
    trigger_at(7'd10, orbit, 1'b1);
    trigger_at(7'd11, orbit + 1);
    trigger_at(7'd12, orbit + 2);
    trigger_at(7'd13, orbit + latency / 2);
    trigger_at(7'd14, orbit + latency - 1);
    trigger_at(7'd15, orbit + latency);
    wait_triggers();
    for (int index = 10; index < 16; index++)
      read_event(index % 2, 7'(index), 4'hf, "first orbit");
    wait_reads();
    case_done("R8 trig_bcr with a trigger in its crossing", errors_before);

    // Next orbit, reset alone, triggers within L crossings after it
    errors_before = errors;
    orbit = orbit + ORBIT;
    bunch_reset_at(orbit);
    trigger_at(7'd20, orbit + 1);
    trigger_at(7'd21, orbit + 3);
    trigger_at(7'd22, orbit + 40);
    trigger_at(7'd23, orbit + latency - 1);
    trigger_at(7'd24, orbit + latency);
    wait_triggers();
    for (int index = 20; index < 25; index++)
      read_event(1'b0, 7'(index), 4'hf, "second orbit");
    wait_reads();
    case_done("R8 trig_bcr alone after 3564 crossings", errors_before);

    errors_before = errors;
    orbit = orbit + ORBIT;
    trigger_at(7'd30, orbit, 1'b1);
    trigger_at(7'd31, orbit + 2);
    trigger_at(7'd32, orbit + latency - 2);
    wait_triggers();
    for (int index = 30; index < 33; index++)
      read_event(1'b0, 7'(index), 4'hf, "third orbit");
    wait_reads();
    case_done("R8 third orbit, header crossing numbers", errors_before);

    check_counters("bcr slot count");
  endtask

  // ==========================================================================
  // Run: core reset alone
  // ==========================================================================

  task automatic test_core_reset();
    int           errors_before;
    longint       aborted_before;
    longint       release_cycle;
    longint       ready;
    logic [15:0]  value;
    logic [255:0] ones;
    int           accesses_before;
    int           frame;
    int           cut_bits[$];
    string        kind;

    ones = '1;
    hit_mode = 0;
    wait_core_ready();

    // Core reset while a long packet is on the lanes
    errors_before = errors;
    store_events('{7'd0, 7'd1, 7'd2, 7'd3}, '{ones, ones, random_clusters(5), random_clusters(5)});
    for (int index = 0; index < 4; index++)
      read_event(1'b0, 7'(index), 4'hf, "cut by core reset");
    while (!(packet_open && packet_read.tag == 0 && packet_index >= 6))
      core_step();
    #($urandom_range(0, 8000) / 1000.0);
    aborted_before = packets_aborted;
    core_rst_n = 1'b0;

    // Accesses held on every port through the reset, and hits in the first
    // whole crossing after it and in the first ready one
    hit_plan[crossing_count + 2 - FIRST_NUMBER] = random_clusters(9);
    hit_plan[crossing_count + 1] = random_clusters(9);
    read_event(1'b1, 7'd60, 4'hf, "first cycle after the core reset");
    trigger_at(7'd61);

    // Frames during the reset are not executed
    ring_access(1'b0, ADDR_LATENCY, 16'd0, 0);
    if (ring_frames[ring_last_order].status_seen !== 1'b0)
      fail("R5 ring read executed during a core reset");
    ring_access(1'b1, ADDR_STRIP_MASK, 16'h1234, 0);
    if (ring_frames[ring_last_order].status_seen !== 1'b0)
      fail("R5 ring write executed during a core reset");
    if (trig_ready !== 1'b0 || rd_full_ready !== 1'b0 || rd_regional_ready !== 1'b0)
      fail("ready flags high during a core reset");
    if (packets_aborted != aborted_before + 1)
      fail("packet on the lanes not aborted by the core reset");
    case_done("core reset in mid-packet: abort word, no truncated packet", errors_before);
    case_done("R5 ring frame during a core reset has status 0", errors_before);

    errors_before = errors;
    release_core_reset();
    release_cycle = core_cycle;
    wait_core_ready();
    ready = crossing_count;
    wait_triggers();
    wait_reads();
    if (read_accept_cycle[60] != release_cycle + READ_READY_EDGE)
      fail($sformatf("read accepted %0d cycles after the release, %0d expected",
                     read_accept_cycle[60] - release_cycle, READ_READY_EDGE));
    if (trigger_cycle[61] != release_cycle + TRIGGER_READY_EDGE)
      fail($sformatf("trigger taken %0d cycles after the release, %0d expected",
                     trigger_cycle[61] - release_cycle, TRIGGER_READY_EDGE));

    // Crossings at the edge of the written range, and the first crossing itself
    trigger_at(7'd62, ready + model.effective_latency() - WRITTEN_LEAD - 1);
    trigger_at(7'd63, ready + model.effective_latency() - WRITTEN_LEAD);
    trigger_at(7'd64, ready + model.effective_latency());
    wait_triggers();
    for (int index = 61; index <= 64; index++)
      read_event(1'b0, 7'(index), 4'hf, "after the core reset");
    wait_reads();
    if (!model.unwritten[61] && model.valid[61])
      fail("model: first trigger after reset not unwritten");
    case_done("R9 trigger in the first crossing after a core reset is unwritten", errors_before);
    case_done("access on every port in the first cycle after the core reset", errors_before);

    // Ring frame right after the reset
    errors_before = errors;
    accesses_before = ring_accesses;
    ring_read(ADDR_LATENCY, value, "after the core reset");
    if ((ring_accesses - accesses_before) % 2 == 0)
      ring_read(ADDR_CHIP, value, "after the core reset");
    case_done("ring access after the core reset", errors_before);

    // Short core reset while both ring toggles rest at 1
    errors_before = errors;
    store_events('{7'd70}, '{random_clusters(4)});
    pulse_core_reset(20.0);
    wait_core_ready();
    if (model.valid[70])
      fail("model kept an event over a core reset");
    ring_write(ADDR_LATENCY, 16'd37, "after a short core reset");
    ring_read(ADDR_LATENCY, value, "after a short core reset");
    if (value != 16'd37)
      fail($sformatf("S3 LATENCY reads %0d after a short core reset, 37 expected", value));
    read_event(1'b0, 7'd70, 4'hf, "S3 event lost in the reset");
    wait_reads();
    store_events('{7'd71}, '{random_clusters(7)});
    read_event(1'b0, 7'd71, 4'hf, "S3 event after the reset");
    wait_reads();
    case_done("S3 short core reset, then a ring write and read", errors_before);

    // Core reset inside a frame and held past its status bit, after an odd or
    // an even number of accesses. The frame ends with status 0 and the next
    // frames execute as usual.
    cut_bits = '{4, 12, 17, 24, 31, 38, 42};
    foreach (cut_bits[index]) begin
      errors_before = errors;
      kind = (index % 3 == 2) ? "write" : "read";
      ring_write(ADDR_LATENCY, 16'(300 + index), "before the cut frame");
      if (index % 2 == 1)
        ring_read(ADDR_LATENCY, value, "before the cut frame");
      frame = ring_order(kind == "write", ADDR_LATENCY, 16'(200 + index), STATUS_CUT, chip_id,
                         1'b0);
      wait_frame_bit(frame, cut_bits[index]);
      #($urandom_range(1000, 40000) / 1000.0);
      core_rst_n = 1'b0;
      wait_frame(frame);
      release_core_reset();
      wait_core_ready();
      ring_read(ADDR_LATENCY, value, "after the cut frame");
      ring_write(ADDR_STRIP_MASK + 8'd2, 16'($urandom), "after the cut frame");
      ring_read(ADDR_STRIP_MASK + 8'd2, value, "after the cut frame");
      case_done($sformatf("R5 core reset at bit %0d of a %s frame, then frames as usual",
                          cut_bits[index], kind), errors_before);
    end

    check_counters("core reset slot count");
  endtask

  // ==========================================================================
  // Run: link reset alone
  // ==========================================================================

  task automatic test_link_reset();
    int           errors_before;
    longint       lost_before;
    longint       aborts_before;
    logic [255:0] ones;
    logic [6:0]   tags[$];
    logic [255:0] patterns[$];
    logic [6:0]   first_tag;
    int           cycles_high;
    int           other_cycles_low;
    int           other_id;
    int           refused_before;
    string        kind;

    ones = '1;
    hit_mode = 0;
    wait_core_ready();

    // Link reset in the middle of a long packet
    errors_before = errors;
    store_events('{7'd0, 7'd1, 7'd2, 7'd3, 7'd4, 7'd5, 7'd6},
                 '{ones, ones, ones, random_clusters(5), random_clusters(5), random_clusters(5),
                   random_clusters(5)});
    for (int index = 0; index < 6; index++) begin
      read_event(1'b0, 7'(index), 4'hf, "link reset traffic");
      if (index == 3)
        other_id = last_read_id;
    end

    // Looked up while the first full packet is built, ahead of the full read
    // of its tag
    read_event(1'b1, 7'd3, 4'b0110, "link reset regional");
    lookup_order(last_read_id, other_id);
    while (!(packet_open && packet_read.tag == 0 && packet_index >= 8))
      core_step();
    #($urandom_range(0, 12000) / 1000.0);
    lost_before        = packets_lost;
    aborts_before      = aborts_seen;
    fwd_edges_in_reset = 0;
    link_rst_n = 1'b0;
    #(300.0 + $urandom_range(0, 12000) / 1000.0);
    if (fwd_edges_in_reset != 0)
      fail("fwd_clk did not stop during the link reset");
    link_rst_n = 1'b1;

    // Accesses in the first core cycle after the link reset
    trigger_at(7'd20);
    read_event(1'b1, 7'd6, 4'hf, "first cycle after the link reset", core_cycle + 1);
    wait_triggers();
    wait_reads();
    if (packets_lost != lost_before + 1)
      fail($sformatf("S2 %0d packets lost in the link reset, only the cut one expected",
                     packets_lost - lost_before));
    if (aborts_seen != aborts_before + 1)
      fail("S2 no abort word after the link reset");
    case_done("S2 link reset in mid-packet: idles, abort, later packets whole", errors_before);

    errors_before = errors;
    read_event(1'b0, 7'd20, 4'hf, "trigger after the link reset");
    read_event(1'b0, 7'd6, 4'hf, "drain");
    wait_reads();
    case_done("access in the first cycle after the link reset", errors_before);

    // Link reset with the link idle
    errors_before = errors;
    aborts_before = aborts_seen;
    link_rst_n = 1'b0;
    #(70.0 + $urandom_range(0, 12000) / 1000.0);
    link_rst_n = 1'b1;
    #2500;
    if (aborts_seen != aborts_before + 1 || link_restart)
      fail("S2 idles and abort missing after a link reset on an idle link");
    case_done("link reset on an idle link", errors_before);

    // Reads taken while the link is down are sent after it
    errors_before = errors;
    lost_before = packets_lost;
    link_rst_n = 1'b0;
    store_events('{7'd30, 7'd31}, '{random_clusters(12), ones});
    read_event(1'b1, 7'd30, 4'b1001, "accepted during the link reset");
    read_event(1'b0, 7'd31, 4'hf, "accepted during the link reset");
    while (read_requests.size() > 0)
      core_step();
    wait_core(100);
    link_rst_n = 1'b1;
    wait_reads();
    if (packets_lost != lost_before)
      fail("packets accepted during a link reset were lost");
    case_done("reads during a link reset are sent after it", errors_before);

    // With the link down one read of each kind is started and four wait. The
    // first starts at once, so five are taken in consecutive cycles. The
    // ready of the other kind stays high, and a read of that kind is taken.
    for (int regional = 0; regional < 2; regional++) begin
      errors_before = errors;
      kind      = regional ? "regional" : "full";
      first_tag = 7'(40 + 10 * regional);
      tags.delete();
      patterns.delete();
      for (int index = 0; index < 7; index++) begin
        tags.push_back(first_tag + 7'(index));
        patterns.push_back(ones);
      end
      store_events(tags, patterns);
      link_rst_n = 1'b0;
      wait_core(40);
      foreach (tags[index])
        read_event(regional[0], tags[index], 4'hf, "queued behind a stopped link");
      cycles_high      = 0;
      other_cycles_low = 0;
      repeat (200) begin
        core_step();
        if (read_requests.size() <= 2 && core_cycle > read_accept_cycle[first_tag + 4]) begin
          if ((regional ? rd_regional_ready : rd_full_ready) !== 1'b0)
            cycles_high++;
          if ((regional ? rd_full_ready : rd_regional_ready) !== 1'b1)
            other_cycles_low++;
        end
      end
      note($sformatf("%0d of 7 %s reads accepted with the link down", 7 - read_requests.size(),
                     kind));
      if (7 - read_requests.size() != 5)
        fail($sformatf("%0d reads accepted with the link down, 5 expected",
                       7 - read_requests.size()));
      for (int index = 1; index < 5; index++)
        if (read_accept_cycle[first_tag + index] != read_accept_cycle[first_tag] + index)
          fail($sformatf("read %0d taken %0d cycles after the first, %0d expected", index + 1,
                         read_accept_cycle[first_tag + index] - read_accept_cycle[first_tag],
                         index));
      if (cycles_high != 0)
        fail($sformatf("%s ready high in %0d cycles with four reads waiting", kind, cycles_high));
      if (other_cycles_low != 0)
        fail($sformatf("ready of the other kind low in %0d cycles with its queue empty",
                       other_cycles_low));
      refused_before = refused_offers;
      read_refused(regional[0], 7'(94 + regional), "offered with its ready low");
      read_event(!regional[0], 7'(90 + regional), 4'h3, "other kind behind a stopped link");
      other_id = last_read_id;
      wait_core(4);
      if (!accept_cycle.exists(other_id) || accept_cycle[other_id] != offer_cycle[other_id])
        fail("read of the other kind not taken in the cycle it was offered");
      if (refused_offers != refused_before + 1)
        fail($sformatf("%0d reads offered with their ready low, 1 planned",
                       refused_offers - refused_before));
      link_rst_n = 1'b1;
      wait_reads();
      if (regional)
        foreach (tags[index])
          read_event(1'b0, tags[index], 4'hf, "after the stopped link");
      wait_reads();
      case_done($sformatf("%s ready holds off a sixth %s read while four wait", kind, kind),
                errors_before);
    end

    check_counters("link reset slot count");
  endtask

  // ==========================================================================
  // Run: link up in STATUS
  // ==========================================================================

  int link_reads[2][3];

  // Class of link up that the pin times give for a read: the read executes
  // at one of the core_clk edges of its window, counted from the pin change.
  function automatic int planned_link_up(input int frame, input realtime pin, input bit falling,
                                         input realtime forward = 0.0);
    realtime execution;
    int      number;
    int      value;
    int      merged;

    merged    = LINK_UNSEEN;
    execution = core_edge_after(ring_request_at[frame] + RING_EXECUTE_MIN);
    while (execution <= ring_request_at[frame] + RING_EXECUTE_MAX) begin
      number = int'($ceil((execution - pin) / core_period - 1.0e-6));
      if (falling)
        value = (number <= 2) ? 1 : (number >= 5) ? 0 : LINK_EITHER;
      else
        value = (execution > forward || number >= 15) ? 1 : (number <= 9) ? 0 : LINK_EITHER;
      merged = (merged == LINK_UNSEEN || merged == value) ? value : LINK_EITHER;
      execution += core_period;
    end
    return merged;
  endfunction

  // A STATUS read once it is on ring_in, with the first core_clk edge at
  // which it can execute
  task automatic start_status_read(output int frame, output realtime first_edge);
    frame = ring_order(1'b0, ADDR_STATUS, 16'd0, 1, chip_id, 1'b0);
    wait_frame_bit(frame, 0);
    first_edge = core_edge_after(ring_request_at[frame] + RING_EXECUTE_MIN);
  endtask

  // Link up of a finished STATUS read against the class planned for it
  task automatic finish_status_read(input int frame, input int planned, input int side,
                                    output logic [15:0] value, input string name);
    int seen;

    wait_frame(frame);
    value = ring_frames[frame].read_seen;
    if (ring_frames[frame].status_seen !== 1'b1)
      fail($sformatf("%s: STATUS read not executed", name));
    seen = status_link.exists(frame) ? status_link[frame] : LINK_UNSEEN;
    if (seen != planned)
      fail($sformatf("%s: link up checked as %0d, the pin times give %0d", name, seen, planned));
    if (seen == 0 || seen == 1) begin
      if (value[9] !== seen[0])
        fail($sformatf("%s: link up reads %b, %0d expected", name, value[9], seen));
    end
    if (side >= 0)
      link_reads[side][seen == LINK_EITHER ? 2 : seen]++;
    if (seen == LINK_EITHER)
      note($sformatf("%s: link up reads %b, either value accepted", name, value[9]));
    else
      note($sformatf("%s: link up reads %b", name, value[9]));
  endtask

  // Stretches link_clk so that a rising edge falls at the given time, and
  // returns the time at which link_rst_n must rise for the first fwd_clk
  // edge to come from that edge.
  function automatic realtime plan_link_release(input realtime forward);
    realtime falling;
    realtime stretch;

    falling = link_rise_time + LINK_PERIOD / 2.0;
    while (falling <= $realtime + 0.01)
      falling += LINK_PERIOD;
    stretch      = forward - falling - LINK_PERIOD / 2.0;
    link_stretch = stretch - LINK_PERIOD * $floor(stretch / LINK_PERIOD);
    return forward - (LINK_FIRST_FORWARD - 1) * LINK_PERIOD - LINK_PERIOD / 3.0;
  endfunction

  task automatic test_link_up();
    int           errors_before;
    logic [15:0]  value;
    logic [6:0]   tags[$];
    logic [255:0] patterns[$];
    int           fall_edges[$];
    int           rise_offsets[$];
    int           frame;
    int           planned;
    realtime      first_edge;
    realtime      fall_at;
    realtime      release_at;
    realtime      forward_at;
    bit           traffic;
    int           next_tag;
    string        name;

    hit_mode    = 1;
    hit_density = 6;
    foreach (link_reads[side, kind])
      link_reads[side][kind] = 0;
    wait_core_ready();

    // Fill done settles first, so that only link up can move in STATUS
    while (model.crossing_index <= model.fill_done_index() + 1)
      core_step();

    // Steady link
    errors_before = errors;
    repeat (2) begin
      start_status_read(frame, first_edge);
      finish_status_read(frame, 1, -1, value, "steady link");
    end
    case_done("link up reads 1 with the link running", errors_before);

    // Regional reads and skipped triggers keep the link busy while the free
    // slots stay put, so that STATUS moves in link up alone. Each packet is
    // longer than link_fifo and follows one of another tag, so that a packet
    // lost in a link reset is always the first one waiting.
    tags = '{7'd100, 7'd101, 7'd102, 7'd103};
    foreach (tags[index]) begin
      if (!tag_free(tags[index]))
        fail($sformatf("tag %0d is not free for the link traffic", tags[index]));
      patterns.push_back(random_clusters(40));
    end
    store_events(tags, patterns);

    // Each link reset places one read against the fall of link_rst_n, by the
    // first edge at which it can execute, and one against the first fwd_clk
    // edge after the rise, by the offset of that edge from the first core_clk
    // edge after it. Offset 0 is the first cycle that must read 1.
    fall_edges   = '{1, 2, 3, 4, 5, 6};
    rise_offsets = '{0, -1, -2, -3, -4, 1};
    traffic      = 1'b1;
    next_tag     = 0;
    fork
      while (traffic) begin
        if (read_requests.size() < 2) begin
          read_event(1'b1, tags[next_tag], 4'hf, "regional read around a link reset");
          next_tag = (next_tag + 1) % tags.size();
        end
        if (trigger_requests.size() == 0)
          trigger_at(tags[$urandom_range(0, 3)]);
        wait_core(4);
      end

      begin
        foreach (fall_edges[pulse]) begin
          errors_before = errors;

          // Fall
          start_status_read(frame, first_edge);
          fall_at = first_edge - (fall_edges[pulse] - 0.5) * core_period;
          planned = planned_link_up(frame, fall_at, 1'b1);
          #(fall_at - $realtime);
          link_rst_n = 1'b0;
          name = $sformatf("read from edge %0d after link_rst_n falls", fall_edges[pulse]);
          finish_status_read(frame, planned, 1, value, name);

          if (pulse == 0) begin
            start_status_read(frame, first_edge);
            finish_status_read(frame, 0, -1, value, "link held in reset");
          end

          // Rise
          start_status_read(frame, first_edge);
          forward_at = first_edge - (rise_offsets[pulse] + 0.5) * core_period;
          release_at = plan_link_release(forward_at);
          planned    = planned_link_up(frame, release_at, 1'b0, forward_at);
          #(release_at - $realtime);
          if (link_stretch != 0.0)
            fail("link_clk stretch not applied before the release");
          link_rst_n = 1'b1;
          name = $sformatf("read from offset %0d to the first forwarded edge", rise_offsets[pulse]);
          finish_status_read(frame, planned, 0, value, name);
          if (fwd_first_time < 0.0 || fwd_first_time - forward_at > 1.0 ||
              forward_at - fwd_first_time > 1.0)
            fail($sformatf("first fwd_clk edge at %0.2f ns, %0.2f ns expected from link edge %0d",
                           fwd_first_time, forward_at, LINK_FIRST_FORWARD));
          if (rise_offsets[pulse] == 0 && status_link[frame] != 1)
            fail("the first access after link up rises is not checked as 1");
          case_done($sformatf("link up from edge %0d after the fall and offset %0d to the %s",
                              fall_edges[pulse], rise_offsets[pulse], "first forwarded edge"),
                    errors_before);
        end
        traffic = 1'b0;
      end
    join

    // Every class met on both edges of link_rst_n
    errors_before = errors;
    for (int side = 0; side < 2; side++)
      for (int kind = 0; kind < 3; kind++)
        if (link_reads[side][kind] == 0) begin
          name = (kind == 2) ? "either value" : $sformatf("exactly %0d", kind);
          fail($sformatf("no read that takes %s after link_rst_n %s", name,
                         side ? "falls" : "rises"));
        end
    case_done("reads in the free windows accept either value, reads outside are exact",
              errors_before);

    errors_before = errors;
    wait_triggers();
    wait_reads();
    foreach (tags[index])
      read_event(1'b0, tags[index], 4'hf, "after the link resets");
    wait_reads();
    case_done("link traffic answered after the link resets", errors_before);

    // Core reset alone, then a read in the first ring cycle after it
    errors_before = errors;
    core_rst_n = 1'b0;
    #(40.0 * core_period);
    release_core_reset();
    release_at = $realtime;
    frame = ring_order(1'b0, ADDR_STATUS, 16'd0, 1, chip_id, 1'b0);
    wait_frame_bit(frame, 0);
    if (ring_request_at[frame] - (RING_REQUEST_BIT + 1) * RING_PERIOD - release_at > RING_PERIOD)
      fail("STATUS read not started in the first ring cycle after the core reset");
    finish_status_read(frame, 1, -1, value, "first access after a core reset");
    if (value !== 16'h0280)
      fail($sformatf("STATUS reads %h after a core reset, 0280 expected", value));
    case_done("link up reads 1 at the first access after a core reset", errors_before);

    check_counters("link up slot count");
  endtask

  // ==========================================================================
  // Run: ring reset alone
  // ==========================================================================

  task automatic pulse_ring_reset(input int cycles);
    @(negedge ring_clk);
    #($urandom_range(1000, 40000) / 1000.0);
    ring_rst_n = 1'b0;
    #(cycles * RING_PERIOD);
    ring_rst_n = 1'b1;
  endtask

  task automatic test_ring_reset();
    int           errors_before;
    int           frame;
    logic [15:0]  value;
    int           accesses;

    hit_mode    = 1;
    hit_density = 6;
    wait_core_ready();

    errors_before = errors;
    ring_write(ADDR_STRIP_MASK + 8'd3, 16'ha5a5, "before the ring reset");
    ring_write(ADDR_LATENCY, 16'd80, "before the ring reset");
    ring_read(ADDR_LATENCY, value, "before the ring reset");
    case_done("ring access before the ring reset", errors_before);

    // Ring reset in the address field of a write
    errors_before = errors;
    frame = ring_send_now(1'b1, ADDR_LATENCY, 16'd33, 0);
    repeat (10)
      @(negedge ring_clk);
    pulse_ring_reset(3);
    wait_frame(frame);
    if (ring_frames[frame].status_seen !== 1'b0)
      fail("R5 frame cut by a ring reset reports status 1");
    ring_read(ADDR_LATENCY, value, "first frame after the ring reset");
    ring_read(ADDR_STRIP_MASK + 8'd3, value, "after the ring reset");
    case_done("R5 ring reset in mid-frame: status 0, configuration unchanged", errors_before);
    case_done("R5 first frame after the ring reset", errors_before);

    // A frame in the first cycle after the reset is passed on unexecuted
    errors_before = errors;
    pulse_ring_reset(2);
    frame = ring_send_now(1'b1, ADDR_LATENCY, 16'd44, 0);
    wait_frame(frame);
    ring_read(ADDR_LATENCY, value, "after an early frame");
    case_done("frame in the first ring cycle after a ring reset is not executed", errors_before);

    // Ring reset with the toggles idle after an odd and an even number of accesses
    for (int parity = 1; parity >= 0; parity--) begin
      errors_before = errors;
      accesses = 0;
      pulse_ring_reset(4);
      repeat (2 + parity) begin
        ring_read(ADDR_CHIP, value, "toggle count");
        accesses++;
      end
      pulse_ring_reset(1);
      ring_write(ADDR_LATENCY, 16'(61 + parity), "after the ring reset");
      ring_read(ADDR_LATENCY, value, "after the ring reset");
      ring_read(ADDR_STRIP_MASK + 8'd3, value, "after the ring reset");
      case_done($sformatf("R5 ring reset after %0d accesses, next write and read", accesses),
                errors_before);
    end

    // The core runs on through a ring reset
    errors_before = errors;
    fork
      pulse_ring_reset(5);
      begin
        store_events('{7'd10, 7'd11, 7'd12}, '{random_clusters(8), random_clusters(9), '1});
        for (int index = 10; index < 13; index++)
          read_event(index == 11, 7'(index), 4'hf, "traffic through a ring reset");
        wait_reads();
      end
    join
    case_done("ring reset alone leaves the core traffic running", errors_before);

    check_counters("ring reset slot count");
  endtask

  // ==========================================================================
  // Run: configuration
  // ==========================================================================

  task automatic test_config();
    int           errors_before;
    logic [15:0]  value;
    logic [15:0]  masks[16];
    longint       source;
    logic [255:0] pattern;
    int           latencies[$];

    hit_mode = 0;
    wait_core_ready();

    // Reset values, and fill done still clear
    errors_before = errors;
    ring_read(ADDR_STATUS, value, "early status");
    if (value[8] !== 1'b0)
      fail("fill done before 512 crossings");
    for (int register = 0; register < 16; register++)
      ring_read(8'(register), value, "reset value");
    ring_read(ADDR_LATENCY, value, "reset value");
    ring_read(ADDR_HIT_CTRL, value, "reset value");
    ring_read(ADDR_SKIPPED, value, "reset value");
    ring_read(ADDR_UNKNOWN, value, "reset value");
    case_done("registers hold their reset values, fill done clear", errors_before);

    // Register file over the ring
    errors_before = errors;
    ring_read(ADDR_CHIP, value, "chip id");
    for (int register = 0; register < 16; register++) begin
      masks[register] = 16'($urandom) & 16'($urandom);
      ring_write(8'(register), masks[register], "strip mask");
    end
    for (int register = 0; register < 16; register++)
      ring_read(8'(register), value, "strip mask");
    ring_write(ADDR_LATENCY, 16'hffff, "latency");
    ring_read(ADDR_LATENCY, value, "latency");
    ring_write(ADDR_HIT_CTRL, 16'hfff8, "hit control");
    ring_read(ADDR_HIT_CTRL, value, "hit control");
    ring_write(ADDR_HIT_CTRL, 16'h0007, "hit control");
    ring_read(ADDR_HIT_CTRL, value, "hit control");
    ring_write(ADDR_HIT_CTRL, 16'h0000, "hit control");
    ring_write(ADDR_LATENCY, 16'd100, "latency");
    ring_write(ADDR_STATUS, 16'hffff, "read-only status");
    ring_write(ADDR_CHIP, 16'hffff, "read-only chip");
    ring_read(ADDR_CHIP, value, "chip id");
    ring_read(ADDR_SKIPPED, value, "skipped");
    ring_read(ADDR_UNKNOWN, value, "unknown");
    ring_write(8'h16, 16'hffff, "unused address");
    ring_write(8'h80, 16'hffff, "unused address");
    ring_read(8'h16, value, "unused address");
    ring_read(8'h1f, value, "unused address");
    ring_read(8'hff, value, "unused address");
    ring_access(1'b1, ADDR_LATENCY, 16'd7, -1, chip_id ^ 4'h1);
    ring_access(1'b0, ADDR_LATENCY, 16'd0, -1, chip_id ^ 4'h8);
    ring_read(ADDR_LATENCY, value, "latency after frames to other chips");
    case_done("every register written and read back over the ring", errors_before);

    // Strip mask on stored events
    errors_before = errors;
    store_events('{7'd0, 7'd1}, '{'1, random_hits(40)});
    read_event(1'b0, 7'd0, 4'hf, "strip mask");
    read_event(1'b0, 7'd1, 4'hf, "strip mask");
    wait_reads();
    case_done("strip mask clears the masked strips", errors_before);

    // Level and edge mode with hits held over three crossings
    for (int level = 1; level >= 0; level--) begin
      errors_before = errors;
      ring_write(ADDR_HIT_CTRL, 16'(level << 2), "level mode");
      wait_core(6);
      pattern = random_hits(30);
      source  = crossing_count + 4;
      hit_plan[source - 1] = '0;
      hit_plan[source]     = pattern;
      hit_plan[source + 1] = pattern;
      hit_plan[source + 2] = pattern;
      hit_plan[source + 3] = '0;
      trigger_at(7'd2, source + model.effective_latency());
      trigger_at(7'd3, source + 1 + model.effective_latency());
      trigger_at(7'd4, source + 2 + model.effective_latency());
      wait_triggers();
      for (int index = 2; index <= 4; index++)
        read_event(1'b0, 7'(index), 4'hf, level ? "level mode" : "edge mode");
      wait_reads();
      case_done(level ? "level mode keeps held hits" : "edge mode keeps rising hits only",
                errors_before);
    end

    // Sample phase 0 to 3, a different hit pattern in each phase
    for (int phase = 0; phase < 4; phase++) begin
      errors_before = errors;
      ring_write(ADDR_HIT_CTRL, 16'(phase), "sample phase");
      wait_core(6);
      source = crossing_count + 4;
      hit_plan[source - 1] = '0;
      hit_plan[source + 1] = '0;
      for (int cycle = 0; cycle < 3; cycle++)
        hit_phase_plan[source * 4 + cycle] = random_clusters(6);
      trigger_at(7'(8 + phase), source + model.effective_latency());
      wait_triggers();
      read_event(1'b0, 7'(8 + phase), 4'hf, $sformatf("sample phase %0d", phase));
      wait_reads();
      case_done($sformatf("sample phase %0d", phase), errors_before);
    end
    ring_write(ADDR_HIT_CTRL, 16'h0000, "hit control");

    // Latency changed while hits and packets keep running
    hit_mode    = 1;
    hit_density = 8;
    latencies   = '{7, 2, 1, 0, 511, 100};
    foreach (latencies[index]) begin
      errors_before = errors;
      store_events('{7'd20}, '{'1});
      read_event(1'b0, 7'd20, 4'hf, "traffic during the latency write");
      ring_write(ADDR_LATENCY, 16'(latencies[index]), "latency");
      wait_reads();
      wait_core(6);
      store_events('{7'(21 + index)}, '{random_clusters(10)});
      read_event(1'b0, 7'(21 + index), 4'hf, $sformatf("latency %0d", latencies[index]));
      wait_reads();
      case_done($sformatf("latency %0d while running", latencies[index]), errors_before);
    end
    hit_mode = 0;

    // Error counters count and clear
    errors_before = errors;
    store_events('{7'd40, 7'd41}, '{random_clusters(3), random_clusters(3)});
    trigger_at(7'd40);
    trigger_at(7'd41);
    trigger_at(7'd40);
    read_event(1'b0, 7'd100, 4'hf, "unknown tag");
    read_event(1'b1, 7'd101, 4'h5, "unknown tag");
    wait_triggers();
    wait_reads();
    wait_core(10);
    ring_read(ADDR_SKIPPED, value, "skipped count");
    if (value != 16'd3)
      fail($sformatf("SKIPPED reads %0d, 3 expected", value));
    ring_read(ADDR_UNKNOWN, value, "unknown count");
    if (value != 16'd2)
      fail($sformatf("UNKNOWN reads %0d, 2 expected", value));
    ring_write(ADDR_SKIPPED, 16'h0001, "clear");
    ring_read(ADDR_SKIPPED, value, "skipped after clear");
    ring_read(ADDR_UNKNOWN, value, "unknown before its clear");
    ring_write(ADDR_UNKNOWN, 16'h0000, "clear");
    ring_read(ADDR_UNKNOWN, value, "unknown after clear");
    ring_read(ADDR_STATUS, value, "late status");
    if (value[8] !== 1'b1)
      fail("fill done not set after 512 crossings");
    case_done("error counters count and clear, fill done", errors_before);

    read_event(1'b0, 7'd40, 4'hf, "drain");
    read_event(1'b0, 7'd41, 4'hf, "drain");
    read_event(1'b0, 7'd40, 4'hf, "drain");
    read_event(1'b0, 7'd41, 4'hf, "drain");
    check_counters("config slot count");
  endtask

  // ==========================================================================
  // Run: dense events
  // ==========================================================================

  task automatic test_dense();
    int           errors_before;
    logic [6:0]   tags[$];
    logic [255:0] patterns[$];
    string        names[$];
    logic [255:0] pattern;
    int           refused;

    hit_mode = 0;
    wait_core_ready();

    names.push_back("every strip hit");
    patterns.push_back('1);
    pattern = '0;
    for (int half = 0; half < 8; half++)
      pattern = pattern | strip_set('{32 * half + 5, 32 * half + 6, 32 * half + 20});
    names.push_back("two clusters in every half");
    patterns.push_back(pattern);
    pattern = '0;
    for (int half = 0; half < 8; half++)
      pattern = pattern | strip_set('{32 * half + 1, 32 * half + 10, 32 * half + 25});
    names.push_back("three clusters in every half");
    patterns.push_back(pattern);
    pattern = '0;
    for (int strip = 0; strip < 256; strip += 4)
      pattern[strip] = 1'b1;
    names.push_back("every fourth strip");
    patterns.push_back(pattern);
    pattern = '0;
    for (int strip = 0; strip < 256; strip += 2)
      pattern[strip] = 1'b1;
    names.push_back("every second strip");
    patterns.push_back(pattern);
    pattern = '0;
    for (int strip = 0; strip < 256; strip += 5)
      pattern[strip] = 1'b1;
    names.push_back("every fifth strip");
    patterns.push_back(pattern);
    names.push_back("half the strips at random");
    patterns.push_back(random_hits(50));
    names.push_back("most strips at random");
    patterns.push_back(random_hits(75));
    names.push_back("one full quarter");
    patterns.push_back(strip_range(64, 127));
    foreach (patterns[index])
      tags.push_back(7'(index));
    store_events(tags, patterns);

    foreach (patterns[index]) begin
      errors_before = errors;
      read_event(1'b1, tags[index], 4'b0001, "dense regional");
      read_event(1'b1, tags[index], 4'b1010, "dense regional");
      read_event(1'b1, tags[index], 4'b1111, "dense regional");
      wait_reads();
      read_event(1'b0, tags[index], 4'hf, "dense full");
      wait_reads();
      case_done({"R12 ", names[index]}, errors_before);
    end

    // Back-to-back dense reads fill the full-read queue and hold its ready off
    errors_before = errors;
    tags.delete();
    patterns.delete();
    for (int index = 0; index < 18; index++) begin
      tags.push_back(7'(40 + index));
      patterns.push_back(index % 2 ? random_hits(60) : '1);
    end
    store_events(tags, patterns);
    refused_reads = 0;
    for (int index = 0; index < 12; index++)
      read_event(1'b0, tags[index], 4'hf, "dense backlog");
    for (int index = 12; index < 18; index++)
      read_event(1'b1, tags[index], 4'($urandom_range(1, 15)), "regional behind a backlog");
    wait_reads();
    for (int index = 12; index < 18; index++)
      read_event(1'b0, tags[index], 4'hf, "dense backlog");
    wait_reads();
    if (refused_reads == 0)
      fail("rd_full_ready never held a read off behind a backlog");
    note($sformatf("the read readies held reads off for %0d cycles", refused_reads));
    case_done("R12 dense backlog, regional reads in their own order", errors_before);

    check_counters("dense slot count");
  endtask

  // ==========================================================================
  // Run: read priority under load
  // ==========================================================================

  task automatic test_priority();
    int           errors_before;
    logic [6:0]   tags[$];
    logic [255:0] patterns[$];
    int           full_ids[$];
    int           regional_id;
    int           first_id;
    int           second_id;
    int           refused_before;
    int           regional_reads;
    longint       reset_release;
    logic [15:0]  value;
    real          loaded_ns;
    string        name;
    string        first_kind;
    string        second_kind;
    int           regional_ids[$];
    int           sequence_ids[$];
    string        sequence_names[$];
    real          worst_ns;
    longint       symbols_before;

    hit_mode = 0;
    wait_core_ready();

    // A largest full packet is on the link, so the low packet queue has no
    // room, four full reads wait and rd_full_ready is low. A full read of an
    // unknown tag is offered then and must not be taken. A regional read is
    // taken in the cycle it is offered and is sent before every full read that
    // has not started.
    loaded_ns = 0.0;
    for (int round = 0; round < 3; round++) begin
      errors_before = errors;
      name = $sformatf("S4 regional read %0d cycles into a largest full packet", 60 * round);
      tags.delete();
      patterns.delete();
      for (int index = 0; index < 6; index++) begin
        tags.push_back(7'(index));
        patterns.push_back('1);
      end
      tags.push_back(7'd10);
      patterns.push_back(random_clusters(12));
      store_events(tags, patterns);

      full_ids.delete();
      read_event(1'b0, tags[0], 4'hf, "full packet on the link");
      full_ids.push_back(last_read_id);
      while (!(packet_open && packet_read.tag == tags[0]))
        core_step();
      wait_core(60 * round);
      for (int index = 1; index < 5; index++) begin
        read_event(1'b0, tags[index], 4'hf, "full read waiting");
        full_ids.push_back(last_read_id);
      end
      while (read_requests.size() > 0 || rd_full_ready !== 1'b0)
        core_step();

      refused_before = refused_offers;
      read_refused(1'b0, 7'(100 + round), "full read offered with rd_full_ready low");
      read_event(1'b0, tags[5], 4'hf, "full read held off");
      full_ids.push_back(last_read_id);
      wait_core(3);
      read_event(1'b1, tags[6], 4'($urandom_range(1, 15)), "regional read under load");
      regional_id = last_read_id;
      while (!accept_cycle.exists(regional_id))
        core_step();
      if (accept_cycle[regional_id] != offer_cycle[regional_id])
        fail($sformatf("%s: taken %0d cycles after it was offered", name,
                       accept_cycle[regional_id] - offer_cycle[regional_id]));
      if (accept_full_ready[regional_id] !== 1'b0 || accept_regional_ready[regional_id] !== 1'b1)
        fail($sformatf("%s: taken with rd_full_ready %b and rd_regional_ready %b", name,
                       accept_full_ready[regional_id], accept_regional_ready[regional_id]));
      if (!(packet_open && packet_read.tag == tags[0]))
        fail($sformatf("%s: the first full packet is no longer on the link", name));
      if (accept_cycle.exists(full_ids[5]))
        fail($sformatf("%s: the held full read was taken before it", name));
      if (refused_offers != refused_before + 1)
        fail($sformatf("%s: %0d reads offered with their ready low, 1 planned", name,
                       refused_offers - refused_before));

      wait_reads();
      expect_before(full_ids[0], regional_id, name);
      for (int index = 1; index < 6; index++)
        expect_before(regional_id, full_ids[index], name);
      if (answer_latency[regional_id] > loaded_ns)
        loaded_ns = answer_latency[regional_id];
      note($sformatf("%s: latency %0.1f ns", name, answer_latency[regional_id]));
      read_event(1'b0, tags[6], 4'hf, "drain");
      wait_reads();
      case_done(name, errors_before);
    end
    $display("FIGURE regional_loaded_latency_ns %0.1f", loaded_ns);
    check_counters("S4 no read offered with its ready low is counted");

    // Four regional reads of largest packets are taken while a full packet is
    // on the link, its words fill the low packet queue and four full reads
    // wait. The regional packets follow the one on the link, ahead of every
    // waiting full packet.
    errors_before = errors;
    name = "S4 four regional reads ahead of five waiting full reads";
    tags.delete();
    patterns.delete();
    for (int index = 0; index < 10; index++) begin
      tags.push_back(7'(index));
      patterns.push_back('1);
    end
    store_events(tags, patterns);

    // The first full read is placed four core cycles after a symbol ends at
    // the hub. Each regional end word then enters link_fifo with a second
    // place free in the next cycle, before the next regional start word is
    // written, so a full packet waiting in the low queue could slip in. The
    // window is about four cycles wide and drifts by one cycle in some 150 us
    // of run time, because a symbol is 15.0006 core cycles.
    symbols_before = symbols_received;
    while (symbols_received == symbols_before)
      core_step();
    wait_core(4);

    sequence_ids.delete();
    sequence_names.delete();
    full_ids.delete();
    for (int index = 0; index < 6; index++) begin
      read_event(1'b0, tags[index], 4'hf, "full read behind a largest packet");
      full_ids.push_back(last_read_id);
    end
    while (!(packet_open && packet_read.tag == tags[0]))
      core_step();

    regional_ids.delete();
    for (int index = 6; index < 10; index++) begin
      read_event(1'b1, tags[index], 4'hf, "regional read behind a largest packet");
      regional_ids.push_back(last_read_id);
    end
    while (reads_taken(regional_ids) < regional_ids.size())
      core_step();
    if (!(packet_open && packet_read.tag == tags[0]))
      fail($sformatf("%s: the first full packet is no longer on the link", name));
    foreach (regional_ids[index])
      if (accept_full_ready[regional_ids[index]] !== 1'b0)
        fail($sformatf("%s: regional read of tag %0d taken with rd_full_ready high", name,
                       tags[6 + index]));
    wait_reads();

    sequence_ids.push_back(full_ids[0]);
    sequence_names.push_back("F0");
    foreach (regional_ids[index]) begin
      sequence_ids.push_back(regional_ids[index]);
      sequence_names.push_back($sformatf("R%0d", tags[6 + index]));
    end
    for (int index = 1; index < 6; index++) begin
      sequence_ids.push_back(full_ids[index]);
      sequence_names.push_back($sformatf("F%0d", tags[index]));
    end
    expect_sequence(sequence_ids, sequence_names, name);

    worst_ns = 0.0;
    foreach (regional_ids[index])
      if (answer_latency.exists(regional_ids[index]) &&
          answer_latency[regional_ids[index]] > worst_ns)
        worst_ns = answer_latency[regional_ids[index]];
    note($sformatf("%s: worst regional latency %0.1f ns", name, worst_ns));
    case_done(name, errors_before);

    // In the first cycle after a core reset in which the readies are high, a
    // read of one kind is taken, and one of the other kind in the next cycle.
    for (int regional = 0; regional < 2; regional++) begin
      errors_before = errors;
      first_kind  = regional ? "regional" : "full";
      second_kind = regional ? "full" : "regional";
      name = $sformatf("%s read in the first cycle after a core reset, %s read in the second",
                       first_kind, second_kind);
      core_rst_n = 1'b0;
      wait_core(3);
      read_event(regional[0], 7'(110 + regional), 4'hf, "first cycle after a core reset");
      first_id = last_read_id;
      read_event(!regional[0], 7'(112 + regional), 4'h6, "second cycle after a core reset");
      second_id = last_read_id;
      release_core_reset();
      reset_release = core_cycle;
      wait_core_ready();
      wait_reads();
      if (!accept_cycle.exists(first_id) ||
          accept_cycle[first_id] != reset_release + READ_READY_EDGE ||
          accept_cycle[second_id] != reset_release + READ_READY_EDGE + 1)
        fail($sformatf("%s: taken in cycles %0d and %0d after the release, %0d and %0d expected",
                       name, accept_cycle[first_id] - reset_release,
                       accept_cycle[second_id] - reset_release, READ_READY_EDGE,
                       READ_READY_EDGE + 1));
      if (accept_full_ready[first_id] !== 1'b1 || accept_regional_ready[first_id] !== 1'b1)
        fail($sformatf("%s: readies %b (full) and %b (regional) in the first cycle", name,
                       accept_full_ready[first_id], accept_regional_ready[first_id]));
      expect_answer(first_id, "unknown", name);
      expect_answer(second_id, "unknown", name);
      case_done(name, errors_before);
    end

    // R17 every slot holds a 64-cluster event, the largest packet of 34
    // words. All are read in full with regional reads mixed in, and no trigger
    // is skipped.
    errors_before = errors;
    tags.delete();
    patterns.delete();
    for (int index = 0; index < 128; index++) begin
      tags.push_back(7'((5 * index + 3) % 128));
      patterns.push_back('1);
    end
    store_events(tags, patterns);
    wait_core(10);
    ring_read(ADDR_STATUS, value, "every slot held");
    if (value[7:0] != 8'd0)
      fail($sformatf("R17 %0d free slots with every slot held", value[7:0]));
    regional_reads = 0;
    foreach (tags[index]) begin
      while (read_requests.size() >= 2)
        core_step();
      read_event(1'b0, tags[index], 4'hf, "R17 largest packet");
      if (index % 8 == 4 && index + 20 < 128) begin
        read_event(1'b1, tags[index + 20], 4'($urandom_range(1, 15)), "R17 regional read");
        regional_reads++;
      end
    end
    wait_reads(2000000.0);
    note($sformatf("R17 128 full reads of 34 words and %0d regional reads answered",
                   regional_reads));
    ring_read(ADDR_SKIPPED, value, "R17 skipped triggers");
    if (value != 16'd0 || model.skipped_count != 16'd0)
      fail($sformatf("R17 %0d triggers skipped", value));
    case_done("R17 every slot holds a largest packet, all read with regional reads mixed in",
              errors_before);
    check_counters("R17 every slot free again");
  endtask

  // ==========================================================================
  // Run: packet queue room
  // ==========================================================================

  // Reads of the given kind with the link down, offered in every cycle. The
  // packets started stay in their queue, so the reads taken are the packets
  // that fit and four waiting. Returns the reads and their names in the
  // order they were asked for.
  task automatic reads_with_link_down(input bit regional, input logic [6:0] tags[$],
                                      input string label, output int ids[$],
                                      output string names[$]);
    // The core side sees the pin up to four cycles late, and a start word
    // moved before then would be dropped with link_fifo.
    link_rst_n = 1'b0;
    wait_core(5);

    ids.delete();
    names.delete();
    foreach (tags[index]) begin
      read_event(regional, tags[index], 4'hf, label);
      ids.push_back(last_read_id);
      names.push_back($sformatf("%s%0d", regional ? "R" : "F", tags[index]));
    end
  endtask

  // Returns once no read has been taken for 200 cycles, time enough to
  // build a largest packet
  task automatic wait_reads_settled(input int ids[$], output int taken);
    longint last_change;

    taken       = reads_taken(ids);
    last_change = core_cycle;
    while (core_cycle - last_change < 200) begin
      core_step();
      if (reads_taken(ids) != taken) begin
        taken       = reads_taken(ids);
        last_change = core_cycle;
      end
    end
  endtask

  task automatic test_queue_room();
    int           errors_before;
    logic [255:0] single;
    logic [6:0]   tags[$];
    logic [255:0] patterns[$];
    int           ids[$];
    string        names[$];
    int           started;
    int           taken;
    string        kind;
    string        name;

    hit_mode = 0;
    wait_core_ready();
    single  = strip_set('{11});
    started = (QUEUE_DEPTH - LARGEST_PACKET) / 3 + 1;

    // Events of every case, one cluster each but for tags 45 and 65
    for (int regional = 0; regional < 2; regional++) begin
      for (int index = 0; index < 12; index++) begin
        tags.push_back(7'(20 * regional + index));
        patterns.push_back(single);
      end
      for (int index = 0; index < 6; index++) begin
        tags.push_back(7'(40 + 20 * regional + index));
        patterns.push_back(index < 5 ? single : '1);
      end
    end
    store_events(tags, patterns);

    // Room count with three-word packets
    for (int regional = 0; regional < 2; regional++) begin
      errors_before = errors;
      kind = regional ? "regional" : "full";
      name = $sformatf("%s reads of three-word packets taken with the link down, QUEUE_DEPTH %0d",
                       kind, QUEUE_DEPTH);
      tags.delete();
      for (int index = 0; index < 12; index++)
        tags.push_back(7'(20 * regional + index));
      reads_with_link_down(regional[0], tags, "three words, link down", ids, names);
      wait_reads_settled(ids, taken);
      note($sformatf("%s: %0d reads taken", name, taken));
      if (taken != started + REQUEST_SLOTS)
        fail($sformatf("%s: %0d reads taken, %0d expected (%0d started, %0d waiting)", name,
                       taken, started + REQUEST_SLOTS, started, REQUEST_SLOTS));
      if ((regional ? rd_regional_ready : rd_full_ready) !== 1'b0)
        fail($sformatf("%s: %s ready high with the packet queue and request queue full", name,
                       kind));

      link_rst_n = 1'b1;
      wait_reads();
      expect_sequence(ids, names, name);
      case_done(name, errors_before);
    end

    // Five three-word packets leave 33 free entries at QUEUE_DEPTH 48, one
    // short of a largest packet, so the sixth packet must wait for the link.
    for (int regional = 0; regional < 2; regional++) begin
      errors_before = errors;
      kind = regional ? "regional" : "full";
      name = $sformatf("%s reads of five three-word packets and a largest one, QUEUE_DEPTH %0d",
                       kind, QUEUE_DEPTH);
      tags.delete();
      for (int index = 0; index < 6; index++)
        tags.push_back(7'(40 + 20 * regional + index));
      reads_with_link_down(regional[0], tags, "queue filled with the link down", ids, names);
      wait_reads_settled(ids, taken);

      link_rst_n = 1'b1;
      wait_reads();
      expect_sequence(ids, names, name);
      case_done(name, errors_before);
    end
  endtask

  // ==========================================================================
  // Run: random traffic
  // ==========================================================================

  task automatic test_random();
    int     errors_before;
    longint stop_crossing;
    int     tag;
    int     choice;

    trigger_noise = 1'b1;
    read_noise    = 1'b1;
    hit_mode      = 2;
    hit_density   = 8;
    wait_core_ready();
    errors_before = errors;
    stop_crossing = crossing_count + 6000;

    while (crossing_count < stop_crossing) begin
      wait_phase(1);

      // Hits change their character now and then
      if ($urandom_range(99) == 0) begin
        hit_mode    = $urandom_range(0, 2);
        hit_density = (hit_mode == 1) ? $urandom_range(1, 40) : $urandom_range(1, 25);
      end

      // Triggers, sometimes on a stored tag, sometimes with trig_bcr
      if ($urandom_range(24) == 0 && trigger_requests.size() < 2) begin
        tag    = $urandom_range(127);
        choice = $urandom_range(9);
        if (choice == 0 && model.valid[tag] && tag_busy[tag] == 0)
          trigger_at(7'(tag));
        else if (tag_free(tag))
          trigger_at(7'(tag), -1, $urandom_range(199) == 0);
      end
      if ($urandom_range(999) == 0)
        bunch_reset_at();

      // Reads of stored, skipped and unknown tags
      if ($urandom_range(9) < 4 && read_requests.size() < 3) begin
        tag = $urandom_range(127);
        if (tag_busy[tag] == 0 && trigger_pending[tag] == 0) begin
          if (model.valid[tag] || model.skip_mark[tag] || $urandom_range(19) == 0)
            read_event($urandom_range(2) == 0, 7'(tag), 4'($urandom), "random");
        end
      end
    end

    wait_triggers();
    wait_reads();
    case_done($sformatf("random traffic, seed %0d", seed), errors_before);
    for (int index = 0; index < 128; index++)
      if (model.valid[index])
        read_event(1'b0, 7'(index), 4'hf, "random drain");
    check_counters("random slot conservation");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Each run has a process of its own, which keeps the compiled bench small.
  localparam string TESTS[14] = '{"workload", "latency", "edges", "triggers", "bcr", "core_reset",
                                  "link_reset", "ring_reset", "config", "dense", "priority",
                                  "random", "link_up", "queue_room"};

  event  start_test;
  bit    test_done = 1'b0;
  bit    known_test;
  string test_names[$];
  string current_test;

  `define RUN(NAME)                                                         \
    initial forever begin                                                   \
      @(start_test);                                                        \
      if (current_test == `"NAME`") begin                                   \
        test_``NAME();                                                      \
        test_done = 1'b1;                                                   \
      end                                                                   \
    end

  `RUN(workload)
  `RUN(latency)
  `RUN(edges)
  `RUN(triggers)
  `RUN(bcr)
  `RUN(core_reset)
  `RUN(link_reset)
  `RUN(ring_reset)
  `RUN(config)
  `RUN(dense)
  `RUN(priority)
  `RUN(random)
  `RUN(link_up)
  `RUN(queue_room)

  `undef RUN

  // ==========================================================================
  // Main
  // ==========================================================================

  // One run can chain tests, as in +test=link_reset,link_up
  function automatic void split_tests(input string list);
    int first;

    first = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        test_names.push_back(list.substr(first, index - 1));
        first = index + 1;
      end
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));

    errors            = 0;
    cases_passed      = 0;
    run_started       = 1'b0;
    core_cycle        = 0;
    since_release     = 0;
    release_clean     = 1'b0;
    core_phase        = -1;
    core_tracking     = 1'b0;
    crossing_count    = 0;
    reads_answered    = 1'b0;
    read_count        = 0;
    last_read_id      = -1;
    offered_id        = -1;
    offered_refused   = 1'b0;
    refused_offers    = 0;
    exact_id          = -1;
    exact_lookup      = -1;
    exact_done        = 1'b0;
    trigger_active    = 1'b0;
    triggers_taken    = 0;
    trigger_noise     = 1'b1;
    read_noise        = 1'b1;
    refused_reads     = 0;
    foreach (tag_busy[tag]) begin
      tag_busy[tag]        = 0;
      trigger_pending[tag] = 0;
      refused_tags[tag]    = 0;
    end
    crossing_hits     = '0;
    foreach (early_samples[crossing])
      early_samples[crossing] = '0;
    hit_mode          = 0;
    hit_density       = 0;
    packet_open       = 1'b0;
    packet_index      = 0;
    abort_allowed     = 1'b0;
    zero_words_allowed = 0;
    core_reset_time   = 0.0;
    core_reset_window = 1'b1;
    link_restart      = 1'b0;
    restart_idles     = 0;
    idles_in_packets  = 0;
    packets_done      = 0;
    packets_aborted   = 0;
    packets_lost      = 0;
    aborts_seen       = 0;
    busy_window       = 1'b0;
    window_symbols    = 0;
    window_busy       = 0;
    latency_ns        = 0.0;
    latency_max_ns    = 0.0;
    symbols_received  = 0;
    fwd_edges_in_reset  = 0;
    receiver_enabled  = 1'b0;
    ring_frame_count  = 0;
    ring_done_count   = 0;
    ring_last_order   = 0;
    ring_order_count  = 0;
    link_check_frame  = -1;
    link_check_value  = LINK_UNSEEN;
    core_rise_time    = 0.0;
    link_rise_time    = 0.0;
    fwd_first_time    = -1.0;
    ring_resync       = 1'b1;
    ring_current      = -1;
    ring_current_index = 0;
    ring_sent_value   = 1'b0;
    ring_sent_frame   = -1;
    ring_sent_index   = 0;
    ring_last_value   = 1'b0;
    ring_last_frame   = -1;
    ring_last_index   = 0;
    ring_zeros        = 0;
    ring_since_release = 0;
    ring_accesses     = 0;
    receiver_reset();

    chip_id     = 4'(5 + seed);
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    hit_in      = '0;
    trig_valid  = 1'b0;
    trig_tag    = '0;
    trig_bcr    = 1'b0;
    rd_valid    = 1'b0;
    rd_regional = 1'b0;
    rd_tag      = '0;
    rd_quarter  = '0;
    ring_in     = 1'b0;

    codes = new();
    model = new(chip_id);

    // Every reset falls at 1 ns, so that it acts from any start state
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #60;
    run_started = 1'b1;
    #140;
    ring_rst_n = 1'b1;
    #37;
    receiver_enabled = 1'b1;
    link_restart     = 1'b1;
    link_rst_n = 1'b1;
    #50;
    release_core_reset();

    split_tests(test_name);
    foreach (test_names[run]) begin
      known_test = 0;
      foreach (TESTS[index])
        if (test_names[run] == TESTS[index])
          known_test = 1;
      if (!known_test) begin
        fail({"no run named ", test_names[run]});
        break;
      end
      current_test = test_names[run];
      test_done    = 1'b0;
      -> start_test;
      wait (test_done);
      core_step();
    end

    final_checks();
    finish_run();
  end

  // Watchdog
  initial begin
    #2000000;
    fail("watchdog: run did not finish in time");
    finish_run();
  end

  task automatic final_checks();
    foreach (pending[stream, index])
      if (!pending[stream][index].optional)
        fail($sformatf("no packet for the read of tag %0d (%s)", pending[stream][index].tag,
                       pending[stream][index].label));
    if (read_requests.size() > 0)
      fail($sformatf("%0d reads never accepted", read_requests.size()));
    if (trigger_requests.size() > 0)
      fail($sformatf("%0d triggers never taken", trigger_requests.size()));
    if (packet_open)
      fail("a packet is still open at the end");
    note($sformatf("%0d packets, %0d aborted, %0d lost, %0d triggers, %0d symbols",
                   packets_done, packets_aborted, packets_lost, triggers_taken, symbols_received));
    note($sformatf("%0d idle words inside packets", idles_in_packets));
  endtask

endmodule
