.. ----------------------------------------------------------------------------
.. 14_release.rst   Release 1.5, packet queue room and regional order
.. ----------------------------------------------------------------------------

===========================================================
Run 14: Release 1.5, Packet Queue Room and Regional Order
===========================================================

Release 1.5 mends two faults of the packet queues and the read scheduler of
release 1.4 and corrects the written reason of the ring crossing bounds, on
a new layout with the outline, pins and flow of release 1.4. A packet was
lost at QUEUE_DEPTH 35 to 48, and at the default depth of 34 a full packet
went out between every two regional packets when regional reads waited
behind full reads.

The figures below come from the working tree at commit debc2c8, with the
layout built by ``make flow`` and signed off by ``signoff run
signoff/rdo_core.toml --record`` (SIGNOFF PASS, 29 passed, record not
applicable when recording), ``make project-checks`` and ``make handoff``.

==================================================================  ==========
Step                                                                Wall time
==================================================================  ==========
``make flow``, eight threads                                        3.8 min
``signoff run --record``, eight jobs                                20.5 min
``make project-checks``                                             1.1 min
``make -j 2 handoff``                                               6.8 min
``make signoff``, clone of efee7d2                                  23 min
``make -j 2 handoff``, clone of efee7d2                             8.0 min
``signoff run --release``, clone of efee7d2, eight jobs             18.7 min
DRC with the extra rules, same layout (four jobs)                   80.8 min
``bash .ci/run``, clone of efee7d2                                  9.7 min
==================================================================  ==========

1 Lost Packet at QUEUE_DEPTH 35 to 48
=====================================

In the CLOSE state the packet builder loads the end word into its output
register and raises its ready flag at the same clock edge, so the end word
reaches the queue one edge later. The queue's room flag, computed from the
count of the edge before, had not counted that word, and the scheduler
started the next read in that cycle. The packet then found 33 free entries.
A largest packet of 34 words wrapped the write pointer onto the oldest word
of its queue, and the read of that packet was never answered. At the default
depth room needs an empty queue, so only the depths from 35 to 48 were hit.
Room is now held low in a cycle in which the queue is written.

The test queue_room holds link_rst_n low, offers reads in every cycle and
counts the reads taken, then releases the link and checks every packet in
order. ``make bench-queue-depth`` runs it with the bench built at
QUEUE_DEPTH 48, and CI runs that target. On the RTL of release 1.4::

   ERROR at 7580.7 ns: full reads of three-word packets taken with the link down,
     QUEUE_DEPTH 48: 10 reads taken, 9 expected (5 started, 4 waiting)
   ERROR at 29104.8 ns: full reads of five three-word packets and a largest one,
     QUEUE_DEPTH 48: packets sent as F41 F42 F43 F44 F45, no packet for F40,
     F40 F41 F42 F43 F44 F45 expected

2 Regional Packets Behind Full Packets
======================================

At the default depth the high queue has room only when it is empty, so the
next regional read was picked in the cycle after the arbiter had moved the
previous regional end word. In that cycle the arbiter, between packets with
the high queue empty, took the start word of the complete full packet waiting
in the low queue and kept to it through its end word. The scheduler also
picked a full read whenever the high queue had no room. With four regional
reads taken behind five waiting full reads, each regional packet after the
first waited for one more full packet (4.25 us).

