.. ----------------------------------------------------------------------------
.. 10_eco.rst   Release 1.2, link up in STATUS as a metal-only ECO
.. ----------------------------------------------------------------------------

=====================================================
Run 10: Release 1.2, Link Up in STATUS by Metal Only
=====================================================

Release 1.2 adds bit 9 of STATUS, the core side's synchronized copy of the
link side's ready flag (link_up of link_fifo), so that a module controller
can tell on the ring whether a chip's link side is held in reset. The change
is made as a metal-only ECO on the routed database of release 1.1 (run 09)
with its spare cells. rtl/, tb/, constraints/ and flow/ are those of 1.1, so
``make`` still builds the 1.1 database byte for byte. The RTL and bench
changes are patches in eco/status_link_up/, which make applies to a copy in
the build folder, and the ECO is the Tcl stage
eco/status_link_up/metal_eco.tcl on the 1.1 database. The ECO has its own
sign-off configuration, signoff/rdo_core_eco.toml, with the same locked
limits, the resynthesized patched RTL as the reference of the equivalence
check and a [frozen] table against the 1.1 layout.

The run had two parts. In the working tree, with the 1.1 database of run
09, the ECO's configuration ran with ``--record`` at commit 5ccc4ab, which
added its figures to runs/signoff.csv, and ``make handoff`` wrote the 1.2
views with the make files of commit 19dff26. Release 1.2 is commit 6d03170, which adds that record and the documents.
In a fresh clone of it next to the locked limits, ``make signoff`` rebuilt
and signed off 1.1, built the ECO and signed off its configuration, with the
project's checks on both layouts, and ``make handoff`` and
``signoff run signoff/rdo_core_eco.toml --release`` followed. Section 8
gives that run.

==================================================================  ==========
Step                                                                Wall time
==================================================================  ==========
ECO stage on the 1.1 database (``make eco-layout``, eight threads)  22 s
``signoff run signoff/rdo_core_eco.toml --record``, eight jobs      23.7 min
``make handoff``, 1.2 views, one job                                20.1 min
``make signoff``, clone of 6d03170, 1.1 and the ECO                  65.9 min
``make handoff``, clone of 6d03170 (two jobs)                       12.7 min
``signoff run --release``, ECO configuration, clone of 6d03170      25.3 min
==================================================================  ==========

1 Change and Equation
=====================

The RTL patch wires link_up into the STATUS read value of config_regs, so
that rdata_reg[9] takes link_up when a read of STATUS executes. In the 1.1
netlist the register's next state (net24118, behind a hold buffer) is
``execute ? read_value[9] : rdata_reg[9]``, and read_value[9] is 0 for
STATUS. The ECO therefore puts a multiplexer in front of the register's D
pin::

    select = execute & (addr_hold == 0x14)
    next'  = select ? link_up : next

which equals ``next | (execute & status & link_up)`` because next is 0
wherever select is 1. Each term is a net that the 1.1 netlist already has,
found by query. The script computes the truth table of every net in the
forward cone of the source registers from the Liberty functions of the
cells, and takes the net with the wanted table whose driver lies nearest
the register.

==================  ===================================================  ==================
Term                Found as                                             Net in 1.1
==================  ===================================================  ==================
link_up             output of u_link_fifo.u_link_ready_sync.stage2       u_link_fifo.u_link_ready_sync.stage2
next                D pin of u_config_regs.rdata_reg[9]                  net24118
not execute         0 only for confirm[2], ring_up and core_ready all 1  net3177
not status          0 only for addr_hold = 0x14                          _31015_
==================  ===================================================  ==================

select is a spare NOR2 of the two low-active nets, and the multiplexer is a
spare MUX2 of the same cluster.

2 Spare Cells Used
==================

link_up's register lies at (3921.6, 483.8) um and the pin register at
(1091.5, 729.5) um, 3,076 um apart (Manhattan, cell origins). A spare buffer
drives about 1,000 um of Metal2 to Metal4 wire (0.1 pF) with a slow-corner
slew under 0.9 ns, and each further stage costs about 1 ns, so the script
takes the free buffer nearest link_up's register, so that link_up gains only
a short branch, and one more for each started 1,000 um on the straight line
to the multiplexer. The select gate and the multiplexer come from the
cluster nearest the pin register. The table below gives the cells as the
script printed them, with the distance from the driver of the cell's input
(cell origins) and the routed length of its output net.

==========================  ============  ========  ====================================  ================  ===============  ============
Spare cell                  Cluster       Function  Input nets                            Output net        Distance (um)    Wire (um)
==========================  ============  ========  ====================================  ================  ===============  ============
spare_central_1_20_buf      central_1_20  buffer    u_link_fifo.u_link_ready_sync.stage2  eco_link_up_1     53.0             797.6
spare_central_1_16_buf      central_1_16  buffer    eco_link_up_1                         eco_link_up_2     780.8            780.6
spare_central_1_12_buf      central_1_12  buffer    eco_link_up_2                         eco_link_up_3     769.0            1,128.1
spare_hit_0_4_buf           hit_0_4       buffer    eco_link_up_3                         eco_link_up_4     1,113.8          733.1
spare_hit_0_2_nor2          hit_0_2       NOR2      net3177, _31015_                      eco_status_read   291.6, 255.7     5.2
spare_hit_0_2_mux2          hit_0_2       MUX2      net24118 (A0), eco_link_up_4 (A1),    eco_rdata_next    270.2, 726.2,    265.3
                                                    eco_status_read (S)                                     6.2
