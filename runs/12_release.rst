.. ----------------------------------------------------------------------------
.. 12_release.rst   Release 1.3, clock gating on a new layout
.. ----------------------------------------------------------------------------

============================================
Run 12: Release 1.3, Clock Gating and Layout
============================================

Release 1.3 keeps the function of release 1.2 and clocks the register banks
that load in few cycles through clock gates, on a new layout with the same
outline and pins. The breakdown of release 1.2 (run 11) found 48.1 of 92.3 mW
in the registers, almost all of it clock pin power of flops that held their
value through a recirculating multiplexer, and 6,966 of 13,785 repair cells
in fanout trees. This run records the layout work that followed the RTL
change, the figures of the layout against run 10, and the release run.

The figures below come from the working tree at commit f97ec48, with the
layout built by ``make flow`` and signed off by ``signoff run
signoff/rdo_core.toml --record`` (SIGNOFF PASS, 29 passed, record not
applicable when recording), ``make project-checks``, ``make breakdown``
and ``make handoff`` (HANDOFF PASS). The later commits before the release
add the check of the repair-cell target to the utilization script, the power
and area goals to the configuration, and the documents. Section 9 gives the
release run from a clean clone.

==================================================================  ==========
Step                                                                Wall time
==================================================================  ==========
``make flow``, eight threads                                        5.5 min
``signoff run --record``, eight jobs                                25.1 min
``make project-checks``                                             1.7 min
``make breakdown``                                                  2.3 min
``make -j 2 handoff``                                                10.3 min
``make signoff``, clone of 624754e                                  30.6 min
``make -j 2 handoff``, clone of 624754e                             12.1 min
``signoff run --release``, clone of 624754e, eight jobs             25.6 min
DRC with the extra rules, layout of f97ec48 (four jobs)             138.8 min
==================================================================  ==========

1 Clock Gating
==============

Every gate is a clock_gate (sg13g2_slgcp_1) inside gated_register, with
scan_en on its test input and the bank's own load condition as its enable.
The gates and the flops that they clock are listed below by unit.

==========================================  =====  =====  ============================
Unit                                        Gates  Flops  Enable
==========================================  =====  =====  ============================
u_event_buffer.u_tag_table                    128  2,560  allocation of the entry
u_high_queue, u_low_queue                      68  2,312  write of the entry
u_hit_stage, samples and previous samples      32    512  sampling phase
u_hit_stage, crossing word                     32    256  phase 0
u_packet_builder (four cluster FIFOs)          64    576  first or second write
u_link_fifo                                     8    272  write of the entry
u_read_scheduler (regional request queue)       4     44  store into the slot
total                                         336  6,532  of 9,795 flops
==========================================  =====  =====  ============================

The locked bench passed on the gated RTL (17 runs), and the sign-off's
gate-level runs passed on the synthesized and the final netlists (24 of 24),
as did coverage (100% of lines and branches) and the mutants (the three
survivors of tb/pending). The triplicated register count is unchanged
(1,047 of 1,047 kept), and the scan shift simulation through all eight
chains and the four-state reset simulation passed.

2 Clock Tree with Gates
=======================

Five layouts led to the tree of this release. Each was judged at the tree
and at global routing before the next.

1. Banks split in the RTL into parts of at most eight flops by bit index,
   each part behind its own gate, with the gates on taps of their own. The
   layout routed, but core_clk skew was 0.613 ns at slow, and 1,765 gated
   clock pins had slews over 150 ps at typical (worst 220 ps). The flops of
   one part lay along their bit columns, up to 200 um apart.
2. One gate per bank with a buffer level behind it. At the tree the gate
   taps arrived up to 2.46 ns against 1.4 to 1.7 ns for the register taps,
   a skew of 1.28 ns. A bank spread over 300 to 970 um (tag table entries
   500 to 970 um, queue entries 550 to 720 um), since the placer keeps each
   bit column together for its read multiplexer.
3. The same, with each gate and its bank placed as one cluster. The banks
   then stand together, the gate at their middle, and the skew at the tree
   fell to 0.74 ns.
4. Each gate whose bank lay over 40 ps before the latest branch got small
   buffers at its clock pin (283 of 336 gates in the first round of the
   final layout), and the SRAM clocks were led again after the last
   balance.
5. The SRAM clock pins moved two spine levels above the taps, because the
   level above the taps drove eight taps and two SRAM clocks, a fanout of
   10 that the sign-off electrical check failed.

The insertion delay and spread of each branch of core_clk, from the flow's
parasitics, are given below (``make clock-report``).

============================  =====  =================  =================
Branch                        Sinks  Slow: mean, spread  Fast: mean, spread
============================  =====  =================  =================
SRAM clocks                      12  1.901, 0.018       0.851, 0.013
gated registers, central      5,764  2.304, 0.148       1.018, 0.059
gated registers, hit band       768  2.296, 0.142       1.045, 0.079
ungated registers, central    2,292  2.319, 0.117       1.042, 0.049
ungated registers, hit band     770  2.314, 0.060       1.063, 0.053
============================  =====  =================  =================

