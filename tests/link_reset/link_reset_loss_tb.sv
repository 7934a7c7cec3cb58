// ----------------------------------------------------------------------------
// link_reset_loss_tb.sv   Packet losses of the link path at link resets
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module link_reset_loss_tb;

  import line_code_pkg::*;

  // ==========================================================================
  // Bounds
  // ==========================================================================

  // Interface, section 9, in edges after the pin changes, where the first
  // rising edge after the change is edge 1. Link edge 56 of section 5 is
  // edge 58 here, behind the two stages of the reset synchronizer.
  localparam int  LAST_MOVE_EDGE  = 4;
  localparam int  FIRST_MOVE_EDGE = 11;
  localparam int  FIRST_WORD_EDGE = 58;
  localparam int  MOST_LOST       = 5;
  localparam int  RESTART_IDLES   = 4;

  localparam int  QUEUE_DEPTH     = 34;
  localparam int  LARGEST_PACKET  = 34;
  localparam int  MAX_PACKETS     = 20000;
  localparam int  MAX_RESETS      = 5000;

  localparam real CORE_HIGH       = 4.166;
  localparam real CORE_LOW        = 4.167;
  localparam real CORE_PERIOD     = CORE_HIGH + CORE_LOW;
  localparam real LINK_HALF       = 6.25;

  // Pin changes are kept this far from every clock edge, so that no edge
  // races them in the simulator.
  localparam real EDGE_GUARD      = 0.05;

  // ==========================================================================
  // Link path as rdo_core wires it
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic        link_clk   = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        link_rst_n = 1'b1;

  logic        hi_wr_en   = 1'b0;
  logic [33:0] hi_wr_word = '0;
  logic        lo_wr_en   = 1'b0;
  logic [33:0] lo_wr_word = '0;

  wire         core_reset_n;
  wire         link_reset_n;
  wire         core_ready;
  wire         link_ready;
  wire         link_up;
  wire         core_up;

  wire         hi_room;
  wire         lo_room;
  wire         high_rd_valid;
  wire [33:0]  high_rd_word;
  wire         high_rd_pop;
  wire         low_rd_valid;
  wire [33:0]  low_rd_word;
  wire         low_rd_pop;

  wire         fifo_wr_en;
  wire [33:0]  fifo_wr_word;
  wire         fifo_wr_full;
  wire         fifo_rd_en;
  wire [33:0]  fifo_rd_word;
  wire         fifo_rd_empty;

  wire [3:0]   lane_out;
  wire         fwd_clk;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_link_reset (
    .clk       (link_clk),
    .rst_n_pin (link_rst_n),
    .test_mode (1'b0),
    .rst_n_out (link_reset_n)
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

  // The clock gates of the queues and of link_fifo take scan_en where the
  // RTL has the port. The build defines the macros from the port lists.
  packet_queue #(.DEPTH(QUEUE_DEPTH)) u_high_queue (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .wr_en    (hi_wr_en),
    .wr_word  (hi_wr_word),
    .rd_valid (high_rd_valid),
    .rd_word  (high_rd_word),
    .rd_pop   (high_rd_pop),
    .room     (hi_room)
`ifdef PACKET_QUEUE_SCAN_EN
   ,.scan_en  (1'b0)
`endif
  );

  packet_queue #(.DEPTH(QUEUE_DEPTH)) u_low_queue (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .wr_en    (lo_wr_en),
    .wr_word  (lo_wr_word),
    .rd_valid (low_rd_valid),
    .rd_word  (low_rd_word),
    .rd_pop   (low_rd_pop),
    .room     (lo_room)
`ifdef PACKET_QUEUE_SCAN_EN
   ,.scan_en  (1'b0)
`endif
  );

  // In rdo_core the arbiter also waits for the scheduler's regional reads.
  // This bench has no scheduler, so only the high-queue writes hold it.
  link_arbiter u_link_arbiter (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .link_up          (link_up),
    .regional_pending (hi_wr_en),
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
    .core_up    (core_up)
`ifdef LINK_FIFO_SCAN_EN
   ,.scan_en    (1'b0)
`endif
  );

  link_tx u_link_tx (
    .link_clk   (link_clk),
    .link_rst_n (link_reset_n),
    .test_mode  (1'b0),
    .link_ready (link_ready),
    .core_up    (core_up),
    .rd_en      (fifo_rd_en),
    .rd_word    (fifo_rd_word),
    .rd_empty   (fifo_rd_empty),
    .lane_out   (lane_out),
    .fwd_clk    (fwd_clk)
  );

  // ==========================================================================
  // Run state and log
  // ==========================================================================

  int        seed;
  int        reset_total;
  int        errors;
  bit        traffic_on;
  bit        stop_writing;
  int        writers_running;
  code_table codes;

  // Hub receiver
  bit        receiver_on;
  bit        restarting;
  int        restart_idles;
  int        receiving = -1;
  int        receive_index;

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endfunction

  // ==========================================================================
  // Packets
  // ==========================================================================

  int          packets_written;
  logic [33:0] packet_words[MAX_PACKETS][LARGEST_PACKET];
  int          packet_length[MAX_PACKETS];
  bit          packet_high[MAX_PACKETS];
  int          words_written[MAX_PACKETS];
  int          words_moved[MAX_PACKETS];
  int          words_discarded[MAX_PACKETS];
  bit          end_moved[MAX_PACKETS];
  bit          start_taken[MAX_PACKETS];
  bit          end_taken[MAX_PACKETS];
  bit          delivered[MAX_PACKETS];
  bit          exposed[MAX_PACKETS];
  int          exposed_by[MAX_PACKETS];

  // Words in each queue, and packets moved but neither sent nor cut, in order
  logic [33:0] queue_words[2][$];
  int          queue_ids[2][$];
  int          queue_index[2][$];
  int          in_flight[$];
  int          waiting_starts;
  int          writing_id[2] = '{-1, -1};
  int          arbiter_packet = -1;

  // Words that link_tx may still take from link_fifo
  logic [33:0] fifo_words[$];
  int          fifo_ids[$];
  int          fifo_index[$];

  function automatic logic [33:0] packet_word(input int id, input int index, input int length);
    logic [33:0] word;

    if (index == 0)
      word = {2'b01, id[15:0], 8'($urandom), 8'h00};
    else if (index == length - 1)
      word = {2'b10, 24'($urandom), 8'h00};
    else
      word = {2'b00, $urandom};
    return word;
  endfunction

  // Mostly header-only and short packets, so that link_fifo holds several
  function automatic int packet_size();
    int draw;
    int size;

    draw = $urandom_range(0, 99);
    if (draw < 35)
      size = 2;
    else if (draw < 65)
      size = $urandom_range(3, 8);
    else if (draw < 95)
      size = $urandom_range(9, LARGEST_PACKET - 1);
    else
      size = LARGEST_PACKET;
    return size;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  realtime core_rise_time;
  realtime link_rise_time;
  longint  core_edge;
  int      link_edges_since_rise;

  task automatic run_core_clock(input real offset);
    #(offset);
    forever begin
      core_clk = 1'b1;
      #(CORE_HIGH);
      core_clk = 1'b0;
      #(CORE_LOW);
    end
  endtask

  task automatic run_link_clock(input real offset);
    #(offset);
    forever begin
      link_clk = 1'b1;
      #(LINK_HALF);
      link_clk = 1'b0;
      #(LINK_HALF);
    end
  endtask

  function automatic bit near(input real phase, input real edge_at);
    return phase > edge_at - EDGE_GUARD && phase < edge_at + EDGE_GUARD;
  endfunction

  function automatic bit near_edge();
    real core_phase;
    real link_phase;

    core_phase = $realtime - core_rise_time;
    link_phase = $realtime - link_rise_time;
    return near(core_phase, 0.0) || near(core_phase, CORE_HIGH) ||
           near(core_phase, CORE_PERIOD) || near(link_phase, 0.0) ||
           near(link_phase, LINK_HALF) || near(link_phase, 2.0 * LINK_HALF);
  endfunction

  task automatic step_off_edges();
    while (near_edge())
      #0.1;
  endtask

  // ==========================================================================
  // Queue writers
  // ==========================================================================

  // A packet is started only when its queue reports room, as the packet
  // builder does. Gaps after the start word stand for the scan of the event.
  task automatic write_packets(input int queue);
    int          length;
    int          id;
    logic [33:0] word;

    forever begin
      @(negedge core_clk);
      if (stop_writing)
        break;
      if (!(queue == 0 ? hi_room : lo_room))
        continue;

      if ($urandom_range(0, 99) < 10)
        repeat ($urandom_range(100, 800)) @(negedge core_clk);
      else
        repeat ($urandom_range(0, 8)) @(negedge core_clk);
      if (stop_writing)
        break;

      if (packets_written == MAX_PACKETS) begin
        fail("packet table full");
        break;
      end
      id     = packets_written++;
      length = packet_size();
      packet_length[id] = length;
      packet_high[id]   = queue == 0;
      writing_id[queue] = id;

      for (int index = 0; index < length; index++) begin
        word = packet_word(id, index, length);
        packet_words[id][index] = word;
        queue_words[queue].push_back(word);
        queue_ids[queue].push_back(id);
        queue_index[queue].push_back(index);
        words_written[id]++;
        if (index == 0)
          waiting_starts++;
        if (queue == 0) begin
          hi_wr_en   = 1'b1;
          hi_wr_word = word;
        end else begin
          lo_wr_en   = 1'b1;
          lo_wr_word = word;
        end
        @(negedge core_clk);
        if (queue == 0)
          hi_wr_en = 1'b0;
        else
          lo_wr_en = 1'b0;

        if (index == 0 && $urandom_range(0, 99) < 15)
          repeat ($urandom_range(1, 24)) @(negedge core_clk);
        else if ($urandom_range(0, 99) < 30)
          repeat ($urandom_range(1, 3)) @(negedge core_clk);
      end
      writing_id[queue] = -1;
    end
    writers_running--;
  endtask

  // ==========================================================================
  // Link resets
  // ==========================================================================

  int      fall_count;
  longint  fall_edge[MAX_RESETS];
  bit      risen[MAX_RESETS];
  longint  rise_edge[MAX_RESETS];
  bit      exact_start[MAX_RESETS];
  bit      waiting_due[MAX_RESETS];
  bit      first_word_due[MAX_RESETS];
  bit      first_move_due[MAX_RESETS];
  int      lost_in_reset[MAX_RESETS];
  int      partly_lost_in_reset[MAX_RESETS];
  bit      discard_pending[MAX_RESETS];

  // Steps of a packet's move that a reset can be placed after
  longint  start_pops;
  longint  end_pops;
  longint  start_takes;
  longint  end_takes;

  typedef enum int {
    BIN_IDLE, BIN_WAITING, BIN_ON_LANES, BIN_END_ON_LANES, BIN_WHOLE_IN_FIFO,
    BIN_SEVERAL_IN_FIFO, BIN_PARTLY_MOVED, BIN_TAIL_UNWRITTEN, BIN_START_IN_WINDOW,
    BIN_END_IN_WINDOW, BIN_IN_RESTART, BIN_SHORT_PULSE, BIN_COUNT
  } bin_t;

  int bin_hits[BIN_COUNT];

  function automatic string bin_name(input int bin);
    string name;

    case (bin)
      BIN_IDLE:            name = "link idle, queues empty";
      BIN_WAITING:         name = "whole packet waiting in a queue";
      BIN_ON_LANES:        name = "packet open on the lanes";
      BIN_END_ON_LANES:    name = "end word taken by link_tx, not yet sent";
      BIN_WHOLE_IN_FIFO:   name = "whole packet in link_fifo";
      BIN_SEVERAL_IN_FIFO: name = "two or more whole packets in link_fifo";
      BIN_PARTLY_MOVED:    name = "packet partly moved";
      BIN_TAIL_UNWRITTEN:  name = "partly moved, tail not yet written";
      BIN_START_IN_WINDOW: name = "start word moved after the pin fell";
      BIN_END_IN_WINDOW:   name = "end word moved after the pin fell";
      BIN_IN_RESTART:      name = "reset during the restart";
      BIN_SHORT_PULSE:     name = "pulse shorter than four core_clk cycles";
      default:             name = "?";
    endcase
    return name;
  endfunction

  typedef enum int {START_POPPED, START_TAKEN, END_TAKEN, END_POPPED} step_t;

  function automatic longint step_count(input step_t step);
    longint count;

    case (step)
      START_POPPED: count = start_pops;
      START_TAKEN:  count = start_takes;
      END_TAKEN:    count = end_takes;
      default:      count = end_pops;
    endcase
    return count;
  endfunction

  task automatic wait_for_step(input step_t step, input int limit);
    longint count_before;

    count_before = step_count(step);
    repeat (limit) begin
      @(posedge core_clk);
      if (step_count(step) != count_before)
        break;
    end
  endtask

  // About half of the resets fall at a random time, and the others at a
  // random delay after one step of a packet's move.
  task automatic drive_link_resets();
    int  draw;
    real width;

    for (int index = 0; index < reset_total; index++) begin
      draw = $urandom_range(0, 99);
      if (draw < 45) begin
        if ($urandom_range(0, 99) < 20)
          #($urandom_range(40000, 700000) / 1000.0);
        else
          #($urandom_range(800000, 6000000) / 1000.0);
      end else begin
        #($urandom_range(0, 4000000) / 1000.0);
        if (draw < 65) begin
          wait_for_step(START_POPPED, 1000);
          #($urandom_range(0, 25000) / 1000.0);
        end else if (draw < 80) begin
          wait_for_step(START_TAKEN, 1000);
          #($urandom_range(0, 130000) / 1000.0);
        end else if (draw < 90) begin
          wait_for_step(END_TAKEN, 1000);
          #($urandom_range(0, 130000) / 1000.0);
        end else begin
          wait_for_step(END_POPPED, 1000);
          #($urandom_range(0, 60000) / 1000.0);
        end
      end

      draw = $urandom_range(0, 99);
      if (draw < 10)
        width = $urandom_range(2000, 32000) / 1000.0;
      else if (draw < 65)
        width = $urandom_range(35000, 400000) / 1000.0;
      else
        width = $urandom_range(400000, 2500000) / 1000.0;
      if (width < 4.0 * CORE_PERIOD)
        bin_hits[BIN_SHORT_PULSE]++;

      step_off_edges();
      link_rst_n = 1'b0;
      #(width);
      step_off_edges();
      link_rst_n = 1'b1;
    end
  endtask

  // Every packet moved and not yet sent whole is lost, and the hub receiver
  // starts again with the restart words.
  always @(negedge link_rst_n)
    if (traffic_on) begin
      fall_count++;
      fall_edge[fall_count] = core_edge;
      note_bins_at_fall();
      foreach (in_flight[index])
        expose(in_flight[index], fall_count);
      in_flight.delete();
      fifo_words.delete();
      fifo_ids.delete();
      fifo_index.delete();
      receiver_restart();
    end

  always @(posedge link_rst_n)
    if (traffic_on) begin
      risen[fall_count]          = 1'b1;
      rise_edge[fall_count]      = core_edge;
      link_edges_since_rise      = 0;
      first_word_due[fall_count] = 1'b1;
      first_move_due[fall_count] = 1'b1;
      waiting_due[fall_count]    = 1'b1;
    end

  // A packet that waits in a queue once the core side has stopped moving
  // words starts at the first packet slot, unless the arbiter still waits
  // for the end word of the cut packet. A short pulse can rise before the
  // core side stops, so the packets are counted at its last edge.
  function automatic void note_waiting();
    if (fall_count > 0 && risen[fall_count] && waiting_due[fall_count] &&
        core_edge > fall_edge[fall_count] + LAST_MOVE_EDGE + 1) begin
      waiting_due[fall_count]     = 1'b0;
      exact_start[fall_count]     = waiting_starts > 0 && !tail_unwritten();
      discard_pending[fall_count] = arbiter_packet >= 0 && exposed[arbiter_packet];
    end
  endfunction

  function automatic bit tail_unwritten();
    bit found;

    found = 1'b0;
    for (int queue = 0; queue < 2; queue++)
      if (writing_id[queue] >= 0 && exposed[writing_id[queue]])
        found = 1'b1;
    return found;
  endfunction

  function automatic void expose(input int id, input int reset_index);
    if (!exposed[id]) begin
      exposed[id]    = 1'b1;
      exposed_by[id] = reset_index;
      lost_in_reset[reset_index]++;
    end
  endfunction

  function automatic void note_bins_at_fall();
    int id;
    int whole_in_fifo;
    bit seen[BIN_COUNT];

    whole_in_fifo = 0;
    foreach (in_flight[index]) begin
      id = in_flight[index];
      if (start_taken[id] && !end_taken[id])
        seen[BIN_ON_LANES] = 1'b1;
      if (end_taken[id])
        seen[BIN_END_ON_LANES] = 1'b1;
      if (end_moved[id] && !start_taken[id])
        whole_in_fifo++;
      if (!end_moved[id]) begin
        seen[BIN_PARTLY_MOVED] = 1'b1;
        if (words_written[id] < packet_length[id])
          seen[BIN_TAIL_UNWRITTEN] = 1'b1;
      end
    end
    seen[BIN_WHOLE_IN_FIFO]   = whole_in_fifo >= 1;
    seen[BIN_SEVERAL_IN_FIFO] = whole_in_fifo >= 2;
    seen[BIN_WAITING]         = waiting_starts > 0;
    seen[BIN_IDLE]            = in_flight.size() == 0 && queue_words[0].size() == 0 &&
                                queue_words[1].size() == 0;
    seen[BIN_IN_RESTART]      = restarting;
    for (int bin = 0; bin < BIN_COUNT; bin++)
      if (seen[bin])
        bin_hits[bin]++;
  endfunction

  // ==========================================================================
  // Queue side
  // ==========================================================================

  bit          pop_due;
  int          pop_id;
  int          pop_index;
  longint      pop_edge;
  logic [33:0] pop_word;
  int          pop_falls;

  int          last_move_most;
  int          first_move_least = 1000;
  int          first_move_most;
  longint      words_moved_total;
  longint      words_discarded_total;

  // A pop is settled one edge later, when fifo_wr_en shows whether the
  // word was moved to link_fifo or discarded.
  always @(posedge core_clk) begin
    core_rise_time = $realtime;
    core_edge++;
    if (pop_due)
      settle_pop(fifo_wr_en, fifo_wr_word);
    pop_due = 1'b0;
    note_waiting();
    if (high_rd_pop && low_rd_pop)
      fail("both queues popped in one cycle");
    else if (high_rd_pop)
      take_pop(0, high_rd_word);
    else if (low_rd_pop)
      take_pop(1, low_rd_word);
  end

  function automatic void take_pop(input int queue, input logic [33:0] word);
    int          id;
    int          index;
    logic [33:0] expected;

    if (queue_words[queue].size() == 0) begin
      fail($sformatf("%s queue popped while empty", queue == 0 ? "high" : "low"));
    end else begin
      expected = queue_words[queue].pop_front();
      id       = queue_ids[queue].pop_front();
      index    = queue_index[queue].pop_front();
      if (word !== expected)
        fail($sformatf("word %0d of packet %0d leaves its queue as %h, written as %h", index, id,
                       word, expected));

      // Arbitration
      if (index == 0) begin
        if (arbiter_packet >= 0)
          fail($sformatf("start word of packet %0d taken inside packet %0d", id,
                         arbiter_packet));
        if (queue == 1 && high_rd_valid)
          fail($sformatf("packet %0d of the low queue taken ahead of the high queue", id));
        arbiter_packet = id;
        waiting_starts--;
        start_pops++;
      end else if (id != arbiter_packet) begin
        fail($sformatf("word %0d of packet %0d taken inside packet %0d", index, id,
                       arbiter_packet));
      end
      if (index == packet_length[id] - 1) begin
        arbiter_packet = -1;
        end_pops++;
      end

      pop_due   = 1'b1;
      pop_id    = id;
      pop_index = index;
      pop_edge  = core_edge;
      pop_word  = word;
      pop_falls = fall_count;
    end
  endfunction

  function automatic void settle_pop(input bit moved, input logic [33:0] fifo_word);
    if (moved)
      settle_move(fifo_word);
    else
      settle_discard();
  endfunction

  function automatic void settle_discard();
    words_discarded[pop_id]++;
    words_discarded_total++;
    if (!exposed[pop_id])
      fail($sformatf("word %0d of packet %0d discarded, but no link reset cut the packet",
                     pop_index, pop_id));
    else if (pop_index == 0)
      fail($sformatf("start word of packet %0d discarded", pop_id));
  endfunction

  function automatic void settle_move(input logic [33:0] fifo_word);
    int     id;
    int     index;
    bit     last;
    longint after_fall;
    longint after_rise;

    id         = pop_id;
    index      = pop_index;
    last       = index == packet_length[id] - 1;
    after_fall = pop_edge - fall_edge[fall_count];
    after_rise = pop_edge - rise_edge[fall_count];

    words_moved[id]++;
    words_moved_total++;
    end_moved[id]   = end_moved[id] | last;
    if (fifo_word !== pop_word)
      fail($sformatf("word %0d of packet %0d enters link_fifo as %h, left its queue as %h",
                     index, id, fifo_word, pop_word));

    if (pop_falls != fall_count) begin
      // Moved just before the pin fell, so dropped with link_fifo
      if (index == 0)
        expose(id, fall_count);

    end else if (fall_count > 0 && after_fall > 0 && after_fall <= LAST_MOVE_EDGE) begin
      // Moved after the pin fell, before the core side saw it
      if (after_fall > last_move_most)
        last_move_most = int'(after_fall);
      if (index == 0) begin
        expose(id, fall_count);
        bin_hits[BIN_START_IN_WINDOW]++;
      end
      if (last)
        bin_hits[BIN_END_IN_WINDOW]++;

    end else if (fall_count > 0 && after_fall > 0 &&
                 (!risen[fall_count] || after_rise < FIRST_MOVE_EDGE)) begin
      fail($sformatf("word %0d of packet %0d moved at core_clk edge %0d after link_rst_n %s",
                     index, id, risen[fall_count] ? after_rise : after_fall,
                     risen[fall_count] ? "rose" : "fell"));

    end else begin
      if (exposed[id])
        fail($sformatf("word %0d of packet %0d moved to link_fifo after the link reset that cut it",
                       index, id));
      else if (index == 0)
        in_flight.push_back(id);
      fifo_words.push_back(pop_word);
      fifo_ids.push_back(id);
      fifo_index.push_back(index);

      if (fall_count > 0 && first_move_due[fall_count]) begin
        first_move_due[fall_count] = 1'b0;
        if (after_rise < first_move_least)
          first_move_least = int'(after_rise);
        if (exact_start[fall_count] && !discard_pending[fall_count] &&
            after_rise > first_move_most)
          first_move_most = int'(after_rise);
      end
    end
  endfunction

  // ==========================================================================
  // Link side
  // ==========================================================================

  always @(posedge link_clk) begin
    link_rise_time = $realtime;
    link_edges_since_rise++;
    if (fifo_rd_en)
      take_link_word(fifo_rd_word);
  end

  function automatic void take_link_word(input logic [33:0] word);
    int          id;
    int          index;
    logic [33:0] expected;

    if (fifo_words.size() == 0) begin
      fail($sformatf("link_tx takes %h from link_fifo, which holds no word", word));
    end else begin
      expected = fifo_words.pop_front();
      id       = fifo_ids.pop_front();
      index    = fifo_index.pop_front();
      if (word !== expected)
        fail($sformatf("link_tx takes word %0d of packet %0d as %h, moved as %h", index, id,
                       word, expected));
      if (index == 0) begin
        start_taken[id] = 1'b1;
        start_takes++;
      end
      if (index == packet_length[id] - 1) begin
        end_taken[id] = 1'b1;
        end_takes++;
      end
    end
  endfunction

  // ==========================================================================
  // Hub receiver
  // ==========================================================================

  typedef enum {IDLE_WORD, ABORT_WORD, START_WORD, CLUSTER_WORD, END_WORD, BAD_WORD} word_kind_t;

  logic [15:0] lane_history[4];
  symbol_t     lane_symbol[4];
  bit          lane_aligned[4];
  int          lane_position[4];
  bit          lane_disparity[4];
  longint      words_received;
  int          first_word_least = 1000;
  int          first_word_most;
  int          exact_starts;

  function automatic void receiver_restart();
    for (int lane = 0; lane < 4; lane++) begin
      lane_history[lane]   = '0;
      lane_aligned[lane]   = 1'b0;
      lane_position[lane]  = 0;
      lane_disparity[lane] = 1'b0;
    end
    restarting    = 1'b1;
    restart_idles = 0;
    receiving     = -1;
  endfunction

  always @(negedge fwd_clk)
    if (receiver_on)
      receive_bits(lane_out);

  // Symbols are aligned on the first K28.5 comma of each lane. Lanes that
  // end a symbol are marked in a vector, because Verilator 5.046 dropped the
  // word branch below when they were counted in an int.
  function automatic void receive_bits(input logic [3:0] bits);
    bit [3:0] complete;

    complete = 4'b0000;
    for (int lane = 0; lane < 4; lane++) begin
      lane_history[lane] = {lane_history[lane][14:0], bits[lane]};
      if (lane_aligned[lane])
        lane_position[lane] = (lane_position[lane] + 1) % 10;
      if (is_comma(lane_history[lane][6:0])) begin
        if (!lane_aligned[lane]) begin
          lane_aligned[lane]  = 1'b1;
          lane_position[lane] = 6;
        end else if (lane_position[lane] != 6) begin
          fail($sformatf("comma off the symbol boundary on lane %0d", lane));
        end
      end
      if (lane_aligned[lane] && lane_position[lane] == 9) begin
        lane_symbol[lane] = codes.decode(lane_history[lane][9:0], lane_disparity[lane]);
        if (!lane_symbol[lane].valid)
          fail($sformatf("lane %0d symbol %b is no code at running disparity %s", lane,
                         lane_history[lane][9:0], lane_disparity[lane] ? "+" : "-"));
        else
          lane_disparity[lane] = lane_symbol[lane].disparity_out;
        complete[lane] = 1'b1;
      end
    end

    if (complete == 4'b1111)
      word_received();
    else if (complete != 4'b0000)
      fail("lanes out of step");
  endfunction

  function automatic word_kind_t classify(output logic [31:0] data);
    bit         all_valid;
    bit         upper_control;
    bit         upper_all_control;
    word_kind_t kind;

    data              = {lane_symbol[3].value, lane_symbol[2].value, lane_symbol[1].value,
                         lane_symbol[0].value};
    all_valid         = lane_symbol[0].valid && lane_symbol[1].valid && lane_symbol[2].valid &&
                        lane_symbol[3].valid;
    upper_control     = lane_symbol[1].control || lane_symbol[2].control || lane_symbol[3].control;
    upper_all_control = lane_symbol[1].control && lane_symbol[2].control && lane_symbol[3].control;
    if (!all_valid)
      kind = BAD_WORD;
    else if (lane_symbol[0].control && upper_all_control && data == {4{K28_5}})
      kind = IDLE_WORD;
    else if (lane_symbol[0].control && upper_all_control && data == {4{K30_7}})
      kind = ABORT_WORD;
    else if (upper_control)
      kind = BAD_WORD;
    else if (!lane_symbol[0].control)
      kind = CLUSTER_WORD;
    else if (lane_symbol[0].value == K27_7)
      kind = START_WORD;
    else if (lane_symbol[0].value == K29_7)
      kind = END_WORD;
    else
      kind = BAD_WORD;
    return kind;
  endfunction

  function automatic void check_received(input int id, input int index, input logic [33:0] word);
    if (index >= packet_length[id])
      fail($sformatf("packet %0d has more than its %0d words on the lanes", id,
                     packet_length[id]));
    else if (word !== packet_words[id][index])
      fail($sformatf("word %0d of packet %0d arrives as %h, written as %h", index, id, word,
                     packet_words[id][index]));
  endfunction

  function automatic void word_received();
    logic [31:0] data;
    word_kind_t  kind;

    words_received++;
    kind = classify(data);
    if (restarting)
      receive_restart_word(kind);
    else if (kind == START_WORD)
      receive_start(data);
    else if (kind == CLUSTER_WORD || kind == END_WORD)
      receive_packet_word(kind, data);
    else if (kind == ABORT_WORD)
      fail("abort word outside the restart");
    else if (kind != IDLE_WORD)
      fail($sformatf("word of unknown form %h", data));
  endfunction

  function automatic void receive_restart_word(input word_kind_t kind);
    if (kind == IDLE_WORD) begin
      restart_idles++;
      if (restart_idles > RESTART_IDLES) begin
        fail($sformatf("no abort word after the %0d idle words of the restart", RESTART_IDLES));
        restarting = 1'b0;
      end
    end else if (kind == ABORT_WORD) begin
      if (restart_idles != RESTART_IDLES)
        fail($sformatf("%0d idle words before the abort word of the restart, %0d expected",
                       restart_idles, RESTART_IDLES));
      restarting = 1'b0;
    end else begin
      fail("packet word before the abort word of the restart");
      restarting = 1'b0;
    end
  endfunction

  function automatic void receive_start(input logic [31:0] data);
    int start_edge;

    if (receiving >= 0)
      fail($sformatf("start word inside packet %0d", receiving));
    receiving = -1;

    if (in_flight.size() == 0) begin
      fail($sformatf("start word %h of no packet in flight", data));
    end else begin
      // First packet slot after the restart
      if (fall_count > 0 && first_word_due[fall_count]) begin
        first_word_due[fall_count] = 1'b0;
        start_edge = link_edges_since_rise - 9;
        if (exact_start[fall_count]) begin
          exact_starts++;
          if (start_edge < first_word_least)
            first_word_least = start_edge;
          if (start_edge > first_word_most)
            first_word_most = start_edge;
          if (start_edge != FIRST_WORD_EDGE)
            fail($sformatf("waiting packet %0d starts at link_clk edge %0d after the rise, not %0d",
                           in_flight[0], start_edge, FIRST_WORD_EDGE));
        end else if (start_edge < FIRST_WORD_EDGE) begin
          fail($sformatf("packet %0d starts at link_clk edge %0d after the rise, before edge %0d",
                         in_flight[0], start_edge, FIRST_WORD_EDGE));
        end
      end

      check_received(in_flight[0], 0, {2'b01, data[31:8], 8'h00});
      receiving     = in_flight[0];
      receive_index = 1;
    end
  endfunction

  function automatic void receive_packet_word(input word_kind_t kind, input logic [31:0] data);
    bit is_end;

    is_end = kind == END_WORD;
    if (receiving < 0) begin
      fail($sformatf("%s word %h outside a packet", is_end ? "end" : "cluster", data));
    end else begin
      if (is_end)
        check_received(receiving, receive_index, {2'b10, data[31:8], 8'h00});
      else
        check_received(receiving, receive_index, {2'b00, data});
      receive_index++;

      if (is_end) begin
        if (receive_index != packet_length[receiving])
          fail($sformatf("packet %0d ends after %0d of its %0d words", receiving,
                         receive_index, packet_length[receiving]));
        if (exposed[receiving])
          fail($sformatf("packet %0d arrives whole after a link reset cut it", receiving));
        delivered[receiving] = 1'b1;
        void'(in_flight.pop_front());
        receiving = -1;
      end
    end
  endfunction

  // ==========================================================================
  // Results
  // ==========================================================================

  function automatic void final_checks();
    int delivered_count;
    int lost_count;
    int lost_taken;
    int lost_in_fifo;
    int lost_partly;
    int high_count;
    int most_lost;
    int reset_index;

    delivered_count = 0;
    lost_count      = 0;
    lost_taken      = 0;
    lost_in_fifo    = 0;
    lost_partly     = 0;
    high_count      = 0;
    for (int id = 0; id < packets_written; id++) begin
      high_count += packet_high[id];
      if (delivered[id]) begin
        delivered_count++;
      end else if (!exposed[id]) begin
        fail($sformatf("packet %0d (%0d words, %s queue) lost with no link reset to account for it",
                       id, packet_length[id], packet_high[id] ? "high" : "low"));
      end else begin
        lost_count++;
        reset_index = exposed_by[id];
        if (start_taken[id]) begin
          lost_taken++;
        end else if (words_discarded[id] > 0) begin
          lost_partly++;
          partly_lost_in_reset[reset_index]++;
        end else begin
          lost_in_fifo++;
        end
        if (words_moved[id] + words_discarded[id] != packet_length[id])
          fail($sformatf("packet %0d: %0d of %0d words left its queue", id,
                         words_moved[id] + words_discarded[id], packet_length[id]));
      end
    end

    most_lost = 0;
    for (int index = 1; index <= fall_count; index++) begin
      if (lost_in_reset[index] > most_lost)
        most_lost = lost_in_reset[index];
      if (lost_in_reset[index] > MOST_LOST)
        fail($sformatf("link reset %0d loses %0d packets, at most %0d allowed", index,
                       lost_in_reset[index], MOST_LOST));
      if (partly_lost_in_reset[index] > 1)
        fail($sformatf("link reset %0d discards the rest of %0d packets", index,
                       partly_lost_in_reset[index]));
    end

    $display("seed %0d: %0d link resets, %0d of them shorter than four core_clk cycles",
             seed, fall_count, bin_hits[BIN_SHORT_PULSE]);
    $display("packets: %0d written (%0d high, %0d low), %0d delivered, %0d lost",
             packets_written, high_count, packets_written - high_count, delivered_count,
             lost_count);
    $display("lost: %0d taken by link_tx, %0d whole in link_fifo, %0d partly moved",
             lost_taken, lost_in_fifo, lost_partly);
    $display("most packets lost in one reset: %0d (at most %0d)", most_lost, MOST_LOST);
    $display("words: %0d moved, %0d discarded, %0d received on the lanes",
             words_moved_total, words_discarded_total, words_received);
    $display("last word moved at core_clk edge %0d after the fall (at most %0d)", last_move_most,
             LAST_MOVE_EDGE);
    $display("first word moved at core_clk edge %0d to %0d after the rise (at least %0d)",
             first_move_least, first_move_most, FIRST_MOVE_EDGE);
    $display("waiting packet starts at link_clk edge %0d to %0d after the rise, in %0d restarts",
             first_word_least, first_word_most, exact_starts);
    for (int bin = 0; bin < BIN_COUNT; bin++) begin
      $display("%8d  %s", bin_hits[bin], bin_name(bin));
      if (bin_hits[bin] == 0)
        fail($sformatf("case not reached: %s", bin_name(bin)));
    end
    if (exact_starts == 0)
      fail("no restart with a packet waiting");
    if (delivered_count == 0 || lost_count == 0)
      fail("no packet delivered or none lost");
  endfunction

  function automatic bit settled();
    return !pop_due && queue_words[0].size() == 0 && queue_words[1].size() == 0 &&
           in_flight.size() == 0 && receiving < 0 && !restarting;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("resets=%d", reset_total))
      reset_total = 2000;
    if (reset_total >= MAX_RESETS)
      reset_total = MAX_RESETS - 1;
    void'($urandom(seed));
    codes = new();

    fork
      run_core_clock($urandom_range(100, 8333) / 1000.0);
      run_link_clock($urandom_range(100, 12500) / 1000.0);
    join_none

    // Both domains from reset, the link first
    #1;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #200;
    receiver_restart();
    receiver_on = 1'b1;
    step_off_edges();
    link_rst_n = 1'b1;
    #50;
    step_off_edges();
    core_rst_n = 1'b1;
    wait (core_ready === 1'b1 && link_up === 1'b1 && !restarting);
    traffic_on = 1'b1;

    writers_running = 2;
    fork
      write_packets(0);
      write_packets(1);
    join_none
    drive_link_resets();

    stop_writing = 1'b1;
    wait (writers_running == 0);
    repeat (40000) begin
      if (settled())
        break;
      #100;
    end
    if (!settled())
      fail($sformatf("traffic did not drain: %0d and %0d words queued, %0d packets in flight",
                     queue_words[0].size(), queue_words[1].size(), in_flight.size()));
    final_checks();
    finish_run();
  end

  // Watchdog
  initial begin
    int resets;

    if (!$value$plusargs("resets=%d", resets))
      resets = 2000;
    #(resets * 20000.0 + 1000000.0);
    fail("watchdog: run did not finish in time");
    finish_run();
  end

endmodule
