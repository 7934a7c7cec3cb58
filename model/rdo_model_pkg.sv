// ----------------------------------------------------------------------------
// rdo_model_pkg.sv   Reference model of the readout core
// ----------------------------------------------------------------------------

package rdo_model_pkg;

  // ==========================================================================
  // Formats
  // ==========================================================================

  localparam int STRIPS = 256;
  localparam int TAGS   = 128;
  localparam int SLOTS  = 128;
  localparam int DEPTH  = 512;
  localparam int ORBIT  = 3564;

  localparam logic [1:0] TYPE_CLUSTER = 2'b00;
  localparam logic [1:0] TYPE_START   = 2'b01;
  localparam logic [1:0] TYPE_END     = 2'b10;

  // End word flags {unknown tag, unwritten crossing, skipped trigger}
  localparam logic [2:0] FLAG_SKIPPED   = 3'b001;
  localparam logic [2:0] FLAG_UNWRITTEN = 3'b010;
  localparam logic [2:0] FLAG_UNKNOWN   = 3'b100;

  localparam logic [7:0] ADDR_STRIP_MASK = 8'h00;
  localparam logic [7:0] ADDR_LATENCY    = 8'h10;
  localparam logic [7:0] ADDR_HIT_CTRL   = 8'h11;
  localparam logic [7:0] ADDR_SKIPPED    = 8'h12;
  localparam logic [7:0] ADDR_UNKNOWN    = 8'h13;
  localparam logic [7:0] ADDR_STATUS     = 8'h14;
  localparam logic [7:0] ADDR_CHIP       = 8'h15;

  localparam logic [8:0] LATENCY_RESET = 9'd100;

  // Link up in the cycles in which either value can be read
  localparam int LINK_EITHER = -1;

  typedef logic [33:0] link_word_t;
  typedef logic [10:0] cluster_t;

  // ==========================================================================
  // Clusters
  // ==========================================================================

  // A cluster's pattern is read from the event as stored, across quarter
  // edges too, while the search that removes strips stays inside the quarter.
  // At the three quarter edges a strip can therefore appear twice.
  function automatic void find_clusters(input  logic [STRIPS-1:0] hits,
                                        input  logic [3:0]        quarters,
                                        ref    cluster_t          clusters[$]);
    logic [63:0] search;
    logic [2:0]  pattern;
    int          strip;

    clusters.delete();
    /*verilator unroll_disable*/
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (!quarters[quarter])
        continue;
      search = hits[64*quarter +: 64];
      /*verilator unroll_disable*/
      for (int position = 0; position < 64; position++) begin
        if (!search[position])
          continue;
        strip = 64 * quarter + position;
        for (int next = 1; next <= 3; next++)
          pattern[next-1] = (strip + next < STRIPS) ? hits[strip+next] : 1'b0;
        clusters.push_back({strip[7:0], pattern});
        for (int covered = 0; covered < 4; covered++)
          if (position + covered < 64)
            search[position+covered] = 1'b0;
      end
    end
  endfunction

  // ==========================================================================
  // Packets
  // ==========================================================================

  function automatic link_word_t start_word(input bit          regional,
                                            input logic [6:0]  tag,
                                            input logic [3:0]  quarters,
                                            input logic [11:0] crossing);
    logic [31:0] data;

    data         = '0;
    data[8]      = regional;
    data[12:9]   = quarters;
    data[19:13]  = tag;
    data[31:20]  = crossing;
    return {TYPE_START, data};
  endfunction

  function automatic link_word_t end_word(input logic [2:0] flags,
                                          input int         count);
    logic [31:0] data;

    data         = '0;
    data[10:8]   = flags;
    data[22:16]  = count[6:0];
    return {TYPE_END, data};
  endfunction

  function automatic link_word_t cluster_word(input cluster_t first,
                                              input cluster_t second,
                                              input bit       has_second);
    logic [31:0] data;

    data         = '0;
    data[10:0]   = first;
    data[21:11]  = has_second ? second : 11'd0;
    data[22]     = has_second;
    return {TYPE_CLUSTER, data};
  endfunction

  // Clusters of all selected quarters are packed two to a word in strip
  // order, so a word can hold the last cluster of one quarter and the first
  // of the next.
  function automatic void build_packet(input bit               regional,
                                       input logic [6:0]       tag,
                                       input logic [3:0]       quarters,
                                       input logic [11:0]      crossing,
                                       input logic [2:0]       flags,
                                       input bit               has_event,
                                       input logic [STRIPS-1:0] hits,
                                       ref   link_word_t       words[$]);
    cluster_t clusters[$];

    words.delete();
    words.push_back(start_word(regional, tag, quarters, crossing));
    if (has_event)
      find_clusters(hits, quarters, clusters);
    /*verilator unroll_disable*/
    for (int index = 0; index < clusters.size(); index += 2) begin
      if (index + 1 < clusters.size())
        words.push_back(cluster_word(clusters[index], clusters[index+1], 1'b1));
      else
        words.push_back(cluster_word(clusters[index], 11'd0, 1'b0));
    end
    words.push_back(end_word(flags, clusters.size()));
  endfunction

  // ==========================================================================
  // Core state
  // ==========================================================================

  class rdo_model;

    // Configuration
    logic [15:0]       strip_mask[16];
    logic [8:0]        latency;
    logic [1:0]        sample_phase;
    logic              level_mode;
    logic [15:0]       skipped_count;
    logic [15:0]       unknown_count;
    logic [3:0]        chip_id;

    // Tag table
    bit                valid[TAGS];
    bit                skip_mark[TAGS];
    bit                skip_pending[TAGS];
    bit                unwritten[TAGS];
    logic [11:0]       crossing[TAGS];
    logic [STRIPS-1:0] stored[TAGS];
    longint            taken_cycle[TAGS];
    int                used_slots;

    // Pending copy and held slot
    logic [6:0]        copy_tag;
    longint            copy_decided;
    logic [6:0]        held_tag;
    longint            held_start;
    longint            release_cycle;

    // Crossings, indexed by a count that only grows
    logic [STRIPS-1:0] word_at[1024];
    logic [STRIPS-1:0] previous_sample;
    longint            crossing_index;
    longint            first_written;
    logic [11:0]       crossing_number;

    // Link up, by core_clk edges since link_rst_n last changed
    bit                link_held;
    int                link_edges;
    int                link_before;
    bit                link_forwarded;

    function new(input logic [3:0] chip);
      chip_id        = chip;
      crossing_index = 0;
      link_held      = 1'b1;
      link_edges     = 1000;
      link_before    = 0;
      link_forwarded = 1'b0;
      core_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void core_reset();
      foreach (strip_mask[register])
        strip_mask[register] = '0;
      latency         = LATENCY_RESET;
      sample_phase    = 2'd0;
      level_mode      = 1'b0;
      skipped_count   = '0;
      unknown_count   = '0;
      for (int tag = 0; tag < TAGS; tag++) begin
        valid[tag]        = 1'b0;
        skip_mark[tag]    = 1'b0;
        skip_pending[tag] = 1'b0;
        unwritten[tag]    = 1'b0;
        crossing[tag]     = '0;
        stored[tag]       = '0;
        taken_cycle[tag]  = -1;
      end
      used_slots      = 0;
      copy_tag        = '0;
      copy_decided    = -100;
      held_tag        = '0;
      held_start      = -1;
      release_cycle   = -1;
      foreach (word_at[index])
        word_at[index] = '0;
      previous_sample = '0;
      first_written   = 64'sh7fff_ffff_ffff_ffff;
      crossing_number = '0;
    endfunction

    // A link reset alone loses packets on their way out, which the hub sees,
    // and a ring reset alone only frames. Of the state here a link reset
    // changes link up alone, and a core reset leaves link up as it is.
    function void link_reset();
      link_before    = link_up();
      link_held      = 1'b1;
      link_edges     = 0;
      link_forwarded = 1'b0;
    endfunction

    function void link_release();
      link_before    = link_up();
      link_held      = 1'b0;
      link_edges     = 0;
      link_forwarded = 1'b0;
    endfunction

    function void ring_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Link up
    // ------------------------------------------------------------------------

    function void core_edge();
      if (link_edges < 1000)
        link_edges = link_edges + 1;
    endfunction

    // Called at each rising edge of fwd_clk. The link side's ready flag rose
    // two link_clk cycles before the first one, so link up is 1 from the
    // next core_clk edge on.
    function void link_forwarding();
      if (!link_held)
        link_forwarded = 1'b1;
    endfunction

    // Link up as read by an access that executes at the current core_clk
    // edge. A link reset too short for the core side to see leaves the
    // windows of both pin edges open.
    function int link_up();
      if (link_held) begin
        if (link_before == 0 || link_edges >= 5)
          return 0;
        if (link_before == 1 && link_edges <= 2)
          return 1;
        return LINK_EITHER;
      end
      if (link_forwarded || link_edges >= 15)
        return 1;
      if (link_before == 0 && link_edges <= 9)
        return 0;
      return LINK_EITHER;
    endfunction

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------

    // Called in the first ready crossing after a core reset. The earlier
    // crossings before it were written with empty words.
    function void first_crossing(input int earlier, input logic [11:0] number);
      crossing_index  = crossing_index + 1;
      first_written   = crossing_index - earlier;
      crossing_number = number;
    endfunction

    function void next_crossing();
      crossing_index  = crossing_index + 1;
      crossing_number = crossing_number + 12'd1;
    endfunction

    function void bunch_reset_now();
      crossing_number = 12'd0;
    endfunction

    function logic [STRIPS-1:0] mask_bits();
      logic [STRIPS-1:0] bits;

      /*verilator unroll_disable*/
      for (int register = 0; register < 16; register++)
        bits[16*register +: 16] = strip_mask[register];
      return bits;
    endfunction

    function void sample_at(input longint index, input logic [STRIPS-1:0] hits);
      logic [STRIPS-1:0] word;

      word = hits & ~mask_bits();
      if (!level_mode)
        word = word & ~previous_sample;
      previous_sample = hits;
      word_at[history_index(index)] = word;
    endfunction

    function void sample(input logic [STRIPS-1:0] hits);
      sample_at(crossing_index, hits);
    endfunction

    function int history_index(input longint index);
      return int'(((index % 1024) + 1024) % 1024);
    endfunction

    function int effective_latency();
      return (latency < 2) ? 2 : int'(latency);
    endfunction

    function bit is_written(input longint index);
      return index >= first_written;
    endfunction

    // STATUS shows fill done from this crossing on
    function longint fill_done_index();
      return first_written + DEPTH;
    endfunction

    // ------------------------------------------------------------------------
    // Triggers
    // ------------------------------------------------------------------------

    function void count_skip();
      if (skipped_count != 16'hffff)
        skipped_count = skipped_count + 16'd1;
    endfunction

    // A slot is held from the trigger that stores an event until the full
    // read of the event has read its words (release_slot), so used_slots can
    // reach SLOTS with a tag invalid. A trigger decided in the lookup cycle of
    // a full read that took a valid entry counts as the earlier of the two
    // and is skipped onto the mark. Returns 1 when the event is stored.
    function bit trigger(input logic [6:0] tag, input longint cycle = -1);
      longint source;

      source = crossing_index - effective_latency();
      if (valid[tag]) begin
        skip_pending[tag] = 1'b1;
        count_skip();
      end else if (cycle >= 0 && taken_cycle[tag] == cycle) begin
        skip_mark[tag]    = 1'b1;
        skip_pending[tag] = 1'b0;
        count_skip();
      end else if (used_slots == SLOTS) begin
        skip_mark[tag]    = 1'b1;
        skip_pending[tag] = 1'b0;
        count_skip();
      end else begin
        valid[tag]        = 1'b1;
        used_slots        = used_slots + 1;
        crossing[tag]     = crossing_number;
        unwritten[tag]    = !is_written(source);
        stored[tag]       = unwritten[tag] ? '0 : word_at[history_index(source)];
        skip_mark[tag]    = 1'b0;
        skip_pending[tag] = 1'b0;
        if (cycle >= 0)
          copy_started(tag, cycle);
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // Copy pending in a cycle
    function bit copy_pending(input logic [6:0] tag, input longint cycle);
      return tag == copy_tag && cycle > copy_decided && cycle <= copy_decided + 3;
    endfunction

    // A full read still waiting for the copy of its tag waits for a new copy
    // of the tag as well, so port B and the slot release move behind it.
    function void copy_started(input logic [6:0] tag, input longint cycle);
      copy_tag     = tag;
      copy_decided = cycle;
      if (release_cycle >= 0 && tag == held_tag && copy_pending(tag, held_start)) begin
        held_start    = cycle + 4;
        release_cycle = held_start + 3;
      end
    endfunction

    // A copy whose writes were held off in test mode leaves the strips given
    // as the slot held them before.
    function void copy_held(input logic [6:0]        tag,
                            input logic [STRIPS-1:0] slot_before,
                            input logic [STRIPS-1:0] strips);
      stored[tag] = (stored[tag] & ~strips) | (slot_before & strips);
    endfunction

    // ------------------------------------------------------------------------
    // Reads
    // ------------------------------------------------------------------------

    function link_word_t peek_start(input bit         regional,
                                    input logic [6:0] tag,
                                    input logic [3:0] quarter_mask);
      logic [3:0] quarters;

      quarters = regional ? quarter_mask : 4'hf;
      if (valid[tag])
        return start_word(regional, tag, quarters, crossing[tag]);
      return start_word(regional, tag, quarters, 12'd0);
    endfunction

    // Answer of a read from the entry as it stands at its lookup. A full
    // read of a stored event takes the entry out at once, and its slot stays
    // held until release_slot(). Returns 1 when a slot is to be released.
    function bit lookup(input bit         regional,
                        input logic [6:0] tag,
                        input logic [3:0] quarter_mask,
                        input longint     cycle,
                        ref   link_word_t words[$]);
      logic [3:0] quarters;

      quarters = regional ? quarter_mask : 4'hf;
      if (valid[tag]) begin
        build_packet(regional, tag, quarters, crossing[tag],
                     unwritten[tag] ? FLAG_UNWRITTEN : 3'b000, 1'b1, stored[tag], words);
        if (!regional) begin
          valid[tag]        = 1'b0;
          skip_mark[tag]    = skip_pending[tag];
          skip_pending[tag] = 1'b0;
          taken_cycle[tag]  = cycle;
          return 1'b1;
        end
      end else if (skip_mark[tag]) begin
        build_packet(regional, tag, quarters, 12'd0, FLAG_SKIPPED, 1'b0, '0, words);
        if (!regional)
          skip_mark[tag] = 1'b0;
      end else begin
        build_packet(regional, tag, quarters, 12'd0, FLAG_UNKNOWN, 1'b0, '0, words);
        if (unknown_count != 16'hffff)
          unknown_count = unknown_count + 16'd1;
      end
      return 1'b0;
    endfunction

    function void release_slot();
      used_slots = used_slots - 1;
    endfunction

    // The slot is freed at the end of held_start + 3, by the edge that loads
    // the high words into the pin registers.
    function void hold_slot(input logic [6:0] tag, input longint cycle);
      held_tag      = tag;
      held_start    = copy_pending(tag, cycle) ? copy_decided + 4 : cycle;
      release_cycle = held_start + 3;
    endfunction

    // Held slot release
    function void release_due(input longint cycle);
      if (release_cycle >= 0 && release_cycle <= cycle) begin
        release_slot();
        release_cycle = -1;
      end
    endfunction

    // Lookup and release at once, for a read whose lookup cycle is not known
    function void read(input bit         regional,
                       input logic [6:0] tag,
                       input logic [3:0] quarter_mask,
                       ref   link_word_t words[$]);
      if (lookup(regional, tag, quarter_mask, -1, words))
        release_slot();
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function logic [15:0] register_read(input logic [7:0] address);
      if (address < 8'h10)
        return strip_mask[address[3:0]];
      case (address)
        ADDR_LATENCY  : return {7'd0, latency};
        ADDR_HIT_CTRL : return {13'd0, level_mode, sample_phase};
        ADDR_SKIPPED  : return skipped_count;
        ADDR_UNKNOWN  : return unknown_count;
        ADDR_STATUS   : return {6'd0, link_up() == 1, crossing_index >= fill_done_index(),
                                8'(SLOTS - used_slots)};
        ADDR_CHIP     : return {12'd0, chip_id};
        default       : return 16'd0;
      endcase
    endfunction

    function void register_write(input logic [7:0] address, input logic [15:0] data);
      if (address < 8'h10)
        strip_mask[address[3:0]] = data;
      case (address)
        ADDR_LATENCY  : latency = data[8:0];
        ADDR_HIT_CTRL : begin
          sample_phase = data[1:0];
          level_mode   = data[2];
        end
        ADDR_SKIPPED  : skipped_count = '0;
        ADDR_UNKNOWN  : unknown_count = '0;
        default       : ;
      endcase
    endfunction

    function int free_slots();
      return SLOTS - used_slots;
    endfunction

  endclass

endpackage
