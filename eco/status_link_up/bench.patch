# ----------------------------------------------------------------------------
# bench.patch   Testbench and model of STATUS bit 9
# ----------------------------------------------------------------------------
--- a/design.json
+++ b/design.json
@@ -82,7 +82,7 @@
       "+test=triggers",
       "+test=bcr",
       "+test=core_reset",
-      "+test=link_reset",
+      "+test=link_reset,link_up",
       "+test=ring_reset",
       "+test=config",
       "+test=dense",
--- a/model/rdo_model_pkg.sv
+++ b/model/rdo_model_pkg.sv
@@ -33,6 +33,9 @@
 
   localparam logic [8:0] LATENCY_RESET = 9'd100;
 
+  // Link up in the cycles in which either value can be read
+  localparam int LINK_EITHER = -1;
+
   typedef logic [33:0] link_word_t;
   typedef logic [10:0] cluster_t;
 
@@ -177,9 +180,19 @@
     longint            first_written;
     logic [11:0]       crossing_number;
 
+    // Link up, by core_clk edges since link_rst_n last changed
+    bit                link_held;
+    int                link_edges;
+    int                link_before;
+    bit                link_forwarded;
+
     function new(input logic [3:0] chip);
-      chip_id = chip;
+      chip_id        = chip;
       crossing_index = 0;
+      link_held      = 1'b1;
+      link_edges     = 1000;
+      link_before    = 0;
+      link_forwarded = 1'b0;
       core_reset();
     endfunction
 
@@ -218,14 +231,61 @@
     endfunction
 
     // A link reset alone loses packets on their way out, which the hub sees,
-    // and a ring reset alone only frames; neither touches the state here.
+    // and a ring reset alone only frames. Of the state here a link reset
+    // changes link up alone, and a core reset leaves link up as it is.
     function void link_reset();
+      link_before    = link_up();
+      link_held      = 1'b1;
+      link_edges     = 0;
+      link_forwarded = 1'b0;
+    endfunction
+
+    function void link_release();
+      link_before    = link_up();
+      link_held      = 1'b0;
+      link_edges     = 0;
+      link_forwarded = 1'b0;
     endfunction
 
     function void ring_reset();
     endfunction
 
     // ------------------------------------------------------------------------
+    // Link up
+    // ------------------------------------------------------------------------
+
+    function void core_edge();
+      if (link_edges < 1000)
+        link_edges = link_edges + 1;
+    endfunction
+
+    // Called at each rising edge of fwd_clk. The link side's ready flag rose
+    // two link_clk cycles before the first one, so link up is 1 from the
+    // next core_clk edge on.
+    function void link_forwarding();
+      if (!link_held)
+        link_forwarded = 1'b1;
+    endfunction
+
+    // Link up as read by an access that executes at the current core_clk
+    // edge. A link reset too short for the core side to see leaves the
+    // windows of both pin edges open.
+    function int link_up();
+      if (link_held) begin
+        if (link_before == 0 || link_edges >= 5)
+          return 0;
+        if (link_before == 1 && link_edges <= 2)
+          return 1;
+        return LINK_EITHER;
+      end
+      if (link_forwarded || link_edges >= 15)
+        return 1;
+      if (link_before == 0 && link_edges <= 9)
+        return 0;
+      return LINK_EITHER;
+    endfunction
+
+    // ------------------------------------------------------------------------
     // Crossings
     // ------------------------------------------------------------------------
 