==========================  ============  ========  ====================================  ================  ===============  ============

eco_rdata_next drives the D pin of u_config_regs.rdata_reg[9], 253.5 um from
the multiplexer. From link_up's register to the pin register the signal
passes 3,697 um of cell-to-cell distance, and the new nets from the first
repeater to the pin register hold 3,705 um of routed wire.

Six cells of five clusters are used, and 69 of the 74 clusters stay wholly
free (660 free spare cells).

3 Routing
=========

A touched net is a net that lost or gained a pin. The ECO touches 16 nets:
the six new nets above, the four nets that gained a load (link_up, net3177,
_31015_) or lost the register's D pin (net24118), and the tie nets of the
five clusters (four tie-high nets of the buffer clusters, and both tie nets
of the cluster of the NOR2 and the multiplexer). That count is the limit of
nets_rerouted in the configuration. Fifteen of them lose their wires and
are routed again on Metal2 to Metal4. link_up keeps its wires, because its
1.1 route uses Metal5 and the router routes a net with bounded layers anew
in full, which would remove that wire. The router led link_up's new branch
up through a Via4 stack, 35 um along Metal5 and down through another. Six positions of the
first repeater were tried (central_1_18, 1_19, 1_20, link_1_0, link_2_0 and
central_0_20), and each put that branch on Metal5. So Metal5 and Via4 change
by that one branch and are not in the [frozen] layers, which hold TopMetal1
and TopVia1. No other net's wiring moved.

4 Sign-off of the ECO
=====================

The record run ended as below (report excerpt).

::

   PASS  equiv        6 of 6 items passed, 271 s
   PASS  frozen       8 of 8 items passed, 536 s
   PASS  lvs          11 of 11 items passed, 1252 s
   PASS  drc          3 of 3 items passed, 1404 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rdo_core-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The equivalence check proves the ECO netlist against the synthesis of the
patched RTL (43,077 cells), and the rtl check against the patched RTL. The
[frozen] figures are given below, against the 1.1 DEF, with base_layers,
ports, pins, pin_order, outline and clock_tree kept and TopMetal1 and
TopVia1 held.

==================  ======  =====
Figure              Value   Goal
==================  ======  =====
cells_added         0       0
cells_removed       0       0
cells_moved         0       0
cells_resized       0       0
nets_rerouted       16      16
==================  ======  =====

The sign-off timer gives the slack below at the D pin of
u_config_regs.rdata_reg[9], which the new multiplexer drives, so every path
to it is new. The worst comes from core_ready through the select gate. The
project's report of the paths through the new nets (``make eco-path``, a
plain timer on the flow's parasitics of each corner) gives the link_up path
through the four repeaters in the last columns. The flow's own timer, which
aims at sign-off with a share of 1.15 and coupling, read that path at
+0.059 ns (slow), so its figure is pessimistic here.

======  =======  ===================  ==================  ======================  =====================
Mode    Corner   Setup at D (ns)      Hold at D (ns)      Setup, link_up (ns)     Hold, link_up (ns)
======  =======  ===================  ==================  ======================  =====================
func    slow     +2.377               +1.415              +3.384                  +3.477
func    typical  +4.588               +0.830              +5.361                  +1.930
func    fast     +5.836               +0.508              +6.457                  +1.145
shift   slow     +34.044              +1.415              +35.051                 +3.477
shift   typical  +36.255              +0.830              +37.028                 +1.930
shift   fast     +37.503              +0.508              +38.124                 +1.145
======  =======  ===================  ==================  ======================  =====================

The project's checks passed on the ECO layout: the triplicated register
count on the patched RTL (1,047 flops), the four-state reset simulation and
the scan shift through all eight chains on the ECO netlist, the clock report
and lane skew table (equal to run 09), utilization, and the floorplan check,
which counts the wired clusters::

   ok    spare clusters: hit 2 used of 11 (3 cells), central 3 used of 42 (3 cells), south 0 used of 11 (0 cells), link 0 used of 10 (0 cells)

The 1.2 hand-off passed with the LEF of the ECO equal to that of 1.1 (byte
for byte), the view check within 30 ps (func +8.9 / +14.1 ps, shift -10.9 /
+3.2 ps at slow / fast) and the pin table unchanged.

5 Masks
=======

scripts/mask_diff.py compares the routing of the 1.1 and 1.2 GDS layer by
layer, with the standard cells and macros left out, since the frozen check
holds every cell and its place (base_layers and placement). The layers
below changed, and every other layer of the GDS did not, among them TopVia1
(125/0) and TopMetal1 (126/0).