The scheduler now picks no full read while a regional read waits, and the
arbiter starts no full packet from the acceptance of a regional read until
its start word is in the high queue. The Interface, sections 4 and 4.1, and
the Specification, sections 6 and 9.1, state the rule. Two outcomes at the
ports follow from it, which test=triggers now checks for every offset: with
the scheduler busy with a regional packet, a regional read R is looked up
before a full read F of the same tag whenever F has not been picked by R's
acceptance cycle, and with an idle scheduler and link, R's packet goes first
when R is accepted up to cycle +4 after F (F's packet first from +5 on).

The new case of test=priority takes the four regional reads while the first
full packet is on the lanes. Its results are given below.

===============================================  =======================  =======================
Figure                                           Release 1.4              Release 1.5
===============================================  =======================  =======================
packet order on the link                         F0 R6 F1 R7 F2 R8 F3 R9  F0 R6 R7 R8 R9 F1 F2
                                                 F4 F5                    F3 F4 F5
latency of the fourth regional read              29,715.3 ns              16,965.3 ns
reads taken with the link down, QUEUE_DEPTH 34   5                        5
reads taken with the link down, QUEUE_DEPTH 48   10                       9
link use, sustained workload                     100 %                    100 %
regional latency, idle link                      319.6 ns                 319.6 ns
regional latency, loaded (FIGURE)                4,169.4 ns               4,169.4 ns
===============================================  =======================  =======================

The fourth regional read waits for the rest of the full packet on the lanes
and for the three regional packets ahead of it. A regional read with no
other regional read waiting is bounded by 5,400 ns (Specification,
section 6).

3 Reason of the Ring Crossing Bounds
====================================

The reason above the ring_clk to core_clk bound and that of the qualified
crossing of the ring request fields said that the fields are held from
before the request toggle. config_ring shifts the last address or write data
bit into its register at the ring_clk edge that flips the toggle, so the
fields launch with it, and config_regs takes them three core_clk edges after
the toggle's first synchronizer stage. The bound of 8.0 ns must therefore
stay below two core_clk periods. The read data in the other direction was
described the same way and is loaded at the edge that flips the acknowledge
toggle. The reasons now say so, and the bounds are unchanged.

4 Layout
========

Synthesis of the mended RTL gave 29,178 cells against 29,263, and the flow
of release 1.4 ran unchanged on it. The figures are given below against
run 13. The crosstalk rows are the project's estimate.

======================================  ==============  ==============  ==============
Figure                                  Target          Run 13 (1.4)    Release 1.5
======================================  ==============  ==============  ==============
worst setup, every mode and corner      >= 0            +0.273 ns       +0.269 ns
worst register setup, slow                              +1.125 ns       +1.189 ns
worst hold, every mode and corner       >= 0            +0.087 ns       +0.086 ns
crosstalk setup, every mode, corner     >= 0            +0.029 ns       +0.005 ns
crosstalk hold, func / shift fast       >= 0            +0.001 / +0.003 +0.002 / +0.004
crosstalk lanes, slow                   +/-0.35 ns      -0.084..+0.075  -0.080..+0.089
crosstalk lane skew, slow / fast        <= 0.5 ns       0.106 / 0.047   0.116 / 0.051
power, sustained workload               <= 61.5 mW      58.6 mW         58.9 mW
standard-cell area                      <= 940,000 um2  927,329 um2     928,381 um2
repair cells                            <= 10,000       9,650           9,199
LEF pins and size                       equal to 1.2    equal           equal
core_clk insertion, slow / fast         <= 2.7 ns       2.105 / 0.942   2.224 / 0.988
core_clk skew, slow / fast              <= 0.6 ns       0.432 / 0.208   0.457 / 0.224
link_clk insertion / skew, slow         3.5 / 0.5 ns    0.437 / 0.019   0.430 / 0.014
lanes against fwd_clk, slow             +/-0.35 ns      -0.065..+0.065  -0.061..+0.069
lane-to-lane skew, slow / fast          <= 0.5 ns       0.077 / 0.033   0.077 / 0.032
port registers from their mean          <= 500 ps       88 ps           84 ps
clock pin slew, typical                 <= 150 ps       81 ps           81 ps
static IR drop                          <= 1.5 %        0.060 %         0.062 %
placed cells                                            41,268          41,034
utilization after routing                               52.0 %          52.1 %
global routing before detailed routing  no overflow     none            none
views against flat timing, func         <= 30 ps        +2.6 / +5.6     +4.7 / +4.0
views against flat timing, shift        <= 30 ps        -3.6 / +2.5     -13.9 / +4.0
======================================  ==============  ==============  ==============

The view figures are the largest difference in ps at slow and fast. The
shift figure at slow is the setup arc of core_rst_n against core_clk, where
the view gives 4.800 ns and flat timing 4.814 ns.

The SRAM clocks lead the latest register by 0.43 to 0.46 ns at slow,
against 0.40 to 0.43 ns in release 1.4. The lines of the sign-off of this
run (``--record``) are given below::

   PASS  bench        17 of 17 items passed, 112 s
   PASS  crossings    13 of 13 items passed, 164 s
   PASS  slack        42 of 42 items passed, 291 s
   PASS  coverage     3 of 3 items passed, 322 s
   PASS  clocks       22 of 22 items passed, 593 s
   PASS  power        5 of 5 items passed, 684 s
   PASS  lvs          11 of 11 items passed, 967 s
   PASS  drc          3 of 3 items passed, 1054 s
   PASS  ir           2 of 2 items passed, 1120 s
   PASS  gatesim      24 of 24 items passed, 1142 s
   PASS  mutants      2 of 2 items passed, 1230 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS rdo_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Coverage is 100% of 640 lines and 306 branches, and the mutants are caught
at 93% (28 of 30) and 100% (20 of 20). The two survivors are rows of
tb/pending. One mutant was drawn in the new logic (the builder's
high-queue write held at 1 on the arbiter's wait), and it hung the bench.

5 Not Run or Open
=================

The mutant draw placed no mutant on the room flag's new term. With that
term taken out by hand, the twelve runs of the sign-off bench still pass at
QUEUE_DEPTH 34, the only depth that the sign-off bench builds, because at 34
the queue is empty when room is high and the arbiter moves words out while
the next packet is built. queue_room at QUEUE_DEPTH 48 fails on it with six
errors, so such a mutant is caught only by ``make bench-queue-depth``. The new priority case meets the old order only in a
window of about four core cycles of the first full read against the symbol
period, which the case aligns to. By reasoning, not measured: a regional
read taken while the builder builds a full packet waits for that build
(about 80 core cycles for a largest packet) with no full packet started on
the link meanwhile, so the link can idle for part of that time once
link_fifo runs dry. The sustained workload still fills 100% of its symbol
periods. Every open item of release 1.4 stands (README).

6 Release Run
=============

Release 1.5 is commit efee7d2, which adds this record. In a clean clone of
it next to the locked limits, with an empty build folder, ``make signoff``
synthesized the RTL and built the layout, whose DEF equals that of the
working tree byte for byte, and gave SIGNOFF PASS with 30 checks passed, the
goals (6 of 6) and the record check against runs/signoff.csv (21 of 21)
included. The project's checks passed, the crosstalk estimate and the clock
rule check among them. ``make -j 2 handoff`` and ``signoff run
signoff/rdo_core.toml --release`` then ran side by side. The hand-off found
the LEF's pins and size equal to those of release 1.2 and passed with 20
views stamped efee7d2, the view check within 30 ps of flat timing. The
release bars passed with nothing open, with the notes that the kit's extra
rules and the density rules are not run above 10,000 cells. The lines of the
release check::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rdo_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off's DRC check ran once with the kit's extra rules, with ``[decks]
extra_rules = true`` in a copy of the configuration and an output folder of
its own, on a copy of a layout built from the same RTL, constraints and flow
scripts in a separate checkout before debc2c8 was committed. Its DEF equals
the one that the release clone built byte for byte, and KLayout's layout
comparison finds its GDS equal to the clone's, the files differing in their
date fields only. It ran 862 rules in 81 minutes on four jobs and found
nothing::

   PASS  drc          3 of 3 items passed, 4848 s

CI (``bash .ci/run``, which sets an empty HOME) in another clean clone of
efee7d2 printed "ci: 7 passed, 0 failed" in 579 s, with the testbench at
QUEUE_DEPTH 48 (queue_room and priority passed) among its steps.