@@ -443,7 +503,8 @@
         ADDR_HIT_CTRL : return {13'd0, level_mode, sample_phase};
         ADDR_SKIPPED  : return skipped_count;
         ADDR_UNKNOWN  : return unknown_count;
-        ADDR_STATUS   : return {7'd0, crossing_index >= fill_done_index(), 8'(SLOTS - used_slots)};
+        ADDR_STATUS   : return {6'd0, link_up() == 1, crossing_index >= fill_done_index(),
+                                8'(SLOTS - used_slots)};
         ADDR_CHIP     : return {12'd0, chip_id};
         default       : return 16'd0;
       endcase
--- a/tb/rdo_core_tb.sv
+++ b/tb/rdo_core_tb.sv
@@ -93,6 +93,16 @@
   localparam real LINK_PERIOD       = 12.5;
   localparam real RING_PERIOD       = 100.0;
 
+  // A ring access executes 50 to 67 ns after the edge of ring_clk that
+  // samples the last address bit, bit 13 of the frame.
+  localparam int  RING_REQUEST_BIT  = 13;
+  localparam real RING_EXECUTE_MIN  = 50.0;
+  localparam real RING_EXECUTE_MAX  = 67.0;
+
+  // Rising link_clk edge after link_rst_n rises that starts fwd_clk: two
+  // synchronizer stages and six edges of the restart
+  localparam int  LINK_FIRST_FORWARD = 8;
+
   // ==========================================================================
   // Run settings and log
   // ==========================================================================
@@ -147,7 +157,11 @@
   // Clocks
   // ==========================================================================
 
-  // The three clocks start at unrelated phases and never share an edge.
+  // The three clocks start at unrelated phases and never share an edge. A
+  // test can stretch one low phase of link_clk while link_rst_n is asserted,
+  // to move the link's phase against the other clocks.
+  realtime link_stretch = 0.0;
+
   initial begin
     real high;
     real low;
@@ -165,13 +179,17 @@
   end
 
   initial begin
+    realtime stretch;
+
     link_clk = 1'b0;
     #4.31;
     forever begin
       link_clk = 1'b1;
       #(LINK_PERIOD / 2.0);
       link_clk = 1'b0;
-      #(LINK_PERIOD / 2.0);
+      stretch      = link_stretch;
+      link_stretch = 0.0;
+      #(LINK_PERIOD / 2.0 + stretch);
     end
   end
 
@@ -1198,6 +1216,37 @@
     end
   end
 
+  // Edge times for placing accesses against the pins
+  realtime core_rise_time;
+  realtime link_rise_time;
+  realtime fwd_first_time;
+
+  always @(posedge link_rst_n)
+    if (run_started) begin
+      model.link_release();
+      fwd_first_time = -1.0;
+    end
+
+  always @(posedge link_clk)
+    link_rise_time = $realtime;
+
+  always @(posedge fwd_clk)
+    if (run_started && link_rst_n === 1'b1) begin
+      model.link_forwarding();
+      if (fwd_first_time < 0.0)
+        fwd_first_time = $realtime;
+    end
+
+  // First rising core_clk edge after a time that is not in the past
+  function automatic realtime core_edge_after(input realtime moment);
+    realtime rise;
+
+    rise = core_rise_time;
+    while (rise <= moment)
+      rise += core_period;
+    return rise;
+  endfunction
+
   // fwd_clk stops low and the lanes are 0 during a link reset
   int fwd_edges_in_reset;
 
@@ -1222,6 +1271,7 @@
     bit          sent_status;
     int          expect_status;
     logic [15:0] read_value;
+    logic [15:0] read_free;
     bit          status_seen;
     logic [15:0] read_seen;
     bit          done;
@@ -1246,6 +1296,14 @@
   int             ring_done_count;
   int             ring_last_order;
 
+  // Link up of STATUS reads, by frame
+  localparam int  LINK_UNSEEN = -2;
+
+  realtime        ring_request_at[int];
+  int             status_link[int];
+  int             link_check_frame;
+  int             link_check_value;
+
   function automatic logic [46:0] frame_bits(input ring_frame_t frame);
     return {1'b1, frame.chip, frame.write, frame.address, frame.write_data,
             frame.sent_read_data, frame.sent_status};
@@ -1285,6 +1343,11 @@
       ring_current         = ring_frame_count++;
       ring_current_index   = 0;
       ring_frames[ring_current] = frame;
+      ring_request_at[ring_current] = $realtime + (RING_REQUEST_BIT + 1) * RING_PERIOD;
+      if (!frame.write && frame.address == ADDR_STATUS && frame.chip == chip_id) begin
+        link_check_frame = ring_current;
+        link_check_value = LINK_UNSEEN;
+      end
       if (!order[33])
         ring_resync = 1'b0;
     end
@@ -1312,6 +1375,45 @@
   always @(posedge ring_rst_n)
     ring_resync = 1'b1;
 
+  // Link up of a STATUS read is merged over the core_clk edges at which the
+  // read can execute, and either value is accepted where they differ.
+  function automatic void link_read_done(input int id, input int value);
+    ring_frame_t frame;
+
+    if (value == LINK_UNSEEN) begin
+      fail("no core_clk edge in the execution window of a STATUS read");
+      value = LINK_EITHER;
+    end
+    frame = ring_frames[id];
+    frame.read_free[9]  = (value == LINK_EITHER);
+    frame.read_value[9] = (value == 1);
+    ring_frames[id]     = frame;
+    status_link[id]     = value;
+  endfunction
+
+  always @(posedge core_clk) begin
+    realtime request;
+    int      value;
+
+    core_rise_time = $realtime;
+    if (model != null) begin
+      model.core_edge();
+      if (link_check_frame >= 0) begin
+        request = ring_request_at[link_check_frame];
+        if ($realtime > request + RING_EXECUTE_MAX) begin
+          link_read_done(link_check_frame, link_check_value);
+          link_check_frame = -1;
+        end else if ($realtime >= request + RING_EXECUTE_MIN) begin
+          value = model.link_up();
+          if (link_check_value == LINK_UNSEEN)
+            link_check_value = value;
+          else if (link_check_value != value)
+            link_check_value = LINK_EITHER;
+        end
+      end
+    end
+  end
+
   always @(negedge ring_rst_n)
     if (run_started)
       model.ring_reset();
@@ -1341,7 +1443,8 @@
         index = ring_last_index;
         if (frame.chip == chip_id && frame.expect_status >= 0) begin
           if (!frame.write && index >= 30 && index <= 45) begin
-            if (frame.expect_status == STATUS_CUT)
+            if (frame.expect_status == STATUS_CUT ||
+                (frame.expect_status == 1 && frame.read_free[45-index]))
               expected = ring_out;
             else
               expected = frame.expect_status ? frame.read_value[45-index] : 1'b0;
@@ -2982,6 +3085,229 @@
   endtask
 
   // ==========================================================================
+  // Run: link up in STATUS
+  // ==========================================================================
+
+  int link_reads[2][3];
+
+  // Class of link up that the pin times give for a read: the read executes
+  // at one of the core_clk edges of its window, counted from the pin change.
+  function automatic int planned_link_up(input int frame, input realtime pin, input bit falling,
+                                         input realtime forward = 0.0);
+    realtime execution;
+    int      number;
+    int      value;
+    int      merged;
+
+    merged    = LINK_UNSEEN;
+    execution = core_edge_after(ring_request_at[frame] + RING_EXECUTE_MIN);
+    while (execution <= ring_request_at[frame] + RING_EXECUTE_MAX) begin
+      number = int'($ceil((execution - pin) / core_period - 1.0e-6));
+      if (falling)
+        value = (number <= 2) ? 1 : (number >= 5) ? 0 : LINK_EITHER;
+      else
+        value = (execution > forward || number >= 15) ? 1 : (number <= 9) ? 0 : LINK_EITHER;
+      merged = (merged == LINK_UNSEEN || merged == value) ? value : LINK_EITHER;
+      execution += core_period;
+    end
+    return merged;
+  endfunction
+
+  // A STATUS read once it is on ring_in, with the first core_clk edge at
+  // which it can execute
+  task automatic start_status_read(output int frame, output realtime first_edge);
+    frame = ring_order(1'b0, ADDR_STATUS, 16'd0, 1, chip_id, 1'b0);
+    wait_frame_bit(frame, 0);
+    first_edge = core_edge_after(ring_request_at[frame] + RING_EXECUTE_MIN);
+  endtask
+
+  // Link up of a finished STATUS read against the class planned for it
+  task automatic finish_status_read(input int frame, input int planned, input int side,
+                                    output logic [15:0] value, input string name);
+    int seen;
+
+    wait_frame(frame);
+    value = ring_frames[frame].read_seen;
+    if (ring_frames[frame].status_seen !== 1'b1)
+      fail($sformatf("%s: STATUS read not executed", name));
+    seen = status_link.exists(frame) ? status_link[frame] : LINK_UNSEEN;
+    if (seen != planned)
+      fail($sformatf("%s: link up checked as %0d, the pin times give %0d", name, seen, planned));
+    if (seen == 0 || seen == 1) begin
+      if (value[9] !== seen[0])
+        fail($sformatf("%s: link up reads %b, %0d expected", name, value[9], seen));
+    end
+    if (side >= 0)
+      link_reads[side][seen == LINK_EITHER ? 2 : seen]++;
+    if (seen == LINK_EITHER)
+      note($sformatf("%s: link up reads %b, either value accepted", name, value[9]));
+    else
+      note($sformatf("%s: link up reads %b", name, value[9]));
+  endtask
+
+  // Stretches link_clk so that a rising edge falls at the given time, and
+  // returns the time at which link_rst_n must rise for the first fwd_clk
+  // edge to come from that edge.
+  function automatic realtime plan_link_release(input realtime forward);
+    realtime falling;
+    realtime stretch;
+
+    falling = link_rise_time + LINK_PERIOD / 2.0;
+    while (falling <= $realtime + 0.01)
+      falling += LINK_PERIOD;
+    stretch      = forward - falling - LINK_PERIOD / 2.0;
+    link_stretch = stretch - LINK_PERIOD * $floor(stretch / LINK_PERIOD);
+    return forward - (LINK_FIRST_FORWARD - 1) * LINK_PERIOD - LINK_PERIOD / 3.0;
+  endfunction
+
+  task automatic test_link_up();
+    int           errors_before;
+    logic [15:0]  value;
+    logic [6:0]   tags[$];
+    logic [255:0] patterns[$];
+    int           fall_edges[$];
+    int           rise_offsets[$];
+    int           frame;
+    int           planned;
+    realtime      first_edge;
+    realtime      fall_at;
+    realtime      release_at;
+    realtime      forward_at;
+    bit           traffic;
+    int           next_tag;
+    string        name;
+
+    hit_mode    = 1;
+    hit_density = 6;
+    foreach (link_reads[side, kind])
+      link_reads[side][kind] = 0;
+    wait_core_ready();
+
+    // Fill done settles first, so that only link up can move in STATUS
+    while (model.crossing_index <= model.fill_done_index() + 1)
+      core_step();
+
+    // Steady link
+    errors_before = errors;
+    repeat (2) begin
+      start_status_read(frame, first_edge);
+      finish_status_read(frame, 1, -1, value, "steady link");
+    end
+    case_done("link up reads 1 with the link running", errors_before);
+
+    // Regional reads and skipped triggers keep the link busy while the free
+    // slots stay put, so that STATUS moves in link up alone. Each packet is
+    // longer than link_fifo and follows one of another tag, so that a packet
+    // lost in a link reset is always the first one waiting.
+    tags = '{7'd100, 7'd101, 7'd102, 7'd103};
+    foreach (tags[index]) begin
+      if (!tag_free(tags[index]))
+        fail($sformatf("tag %0d is not free for the link traffic", tags[index]));
+      patterns.push_back(random_clusters(40));
+    end
+    store_events(tags, patterns);
+
+    // Each link reset places one read against the fall of link_rst_n, by the
+    // first edge at which it can execute, and one against the first fwd_clk
+    // edge after the rise, by the offset of that edge from the first core_clk
+    // edge after it. Offset 0 is the first cycle that must read 1.
+    fall_edges   = '{1, 2, 3, 4, 5, 6};
+    rise_offsets = '{0, -1, -2, -3, -4, 1};
+    traffic      = 1'b1;
+    next_tag     = 0;
+    fork
+      while (traffic) begin
+        if (read_requests.size() < 2) begin
+          read_event(1'b1, tags[next_tag], 4'hf, "regional read around a link reset");
+          next_tag = (next_tag + 1) % tags.size();
+        end
+        if (trigger_requests.size() == 0)
+          trigger_at(tags[$urandom_range(0, 3)]);
+        wait_core(4);
+      end
+
+      begin
+        foreach (fall_edges[pulse]) begin
+          errors_before = errors;
+
+          // Fall
+          start_status_read(frame, first_edge);
+          fall_at = first_edge - (fall_edges[pulse] - 0.5) * core_period;
+          planned = planned_link_up(frame, fall_at, 1'b1);
+          #(fall_at - $realtime);
+          link_rst_n = 1'b0;
+          name = $sformatf("read from edge %0d after link_rst_n falls", fall_edges[pulse]);
+          finish_status_read(frame, planned, 1, value, name);
+
+          if (pulse == 0) begin
+            start_status_read(frame, first_edge);
+            finish_status_read(frame, 0, -1, value, "link held in reset");
+          end
+
+          // Rise
+          start_status_read(frame, first_edge);
+          forward_at = first_edge - (rise_offsets[pulse] + 0.5) * core_period;
+          release_at = plan_link_release(forward_at);
+          planned    = planned_link_up(frame, release_at, 1'b0, forward_at);
+          #(release_at - $realtime);
+          if (link_stretch != 0.0)
+            fail("link_clk stretch not applied before the release");
+          link_rst_n = 1'b1;
+          name = $sformatf("read from offset %0d to the first forwarded edge", rise_offsets[pulse]);
+          finish_status_read(frame, planned, 0, value, name);
+          if (fwd_first_time < 0.0 || fwd_first_time - forward_at > 1.0 ||
+              forward_at - fwd_first_time > 1.0)
+            fail($sformatf("first fwd_clk edge at %0.2f ns, %0.2f ns expected from link edge %0d",
+                           fwd_first_time, forward_at, LINK_FIRST_FORWARD));
+          if (rise_offsets[pulse] == 0 && status_link[frame] != 1)
+            fail("the first access after link up rises is not checked as 1");
+          case_done($sformatf("link up from edge %0d after the fall and offset %0d to the %s",
+                              fall_edges[pulse], rise_offsets[pulse], "first forwarded edge"),
+                    errors_before);
+        end
+        traffic = 1'b0;
+      end
+    join
+
+    // Every class met on both edges of link_rst_n
+    errors_before = errors;
+    for (int side = 0; side < 2; side++)
+      for (int kind = 0; kind < 3; kind++)
+        if (link_reads[side][kind] == 0) begin
+          name = (kind == 2) ? "either value" : $sformatf("exactly %0d", kind);
+          fail($sformatf("no read that takes %s after link_rst_n %s", name,
+                         side ? "falls" : "rises"));
+        end
+    case_done("reads in the free windows accept either value, reads outside are exact",
+              errors_before);
+
+    errors_before = errors;
+    wait_triggers();
+    wait_reads();
+    foreach (tags[index])
+      read_event(1'b0, tags[index], 4'hf, "after the link resets");
+    wait_reads();
+    case_done("link traffic answered after the link resets", errors_before);
+
+    // Core reset alone, then a read in the first ring cycle after it
+    errors_before = errors;
+    core_rst_n = 1'b0;
+    #(40.0 * core_period);
+    release_core_reset();
+    release_at = $realtime;
+    frame = ring_order(1'b0, ADDR_STATUS, 16'd0, 1, chip_id, 1'b0);
+    wait_frame_bit(frame, 0);
+    if (ring_request_at[frame] - (RING_REQUEST_BIT + 1) * RING_PERIOD - release_at > RING_PERIOD)
+      fail("STATUS read not started in the first ring cycle after the core reset");
+    finish_status_read(frame, 1, -1, value, "first access after a core reset");
+    if (value !== 16'h0280)
+      fail($sformatf("STATUS reads %h after a core reset, 0280 expected", value));
+    case_done("link up reads 1 at the first access after a core reset", errors_before);
+
+    check_counters("link up slot count");
+  endtask
+
+  // ==========================================================================
   // Run: ring reset alone
   // ==========================================================================
 
@@ -3539,18 +3865,20 @@
   // ==========================================================================
 
   // Each run has a process of its own, which keeps the compiled bench small.
-  localparam string TESTS[12] = '{"workload", "latency", "edges", "triggers", "bcr", "core_reset",
+  localparam string TESTS[13] = '{"workload", "latency", "edges", "triggers", "bcr", "core_reset",
                                   "link_reset", "ring_reset", "config", "dense", "priority",
-                                  "random"};
+                                  "random", "link_up"};
 
-  event start_test;
-  bit   test_done = 1'b0;
-  bit   known_test;
+  event  start_test;
+  bit    test_done = 1'b0;
+  bit    known_test;
+  string test_names[$];
+  string current_test;
 
   `define RUN(NAME)                                                         \
-    initial begin                                                           \
+    initial forever begin                                                   \
       @(start_test);                                                        \
-      if (test_name == `"NAME`") begin                                      \
+      if (current_test == `"NAME`") begin                                   \
         test_``NAME();                                                      \
         test_done = 1'b1;                                                   \
       end                                                                   \
@@ -3568,6 +3896,7 @@
   `RUN(dense)
   `RUN(priority)
   `RUN(random)
+  `RUN(link_up)
 
   `undef RUN
 
@@ -3575,6 +3904,18 @@
   // Main
   // ==========================================================================
 
+  // One run can chain tests, as in +test=link_reset,link_up
+  function automatic void split_tests(input string list);
+    int first;
+
+    first = 0;
+    for (int index = 0; index <= list.len(); index++)
+      if (index == list.len() || list[index] == ",") begin
+        test_names.push_back(list.substr(first, index - 1));
+        first = index + 1;
+      end
+  endfunction
+
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -3643,6 +3984,11 @@
     ring_done_count   = 0;
     ring_last_order   = 0;
     ring_order_count  = 0;
+    link_check_frame  = -1;
+    link_check_value  = LINK_UNSEEN;
+    core_rise_time    = 0.0;
+    link_rise_time    = 0.0;
+    fwd_first_time    = -1.0;
     ring_resync       = 1'b1;
     ring_current      = -1;
     ring_current_index = 0;
@@ -3693,14 +4039,22 @@
     #50;
     release_core_reset();
 
-    known_test = 0;
-    foreach (TESTS[index])
-      if (test_name == TESTS[index])
-        known_test = 1;
-    if (!known_test)
-      fail({"no run named ", test_name});
-    -> start_test;
-    wait (test_done || !known_test);
+    split_tests(test_name);
+    foreach (test_names[run]) begin
+      known_test = 0;
+      foreach (TESTS[index])
+        if (test_names[run] == TESTS[index])
+          known_test = 1;
+      if (!known_test) begin
+        fail({"no run named ", test_names[run]});
+        break;
+      end
+      current_test = test_names[run];
+      test_done    = 1'b0;
+      -> start_test;
+      wait (test_done);
+      core_step();
+    end
 
     final_checks();
     finish_run();
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -7,7 +7,7 @@
 
 BENCH_DIR    := build/bench
 BENCH_TESTS  := workload latency edges triggers bcr core_reset link_reset ring_reset config \
-                dense priority random
+                dense priority random link_up
 BENCH_SEED   := 1
 BENCH_PERIOD := 8.333
 UPSET_SEED   := 3