=========  ======  ========  ===========
Layer      GDS     Polygons  Area (um2)
=========  ======  ========  ===========
Metal1     8/0     12        0.695
Via1       19/0    14        0.397
Metal2     10/0    39        14.333
Via2       29/0    33        1.191
Metal3     30/0    39        757.483
Via3       49/0    46        1.661
Metal4     50/0    24        150.582
Via4       66/0    2         0.072
Metal5     67/0    1         7.066
=========  ======  ========  ===========

Nine masks change: Metal1 to Metal5 and Via1 to Via4. Metal1 changes only
at the pins that the new wires enter. Metal5 and Via4 change by link_up's
branch alone (section 3).

6 Before and After
==================

The figures below are those of the sign-off command in run 09 (release 1.1)
and in the record run of the ECO configuration.

==================================  ============  ============
Figure                              Run 09 (1.1)  Run 10 (1.2)
==================================  ============  ============
Worst setup slack (lane window)     +0.265 ns     +0.265 ns
Worst hold slack (fast)             +0.145 ns     +0.145 ns
Worst shift setup slack             +5.93 ns      +5.93 ns
Timed endpoints                     69,089        69,089
Placed cells                        57,604        57,604
Cell area                           1,065,942     1,065,942
Utilization                         55.79%        55.79%
Wire length                         3,725,840 um  3,730,380 um
IR drop                             0.054%        0.054%
Power (estimate)                    92.3 mW       92.3 mW
Synthesized cells (reference)       43,202        43,077
Coverage, lines and branches        100%, 100%    100%, 100%
Mutants, all and control            90%, 100%     90%, 100%
Free spare cells                    666           660
==================================  ============  ============

The wire grows by 4,540 um, the ECO's new wire and the reroutes of its 16
nets. The reference netlist has 125 cells fewer because the patched RTL was
synthesized again; the layout holds the 1.1 cells.

7 Not Run or Open
=================

* Metal5 and Via4 are not held, because link_up's new branch takes two Via4
  stacks and 35 um of Metal5 (section 3).
* The patched bench was seen to fail on the 1.1 RTL in the simulator
  (``+test=link_up``)::

     ERROR at 16973.9 ns: ring_out is 0, 1 expected (frame 0 bit 36)
     ERROR at 17974.0 ns: steady link: link up reads 0, 1 expected

  On the patched RTL it passed in the sign-off command (bench 17 of 17,
  coverage 100% of 673 lines and 321 branches, mutants 90% and 100%).
* The mutant draw placed no mutant in the new logic. A reset of the core
  side's copy of the flag cannot be seen at the ports, because the copy is 1
  again before the first access after a core reset can execute.
* The bench takes at most twelve runs, so the new case runs chained after
  the link reset run (``+test=link_reset,link_up``).
* While the bench was written, a weakness of the interface was found: after
  a link reset, a whole packet already in link_fifo is sent and the partly
  moved packet behind it is dropped, while the interface (section 9) speaks
  only of the words moved to link_fifo in that time. The existing bench
  matches lost packets only at the head of the queue, and the new case uses
  packets longer than link_fifo to stay clear of it. The text and the
  matching are not yet tightened.
* tests/cases/spare_half_wired.py leaves a wired spare with its inputs tied,
  and the floorplan check fails on it::

     FAIL  spares: 2 faults, such as spare_central_0_0_inv has 1 inputs not tied in its cluster; spare_central_0_0_nand2 drives a net with 2 of 2 inputs still tied

* The kit's extra DRC rules and density rules were not run on the ECO
  layout.
* After the release, the hand-off's comparison of the two abstracts became a
  target of its own, ``make eco-lef-check``.
  tests/cases/eco_lef_pin_moved.sh moves one pin of the ECO's abstract by
  5 nm, and the check fails on it::

     build/flow/6_final.lef /tmp/lefcase/6_final.lef differ: byte 637, line 25
     FAIL: the ECO's LEF differs from that of release 1.1

8 Release Run
=============

In the clone of commit 6d03170, ``make signoff`` built synthesis and the
layout of 1.1 to GDS, byte for byte in the DEF as in run 09, and ended::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rdo_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   Project checks passed

It then synthesized the patched RTL, ran the ECO stage on that database, with
the same DEF as the record run, and signed off the ECO's configuration::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rdo_core-eco: 31 passed; not applicable: rebuilt, levels, faults
   Project checks passed
   check_floorplan: passed on build/eco/status_link_up/flow/6_final.def
   ECO checks passed

``make handoff`` ended with ``LEF of the ECO equals that of release 1.1``
and ``HANDOFF PASS: build/handoff``, 20 views stamped 6d03170, and
``signoff run signoff/rdo_core_eco.toml --release`` with
``SIGNOFF PASS rdo_core-eco: 31 passed``, nothing open. CI (``make ci``) on
a fresh clone of the same commit gave ``ci: 6 passed, 0 failed`` in 618 s.
