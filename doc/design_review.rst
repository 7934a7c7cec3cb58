.. ----------------------------------------------------------------------------
.. design_review.rst   Review findings on the rdo_core plan
.. ----------------------------------------------------------------------------

======================
rdo_core Design Review
======================

1 Findings
==========

The plan of rdo_core was reviewed twice against the requirements alone.
Concrete cases were worked through it step by step, its budgets were
recomputed, and only faults that could be shown with a failing case were kept.
Findings R1 to R16 come from the review before design work, S1 to S5 from
the second review, R17 to R19 from the review of the plan as amended at the
RTL freeze, R20 to R24 from the review of the clock gating of release
1.3, and R25 to R29 from the review of the signal integrity work of release
1.4. The plan was corrected for each of them, and the rdo_core
Specification states the corrected behaviour. Later work that changes the
architecture is reviewed in the same way.

The status below is that of run 06, the full sign-off of the layout with one
ready per read kind, for R20 to R24 that of run 12, the layout of release
1.3, and for R25 to R29 that of run 13, the layout of release 1.4: every test and run named in the table passed there, and a finding is
closed when all of its tests passed.

A finding is high when it loses or corrupts data or misses a target of the
specification, medium when it does so only under a rare case or costs a
margin, and low when it fails a check without harm to the data. A finding
stays open until the test or run named beside it passes. Tests named
test=NAME are runs of the top-level testbench, selected by that plusarg.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 7 38 33 13 5

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
     - Status
   * - R1
     - high
     - A plain buffer on fwd_clk leads the lanes by one flop clock-to-output.
       At the slow corner the offset is 0.54 x 1.05 - 0.17 x 0.95 = +0.40 ns,
       outside the +0.35 ns window.
     - fwd_clk passes through a clock gate cell and then a buffer of the
       lanes' output type, so both paths start with a clocked cell. The
       offset is derived at both corners in the rdo_core Specification,
       section 16.3.
     - make skew-table at slow and fast, sign-off timing in func at slow and
       fast
     - closed
   * - R2
     - high
     - When port B reads the low word and then the high word, the cluster at
       strip 62 needs strips 63 to 65 after the neighbouring slice already
       holds strips 96 to 127, or after those strips were removed from its
       search.
     - Both words of a quarter are loaded into a 64-bit slice register before
       the scan, and each slice keeps an unmasked copy of its first three
       strips for its west neighbour.
     - test=edges
     - closed
   * - R3
     - high
     - A trigger registered in phase 2 and the next one in phase 0 both need
       the single read of the next crossing, so the first is read outside its
       own crossing.
     - Triggers are taken only in phase 0, where trig_ready is high. The
       pipeline reads in phase 1 and writes in phase 2.
     - test=triggers
     - closed
   * - R4
     - high
     - With 129 outstanding triggers no slot is free. A held trigger would
       copy crossing t+d-L, and a reused valid tag would leak its slot until
       reset.
     - Triggers are not refused for space. A trigger without a free slot
       is skipped, counted and answered by a header-only packet with the
       skipped flag. A trigger on a valid tag follows S1. The slot count is
       conserved.
     - test=triggers, make model
     - closed
   * - R5
     - high
     - A ring reset alone turns the request toggle from 1 to 0, which looks
       like a new request and writes reset data. A core reset alone flips
       the acknowledge toggle, which looks like a completed access.
     - Both sides of the handshake have ready flags. Each side reloads its
       view of the other toggle from the synchronized value once the other
       side's ready flag rises.
     - test=ring_reset, test=core_reset
     - closed
   * - R6
     - high
     - Every flop is a scan flop, so the last flop of a reset synchronizer
       carries chain data in shift. The first 0 shifted through it resets the
       domain and clears its chains.
     - In test mode the reset synchronizer passes the reset pin straight
       through.
     - make scan-sim
     - closed
   * - R7
     - medium
     - A read registered one cycle after its trigger looks up the tag before
       the last write of the copy and finds it invalid.
     - The tag entry is written in the cycle after the trigger, and the copy
       is marked pending. The header is built at once and the port B reads
       wait until the copy has ended.
     - test=latency
     - closed
   * - R8
     - medium
     - trig_bcr every 3,564 crossings zeroes the shared write address, so
       the L crossings after it read the wrong word (2.8% of triggers at
       L = 100).
     - The write address runs free. A separate crossing number is zeroed by
       trig_bcr and stored with each event.
     - test=bcr
     - closed
   * - R9
     - medium
     - After a core reset the write address restarts, and a trigger within L
       crossings reads words that were never written (unknown in the
       four-state simulation, stale hits in silicon).
     - A triplicated fill counter marks such a trigger, which copies an
       empty event and sets the unwritten flag.
     - test=core_reset, make reset-sim
     - closed
   * - R10
     - medium
     - One upset in the latency register moves all later events, and one
       upset in a reset synchronizer resets the core.
     - The configuration registers, the free-running counters and the reset
       synchronizers are triplicated, and each copy reloads from the vote
       on each cycle.
     - make bench-upset, make tmr-count
     - closed
   * - R11
     - medium
     - A K28.7 start code followed by K28.5, or by bytes such as D20, forms a
       comma five bits off the symbol boundary, and a hub that realigns on it
       slips the lane.
     - K28.5 is the only comma. The start, end and abort codes are K27.7,
       K29.7 and K30.7.
     - test=workload, test=dense
     - closed
   * - R12
     - medium
     - An event with two clusters in each half gives eight clusters a cycle
       against one two-cluster word a cycle into the queue, and a stall
       signal would run 3 mm back into the find-first loop.
     - Each slice writes into a 16-entry cluster FIFO, which holds the most
       that one quarter can give. The builder empties the four FIFOs, in
       strip order, before it takes the next packet. No slice stalls, and no
       stall signal exists.
     - test=dense
     - closed
   * - R13
     - low
     - Scan shift at 40 ns cannot hold the functional ring budget of 45 ns.
     - In shift mode each port is budgeted at 10 ns in and out against the
       clock of its domain.
     - sign-off timing in shift at slow and fast
     - closed
   * - R14
     - low
     - A tree that meets the 0.6 ns skew limit can still place the south port
       registers 0.55 ns from the hit registers and fail the sign-off rule of
       500 ps from the mean arrival.
     - The hit band and the south band port registers are balanced against
       each other.
     - make clock-report, sign-off timing in func at slow and fast
     - closed
   * - R15
     - medium
     - The SRAM inputs need 0.85 to 1.0 ns of hold after the macro clock at
       the slow corner, so about 650 address, data and enable pins each need
       delay cells that the area estimate left out.
     - Hold delay cells are budgeted beside the macro pins, and the SRAM clock
       pins are not clocked later than the flops that launch their inputs.
     - sign-off timing in func and shift at slow and fast
     - closed
   * - R16
     - medium
     - About 5,800 scan flops alone take 366,000 um2. An estimate of 570,000
       um2 of cells leaves 8 um2 for each remaining cell, and a 3,870 by
       775 um outline would start at 54 to 56%.
     - The floorplan script sizes the outline from the synthesized cell
       area, counting each flop at its scan twin's area. The first synthesis
       gave about 985,000 um2 of cells, so the core became 4,285 by 858 um
       and started at 52%.
     - floorplan check at the first placement
     - closed
   * - S1
     - high
     - A full read of a stored event waits in its queue when the service strip
       reuses the tag for a new trigger. The trigger found the tag valid, so
       the event was marked skipped, and the waiting read then sent only a
       skip packet and freed the slot. The stored event was lost, and a later
       read meant for the new trigger was answered as an unknown tag.
     - Fixed. A trigger on a valid tag sets skip_pending and leaves the
       stored event readable. The read after the full read that frees the
       old slot reports the skip.
     - test=triggers, make model
     - closed
   * - S2
     - high
     - A link reset stops fwd_clk in the middle of a symbol, so the hub can
       not decode the abort code, which is not a comma. The rest of the cut
       packet then followed from the queue without a start code, and the hub
       could join it to the header it already held.
     - Fixed. After a link reset the link sends four idle words and then the
       abort word. The core side discards the rest of a packet that was partly
       moved into link_fifo.
     - test=link_reset
     - closed
   * - S3
     - high
     - A core reset shorter than a ring_clk period lowered the core ready flag
       for about 45 ns, which ring_clk can miss. The ring side then waited
       for an acknowledge that never came, or took the reset for the
       acknowledge of a lost write.
     - Fixed. core_ready is held low for 64 core cycles after a core reset,
       more than five ring_clk periods.
     - test=core_reset
     - closed
   * - S4
     - medium
     - A full read of a dense event stalled the builder when the low queue
       was full, for over 4 us at 125 ns a word, and a regional read waited
       behind it although the high queue was empty.
     - Fixed. A full read starts only when the low queue has room for a
       largest packet of 34 words, and a waiting regional read goes first.
       Each kind of read has its own registered ready (rd_full_ready and
       rd_regional_ready), which counts only its own request queue, so a
       regional read is taken while the full-read queue is full.
     - test=priority, test=core_reset, test=dense, test=workload
     - closed
   * - S5
     - medium
     - When a regional read left out the neighbouring quarter, the edge copy
       of that quarter held strips of an earlier event, so the pattern of a
       cluster at a quarter edge was undefined and could differ from the full
       read.
     - Fixed. Each read loads all four slices from the whole event, and only
       the selected quarters are scanned.
     - test=edges
     - closed
   * - R17
     - high
     - A largest full packet is 34 words. With QUEUE_DEPTH at the planned 32,
       or at 16, which the requirements allow, the low packet queue never
       has room for one, so no full read starts, no slot is freed, and after
       128 triggers every trigger is skipped.
     - QUEUE_DEPTH is 34, and elaboration stops with an error below 34.
     - elaboration case with QUEUE_DEPTH 32, test=priority with every slot
       holding a 64-cluster event
     - closed
   * - R18
     - medium
     - A full read accepted in cycle 0 and a regional read of the same tag in
       cycle 1: the full read is looked up before the regional read reaches
       its queue and frees the slot, and the regional read answers as never
       triggered although regional reads were to go first. A regional read
       of a tag triggered again after its full read could also be answered
       as never triggered.
     - The outcome is set by the tag table entry when the regional read is
       looked up. A full read clears the entry in its lookup cycle, and the
       rdo_core Interface, section 4.1, gives the boundary in cycles from
       the pins.
     - test=triggers with reads at -1, +1 and +2 cycles and after a new
       trigger, make model
     - closed
   * - R19
     - low
     - Once the outline is fixed, utilization is a result of the netlist. A
       check that expects exactly 52% fails after any change that adds
       cells.
     - The die and core are set by their coordinates in the flow settings,
       and the floorplan check holds the layout to them. Utilization is
       recorded for each layout, and a move of more than one point from 52%
       is reported with its cause.
     - floorplan check, utilization script, run 06
     - closed
   * - R20
     - high
     - A tag table entry gated as one bank: a trigger of a still-valid tag
       (a skip) clocks the slot and crossing number with the values on the
       bus, so the full read frees the wrong slot and one slot leaks on each
       reuse. Gated on allocation only, the full read's clear of valid is
       lost.
     - Only the entry's slot, crossing number and unwritten flag are gated,
       on allocation. Valid, skip_mark and skip_pending keep their
       multiplexers.
     - test=triggers, test=dense, test=random (slot counts), gate-level runs
       of the sign-off on both netlists
     - closed
   * - R21
     - high
     - The link FIFO's write side gated on the write: during a link reset
       the write pointer must follow the read side to 0. Gated, it stays
       where it was, and after the reset the link side sends delivered words
       again and the rest of a cut packet without a start word.
     - Each link FIFO entry is gated by its own write. The write pointer,
       the full flag and the synchronizers stay ungated.
     - test=link_reset, make link-reset (every lost packet against the
       Interface, section 9)
     - closed
   * - R22
     - medium
     - The hit stage's registers on one enable: the crossing word loads in
       phase 0 and the samples in the programmed phase, so one enable either
       ignores the phase setting or makes every stored crossing one crossing
       late.
     - Samples and previous samples take the sampling-phase enable and the
       crossing word the phase 0 enable, in banks of eight adjacent strips.
     - test=config (sample phases 0 to 3, level and edge mode), test=edges,
       test=latency
     - closed
   * - R23
     - medium
     - A gate cell of drive strength 1 that drives a 34-flop entry has a
       fanout of 34 and a clock slew of about 0.51 ns at the typical corner,
       against 150 ps.
     - A gate drives at most eight clock pins or one level of buffers that
       does. In the layout each gate drives one level of buffers of at most
       eight flops, and the gate and its bank are placed as one cluster.
     - sign-off electrical and clocks checks
     - closed
   * - R24
     - medium
     - Release 1.1 reached 0.578 ns of skew against 0.6 ns. With the gates
       on the latest branch (the hit stage) and about 72% of the sinks
       behind a gate branch about 0.55 ns longer, the margin is gone.
     - The tree is built to the gates and the ungated sinks together. The
       gate taps are balanced against the register taps, and each gate
       against the latest bank, by pads, and the macro clocks follow.
     - make clock-report at slow and fast, sign-off clocks check
     - closed
   * - R25
     - high
     - A spacing rule given after the tree is balanced lowers the
       capacitance of the spine, tap and gate-input nets only. The register
       branches then speed up against the SRAM clocks, whose lead of 0.41 to
       0.43 ns the hold cells on the SRAM inputs were sized for, and the
       inputs behind the crossing word fail hold at slow.
     - The rule is given right after the trees are built, before the tap,
       gate and SRAM balance, which reads parasitics that include it.
     - make clock-report (branches and SRAM lead at slow and fast),
       make clock-rules, sign-off hold at slow and fast
     - closed
   * - R26
     - high
     - The layout tool's crosstalk reading, as its default aim, also puts a
       share of 1.15 on late data in a design with clock gates, so the worst
       core_clk path reads about -0.3 ns with no coupling cause.
     - The estimate is the plain reading with the coupling model alone, late
       and early shares 1, and equals the plain figure with the coupling
       factor at 1.
     - make crosstalk (coupling off against plain, to the picosecond) on the
       layouts of 1.3 and 1.4, make crosstalk-case
     - closed
   * - R27
     - high
     - A coupling model set in the flow's constraints hook turns on
       crosstalk repair at every stage, which on the same sources gave
       12,318 repair cells and 978,762 um2, over the targets of 10,000 and
       959,000.
     - Every stage keeps the plain aim. The estimate runs in sessions of its
       own on the routed database, and its fixes are the flow's ECO stage
       on that database, counted against the targets.
     - utilization script and sign-off area goal on the layout of 1.4
     - closed
   * - R28
     - high
     - Double-spaced clock wires crossing the latency pipeline row take
       tracks in channel mouths that were over capacity in 1.3 until soft
       blockages cleared them, and the flow stops on any edge over capacity.
     - Each slice's crossing has its channel and layers planned, with a
       buffer at the channel's north mouth, and is routed first. Detailed
       routing starts only from a global route that carries the rule and
       the shield with no edge over capacity.
     - flow global routing report (5_congestion_final.rpt absent), sign-off
       drc and routing checks
     - closed
   * - R29
     - medium
     - Crosstalk makes early edges earlier. End points repaired to a hold
       margin of 0.05 ns fail where the delta passes 0.05 ns, likeliest the
       crossing words that switch on one edge through the channels.
     - End points that the estimate makes early are mended in the ECO stage
       with delay on their paths, at no margin over zero, counted against
       the targets.
     - make crosstalk, hold in func and shift at slow and fast
     - closed