The hit stage's gates are not balanced ahead of the others: every gate is
padded towards the same latest branch, and the hit band's gated registers
end within 8 ps of the central ones' mean at slow.

The skew over all sinks is 0.492 ns at slow and 0.243 ns at fast, against
0.578 and 0.292 ns in release 1.2. The margin against the limit of 0.6 ns is
therefore 108 ps at slow, where release 1.1 and 1.2 had 22 ps. The SRAM
clocks lead the latest register by 0.41 to 0.43 ns by design (section 16.4
of the specification), and the registers alone spread over 0.25 ns at
slow. The port registers lie within 88 ps of their mean (500 ps allowed),
and the worst clock pin slew at typical is 81 ps.

3 Routing
=========

From the third layout on, global routing ended one or two gcell edges over
the adjusted capacity at the corners of the latency pipeline macros, where
the hit band's wires leave the channels between the macros and turn along
the macros' south edges. Soft blockages over the channels and 30 um beyond
their south mouths moved the overflow to a north mouth (one edge). Cutting
the adjustment of Metal2 and Metal3 in the channels and halos made it worse,
because a region's adjustment is applied on top of the layer's. Slightly
lower layer adjustments everywhere left one edge. Soft blockages reaching
60 um beyond both mouths of each channel gave no edge over capacity before
detailed routing, and the flow keeps them.

4 Repair Cells
==============

The repair cells are those of the utilization script, by cause, before and
after.

=======================================  ===============  ===============
Cause                                    Release 1.2      Release 1.3
=======================================  ===============  ===============
fanout, timing-driven placement          6,966   53,229   4,336   30,965
slew and load, timing-driven placement   1,562   14,087     681    5,178
slew on long wires                       1,488   18,311     465    3,767
capacitance on long wires                    0        0      54      434
setup                                    1,292   11,144   1,420    9,767
hold                                     1,218   13,492     626    7,615
fanout                                   1,069    8,836   1,210    9,431
wire length                                190    2,433       0        0
total, cells and um2                    13,785  121,532   8,792   67,156
=======================================  ===============  ===============

The changes and their causes:

- The load enables of the gated banks are gone, and with them the trees that
  split them: the tag table's synthesized trees fell from 207 trees and
  1,152 buffers to 15 trees and 49 buffers, and those of the queues from
  712 buffers to one each. The trees of scan_en (1,143 buffers for
  10,132 sinks) and of the core reset (648 buffers for 9,588 sinks) stay,
  since the fanout limit of 8 sets them.
- The layout tool aimed its timing at a sign-off with crosstalk and read
  late data 1.15 times slower in a design with clock gates, and at
  placement it buffered 2,588 nets into or over blocks against switching
  neighbours. The sign-off times the extracted wires by the Liberty tables
  alone, so the flow now aims at that (tools/pnr_hooks.tcl). On the same
  sources this took the repair cells from 12,318 to 8,602 and the
  standard-cell area from 978,762 to 929,238 um2.
- Hold took a margin of 0.1 ns at every end point, which only the SRAM inputs
  needed. The margin is now 0.05 ns, with 0.1 ns of hold uncertainty kept on
  the SRAM clock pins in the flow. The hold cells fell from 1,218 to 626,
  of which 523 still sit on the SRAM data inputs (333 behind the hit stage's
  crossing word, 182 behind the latency pipeline's pin registers).

5 Power
=======

Power on the sustained workload is that of the sign-off power check, grouped
by ``make breakdown``, in mW.

======================  ==============  ==============
Group                   Release 1.2     Release 1.3
======================  ==============  ==============
clock network                   21.396          19.447
registers                       48.143          18.874
combinational logic              0.636           0.566
macros (SRAM)                   20.418          20.422
repair cells                     1.705           0.852
total                           92.297          60.160
======================  ==============  ==============

By unit, the tag table fell from 19.10 to 5.13 mW, the two packet queues
from 14.19 to 1.63 mW, the hit stage from 5.27 to 4.39 mW and the link FIFO
from 1.79 to 0.29 mW. The triplicated strip mask of config_regs (8.05 mW)
stays ungated by design and is now the largest unit outside the latency
pipeline's SRAMs. The clock network now carries 336 gates and 996 buffers
behind them, whose clock pins toggle in every cycle.

6 Targets
=========

The targets of release 1.3 and the limits held from release 1.2 are given
below against run 10.

======================================  ==============  ==============  ==============
Figure                                  Target          Run 10 (1.2)    Release 1.3
======================================  ==============  ==============  ==============
power, sustained workload               <= 78.0 mW      92.3 mW         60.2 mW
standard-cell area                      <= 959,000 um2  1,065,942 um2   930,862 um2
repair cells                            <= 10,000       13,785          8,792
LEF pins and size                       equal to 1.2    (reference)     equal
worst setup, every mode and corner      >= 0            +0.265 ns       +0.266 ns
worst core_clk setup, slow              >= 0            +1.264 ns       +0.740 ns
worst hold, every mode and corner       >= 0            +0.145 ns       +0.061 ns
core_clk insertion, slow / fast         <= 2.7 ns       1.765 / 0.789   2.307 / 1.029
core_clk skew, slow / fast              <= 0.6 ns       0.578 / 0.292   0.492 / 0.243
link_clk insertion / skew, slow         3.5 / 0.5 ns    0.483 / 0.013   0.495 / 0.034
lanes against fwd_clk, slow             +/-0.35 ns      -0.064..+0.082  -0.064..+0.081
lane-to-lane skew, slow / fast          <= 0.5 ns       0.080 / 0.034   0.080 / 0.034
port registers from their mean          <= 500 ps       71 ps           88 ps
clock pin slew, typical                 <= 150 ps       66 ps           81 ps
static IR drop                          <= 1.5 %        0.054 %         0.079 %
link use                                >= 95 %         100 %           100 %
regional latency                        <= 425 ns       319.6 ns        319.6 ns
synthesized cells                       <= 62,000       43,202          29,263
placed cells                                            57,604          42,127
utilization after routing                               55.8 %          52.1 %
spare cells                             about 1 %       8,996 um2       8,996 um2 (0.97 %)
======================================  ==============  ==============  ==============

7 Worst Paths
=============

The worst path of each mode and corner in the sign-off timing is listed
below. Setup in func is the lane window everywhere, and the worst hold is
the scan input of the ring domain's reset synchronizer.

=====  =====  ============  ======================================================
Mode   Corner Setup, hold   Paths
=====  =====  ============  ======================================================
func   slow   +0.266 +0.230 lane_shift[20] to lane_out[2]; scan_in[7] to u_ring_reset
func   typ    +0.298 +0.126 the same
func   fast   +0.313 +0.061 the same
shift  slow   +5.892 +0.230 chip_id[3] to u_config_ring.match; the same hold
shift  typ    +6.727 +0.126 the same
shift  fast   +7.215 +0.061 the same
=====  =====  ============  ======================================================

Within core_clk, the worst setup at slow is +0.740 ns (low queue read
pointer to the arbiter's write word) and the worst hold at fast +0.087 ns
(high queue entry to its read pointer). The gating
checks of the 336 gates are timed in both modes at every corner, and none is
among the worst paths; the worst gating hold is that of the fwd_clk gate,
+0.096 ns at fast.

8 Layout
========

The picture (doc/layout.png, from flow/picture.tcl) shows the routed block.
Some lines of the sign-off of this run (``--record``, at commit f97ec48,
before the goals of section 6 were added to the configuration) are given
below::

   PASS  bench        17 of 17 items passed, 152 s
   PASS  crossings    13 of 13 items passed, 204 s
   PASS  electrical   19 of 19 items passed, 276 s
   PASS  slack        42 of 42 items passed, 290 s
   PASS  clocks       22 of 22 items passed, 655 s
   PASS  power        5 of 5 items passed, 778 s
   PASS  lvs          11 of 11 items passed, 1152 s
   PASS  gatesim      24 of 24 items passed, 1231 s
   PASS  mutants      2 of 2 items passed, 1405 s
   PASS  drc          3 of 3 items passed, 1505 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS rdo_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

9 Release Run
=============

Release 1.3 is commit 624754e, which adds this record. In a clean clone of
it next to the locked limits, with an empty build folder, ``make signoff``
synthesized the RTL, built the layout, whose DEF equals that of the working
tree byte for byte, and gave SIGNOFF PASS with 30 checks passed, the goals
(6 of 6) and the record check against runs/signoff.csv (21 of 21) included,
and the project's checks passed. ``make -j 2 handoff`` and ``signoff run
signoff/rdo_core.toml --release`` then ran side by side. The hand-off found
the LEF's pins and size equal to those of release 1.2 and passed with 20
views stamped 624754e. The release bars passed with nothing open, with the
notes that the kit's extra rules and the density rules are not run above
10,000 cells. The lines of the release check::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   SIGNOFF PASS rdo_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off's DRC check ran once with the kit's extra rules, with
``[decks] extra_rules = true`` in a copy of the configuration and an output
folder of its own, on the layout of commit f97ec48, whose DEF the release
clone built byte for byte. It ran 862 rules, 272 of them beyond a routine
run, in 139 minutes on four jobs, and found nothing::

   PASS  drc          3 of 3 items passed, 8323 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

CI (``bash .ci/run`` with an empty HOME, in a fresh clone of 624754e)
printed "ci: 6 passed, 0 failed" in 704 s, the link reset bench included.

With the plain aim of the layout tool, the flow's own timing of the routed
design (setup +0.265 ns, hold +0.061 ns) equals the sign-off's to the
picosecond.

10 Not Checked and Open
=======================

The power figure rests on activity without cell delays and on the kit's SRAM
views, and is an estimate. The density rules were not run. The SRAMs are
black boxes to DRC and LVS. Of the 523 hold cells on the SRAM data inputs,
none can go while the SRAM clocks lead the registers by 0.45 ns within the
skew limit. The scan_en and reset trees (1,791 buffers) stay at the size
that the fanout limit sets.
