.. ----------------------------------------------------------------------------
.. integration.rst   Datasheet of rdo_core for chip integration
.. ----------------------------------------------------------------------------

==========================
rdo_core Integration Notes
==========================

1 Block
=======

rdo_core is a hard block of the readout chip, placed between the analog front
end on its north side and the service strip on its south side, with the hub
link leaving at its east end. It is hardened flat on IHP SG13G2. Its behaviour
at the ports is given in the rdo_core Interface and its design in the rdo_core
Specification.

The outline is fixed. The die is 4,305.12 by 880.74 um with its origin at the
south-west corner, and the core is 4,284.96 by 858.06 um inside it, from
(10.08, 11.34) to (4,295.04, 869.40) um. Signals use Metal1 to Metal5, and the
supply pins are on TopMetal1. TopMetal2 is left to the chip, and the block
draws nothing on it.

2 Views
=======

make handoff builds every view into one folder from the routed layout, checks
them and writes a manifest with the mode, the corner, the commit and a
checksum of each file. It fails when a view is missing or a check fails. The
views are listed below.

==================================  =====  ==========  ==========================
File                                Mode   Corner      Content
==================================  =====  ==========  ==========================
rdo_core.gds                                           merged layout, the one
                                                       that DRC and LVS passed
rdo_core.lef                                           abstract with pins,
                                                       obstructions and antenna
                                                       figures
rdo_core.v                                             routed netlist
rdo_core_func_{slow,typ,fast}.lib   func   all three   timing views
rdo_core_shift_{slow,fast}.lib      shift  slow, fast  timing views
rdo_core_{slow,typ,fast}.spef              all three   parasitics
rdo_core_func_{corner}.sdc          func   each        constraints
rdo_core_shift_{corner}.sdc         shift  each        constraints
rdo_core_lane_skew.rst              func   slow, fast  lane skew table
==================================  =====  ==========  ==========================

The corners are slow (1.08 V, 125 C, maximum RC), typical (1.2 V, 25 C,
nominal RC) and fast (1.32 V, -40 C, minimum RC). Each timing view is written
in a session of its own corner from the parasitics of that corner, so that the
fast view does not carry the slow clock-to-output. The views are written from
the constraints without their driving cells, because a driving cell would be
counted into every arc. A check compares each func view at slow and fast
with flat timing of the routed block, port by port (section 11).

The LEF carries, on every signal pin, the gate area of the inputs and diodes
that the pin's net reaches inside the block and the diffusion area of the
driver of each output, so that the chip can check antennas across the
boundary. It has obstructions over Metal1 to Metal5 and TopMetal1, with the
pins and supply straps cut out, and no shape on TopMetal2.

3 Pins
======

Each signal pin lies on the edge that faces its neighbour. The tables below
are generated from the LEF of the layout that passed sign-off.

.. include:: integration_pins.rst

The scan pins stand in one group for each clock domain, outside the core and
ring port groups, and each chain has its scan_in and then its scan_out
(rdo_core Specification, section 15.3). The tables are written from the
block's LEF by make pin-table.

4 Clocks
========

The block has three clock inputs and one forwarded clock output. They are
asynchronous to each other, and the chip must keep them in separate clock
groups. The entry points and the tree figures of the routed block are listed
below, from the extracted parasitics of each corner in run 13 (release 1.4).

========  =====  ==============  =============  ======================  ======================
Clock     Edge   Position (um)   Period         Insertion slow / fast   Skew slow / fast
========  =====  ==============  =============  ======================  ======================
core_clk  south  x = 2,088.96    8.333 ns       2.105 / 0.942 ns        0.432 / 0.208 ns
link_clk  east   y = 367.08      12.5 ns        0.437 / 0.193 ns        0.019 / 0.010 ns
ring_clk  south  x = 1,056.96    100 ns         0.610 / 0.271 ns        0.005 / 0.004 ns
========  =====  ==============  =============  ======================  ======================

Insertion is the mean arrival at the sinks and skew the spread over all of
them, the SRAM clock pins included. The core_clk figures count the
SRAMs, whose clock pins are reached earliest (1.762 ns at the slow corner)
on purpose, because their read data are the longest paths. Two thirds of the
core_clk flops are clocked through clock gates, whose branches are balanced
against the ungated ones. The
limits are 2.7 ns and 0.6 ns for core_clk and 3.5 ns and 0.5 ns for link_clk.
In the shift mode all three clocks run at 40 ns from the tester over the same
trees.

fwd_clk and lane_out[3:0] leave the east edge from one branch of the link_clk
tree. Each lane changes within 0.35 ns of the rising edge of fwd_clk at the
block pins, and lane-to-lane skew there is at most 0.5 ns. The hub samples on
the falling edge. The window holds at the block pins only, so the chip must
route the five nets from the east pins to their pads with matched length and
load. Each of the five pins drives 50 fF. The lane skew table gives each
lane's path and its rise and fall arrivals at both corners.

fwd_clk stops low while link_rst_n is asserted and restarts with the first
idle word after it. A pad or receiver on the hub side must tolerate a stopped
forwarded clock.

5 Constraints
=============

Port budgets count from the mean clock arrival at the port registers of the
routed block. The committed constraints (constraints/rdo_core_func.sdc and
constraints/rdo_core_shift.sdc) compute that arrival in the timer from the
layout being timed, with a procedure of the sign-off command, and they are
what the flow and the sign-off read. The hand-off constraints stand alone.

The hand-off constraints are one file for each mode at each corner
(rdo_core_func_slow.sdc and so on). They hold the same clocks, exceptions,
loads and budgets as the committed files but read no other file. For each
clock they give the early and late arrival at the port register nearest the
mean arrival, measured on the routed block at that corner, and every budget
counts from those numbers: an input budget is added to the arrival, and an
output budget ends there. The clocks are set propagated, because the numbers
hold only for the built tree. Timed with the block's netlist and parasitics
at the same corner, each file gives every port the slack that the committed
constraints give, within 1 ps, which make handoff checks.

The hand-off constraints let the block be timed alone, against the budgets
of the specification, without the sign-off command. At the chip level the
block is timed from its Liberty view, whose arcs carry the clock insertion
delay, or flat from its netlist and SPEF under the chip's own constraints.
The committed constraints need the sign-off command's procedure and are not
meant for the chip flow.

6 Supply
========

The block has one supply net pair, VDD and VSS, at 1.2 V nominal. The standard
cells and the SRAM periphery and array supplies (VDD!, VDDARRAY! and VSS!) are
all joined to it. The supply pins are TopMetal1 straps that run north to south
over the whole height of the block, 2.2 um wide, with a VDD strap every
50.4 um and a VSS strap between each pair.

The chip must feed the block from TopMetal2 straps that run east to west over
it, 100 um apart for each net, with a via stack at each crossing of a
TopMetal2 strap with a TopMetal1 strap of the same net. The block's static
drop of 0.060% on the worst rail (run 13) is computed with the supply applied
at exactly those crossings. The drop limit of 3% per rail is shared between
the levels, and the block keeps to 1.5%, which leaves 1.5% (18 mV) to the
chip. A wider TopMetal2
pitch, or a region of the block without TopMetal2 straps, raises the block's
drop and must be agreed before the chip grid is drawn.

7 Resets, Test Mode and Scan
============================

Each of the three domains has an active-low reset pin. A reset is asserted
asynchronously and released through a synchronizer in its domain, so the
domain clock must run for the block to leave reset. The resets can be
asserted alone and in any order, and the rdo_core Interface, section 9, gives
what each does at the ports. core_rst_n resets the configuration, and the ring
controller must write the configuration again after each core reset.

test_mode and scan_en must be held at 0 in the functional mode. Scan test is
entered with test_mode at 1 and the three reset pins held high. With
test_mode at 1 each reset synchronizer passes its pin through, so a reset pin
held low would hold its domain in reset. The block has eight chains: chains 0
to 5 on core_clk, chain 6 on link_clk and chain 7 on ring_clk, each between
its scan_in and scan_out pin on the south edge. No chain crosses a clock
domain, so no lockup latch is needed. scan_en at 1 shifts the chains, with the
three clocks pulsed together at up to 25 MHz, and scan_en at 0 captures. In
one capture cycle the tester must pulse exactly one of the three clocks, as
the rdo_core Specification, section 18.2, states, because paths between the
domains are timed for that procedure only. Each scan port has 10 ns in and out
against the clock of its chain, and scan_en 10 ns in against each clock.

8 Service Strip
===============

The service strip must drive the trigger port in step with trig_ready, which is
high in one cycle of each crossing. A trigger offered in any other cycle is
ignored. It aligns the crossing number with trig_bcr once per orbit (3,564
crossings). The trigger and read ports carry 4.2 ns of input and output budget
each, so every ready is a register that cannot depend on the request of the
same cycle.

The read port has one ready for each kind of read. A regional read is taken
when rd_valid, rd_regional and rd_regional_ready are high, and a full read when
rd_valid and rd_full_ready are high with rd_regional low. A request offered
while the ready of its own kind is low is ignored and must be offered again.
Each ready counts only its own request queue of four, so regional reads are
taken while the full-read queue is full. A full read takes its tag out of the
tag table in its lookup cycle, and a regional read of the same tag is answered
from the table as it stands at the regional read's lookup. The rdo_core
Interface, section 4.1, gives the boundary in cycles from the pins.

A tag can be triggered again as a new event once its full read has been
looked up, two cycles after the read is accepted with the scheduler idle. A
trigger decided earlier finds the tag valid and is reported as skipped by the
next read of the tag.

9 Hub Decoder
=============

The hub decoder must follow the packet format of the rdo_core Specification,
section 8. The rules below are the ones most easily missed.

* K28.5 is the only comma on the lanes, and the decoder must align each lane
  on it only. The start code K27.7, the end code K29.7 and the abort code
  K30.7 are not commas.
* An idle word (K28.5 on all four lanes) is sent in each symbol period for
  which the block has no word ready. It can appear between packets and also
  between the words of a packet, and the decoder must skip it. Packets follow
  each other without idles when the queues are full.
* An abort word (K30.7 on all four lanes) ends an open packet, whose words must
  be discarded. One all-zero cluster word can come just before an abort that
  follows a core reset. After a link reset the block sends four idle words and
  then one abort word, whether or not a packet was open, so that the decoder
  can align before it sees the abort.
* A header-only packet has a start word and an end word. Its end word carries
  the skipped flag or the unknown-tag flag, and its crossing number is 0.
* The cluster count of the end word must equal the clusters received. A
  mismatch means a lost word.
* At the quarter edges (strips 63 and 64, 127 and 128, 191 and 192), a strip
  can appear both in the pattern of a cluster that starts in the last three
  strips of a quarter and as a cluster of its own. The decoder must not count
  such a strip twice when it forms hit lists. A cluster has the same pattern in
  regional and full reads.
* Each lane keeps a separate running disparity, and lane k carries byte k of
  the word.

10 Configuration Ring
=====================

The ten chips of a module share one ring on ring_clk (10 MHz). A frame is 47
bits, sent most significant bit first after at least one idle bit: start bit,
chip id (4), write (1), address (8), write data (16), read data (16) and
status (1). ring_out is ring_in delayed by one ring_clk cycle. The chip whose
chip_id[3:0] equals the chip id field executes the frame and replaces the read
data and status fields as the frame passes, and the status bit is 1 only when
the access was executed (rdo_core Specification, section 11). An access takes
at least 48 ring cycles (4.8 us), and a frame leaves the tenth chip ten ring
cycles after it enters the first.

chip_id[3:0] are straps. They must be tied on the chip or the module before
any reset is released and must not change while the block runs, because they
are compared without a synchronizer. The ring input and output have 45 ns of
budget against ring_clk.

A ring reset of one chip cuts any frame that passes through it, and the chips
further along the ring can execute the rest of that frame with zeros in place
of the bits cut. The ring controller must send no frame while any ring reset of
the module is asserted, and must leave at least 48 idle bits on the ring after
ring_rst_n rises (46 after the synchronizer releases), because a chip takes a
frame only after 46 zero bits once its reset synchronizer releases.

11 Checks of the Views and Their Limits
=======================================

The checks that make handoff runs on the views, and their results for the
release, are listed below.

=============================  ===========================================================
Check                          Result (run 13)
=============================  ===========================================================
LEF pins and size              equal to those of release 1.2 (make lef-pins-check)
LEF antenna figures            316 signal pins, each figure equal to the one recomputed
                               from the routed design
LEF check                      256 pins north, 53 south (Metal4), 7 east (Metal3),
                               hit_in in strip order, supply on TopMetal1 only,
                               obstructions on Metal1 to Metal5 and TopMetal1, nothing on
                               TopMetal2, gate area 0.109 to 1.451 um2 on 299 inputs,
                               diffusion area 0.709 to 1.414 um2 on 17 outputs
view check, func slow          1,247 figures of 316 ports, worst +2.6 ps
                               (rd_valid setup), limit 30 ps
view check, func fast          1,247 figures of 316 ports, worst +5.6 ps
                               (core_rst_n setup), limit 30 ps
view check, shift slow         1,262 figures of 316 ports, worst -3.6 ps
                               (core_rst_n setup), limit 30 ps
view check, shift fast         1,262 figures of 316 ports, worst +2.5 ps
                               (rd_valid setup), limit 30 ps
hand-off constraints           625 port slacks in func and 628 in shift at each
                               corner, equal to the committed constraints' within
                               0.01 ps
lane skew table                slow -0.065 to +0.065 ns, fast -0.031 to +0.025 ns
                               against +/-0.35 ns, lane-to-lane skew 0.077 / 0.033 ns,
                               with the crosstalk estimate beside them (section 13)
=============================  ===========================================================

make handoff checks the func and shift views, each against flat timing of its
own mode at the same corner.

The views do not cover the items below.

* The SRAM built-in self-test ports are tied off inside the block, and the
  views have no test access to them.
* The kit's density rules were not run, and metal fill and density are left
  to the chip. The kit's extra DRC rules, which the sign-off command leaves
  out above 10,000 cells, were run once on the layout of release 1.4 and
  found nothing (run 13), as on those of releases 1.1 and 1.3 (runs 09
  and 12).
* The power figure of 58.6 mW (run 13) is an estimate, from the simulated
  sustained workload with the extracted parasitics at the typical corner.
* The views model the block in the func and shift modes only. The shift
  views time both the shift and the capture cycle of scan test, for the
  tester's procedure of the rdo_core Specification, section 18.2.

12 Spare Cells
==============

The block contains 74 clusters of spare cells for metal-only changes, 666
cells of 8,996 um2 in all, 1.61% of the 41,268 placed cells and 0.97% of the
standard-cell area of the routed block of release 1.4 (run 13). Each cluster
holds a two-input NAND, a two-input NOR, an inverter, a buffer, a two-input
multiplexer, an and-or-invert gate (sg13g2_a21oi_1) and a flop with reset
(sg13g2_dfrbp_1), with one tie-low and one tie-high cell that hold all their
inputs. Their outputs are open, and the flop is held in reset with its clock
pin tied low. The spares are in no scan chain and on no clock net. The
clusters are spread over the block as listed below.

=======================================  ========  ========
Region                                   Grid      Clusters
=======================================  ========  ========
hit band, under the hit pins             1 x 11    11
central band, between the macro rows     2 x 21    42
south band, along the south pins         1 x 11    11
link region, east of the macros          5 x 2     10
=======================================  ========  ========

Each spare is named spare_<region>_<row>_<column>_<cell> (for example
spare_central_1_20_mux2), with row 0 at the south and column 0 at the west of
its region. The tie cells of a cluster are named in the same way
(spare_central_1_20_tielo and spare_central_1_20_tiehi), and so are their nets
(spare_central_1_20_low and spare_central_1_20_high). The rdo_core
Specification, section 15.4, gives the cells, the grid and the regions.

In releases 1.3 and 1.4 every spare is free. Release 1.2 used six spares of five
clusters of the layout of 1.1 (the rdo_core run record of release 1.2), and
the change that they made is part of the RTL of 1.3. `make eco-spares` lists
the free spares of the current layout by cluster.

13 Signal Integrity
===================

The sign-off times the extracted wires by the Liberty tables alone. Release
1.4 adds a crosstalk estimate of the block's own (make crosstalk), which
times the routed block again with the coupling capacitances of the layout
tool's extraction and its coupling model, in which a neighbour that switches
within a victim's window delays its late edge and hastens its early one.
It is an estimate and not part of the sign-off. In run 13 every setup and
hold slack of the estimate is at or above zero in func and shift at the slow
and fast corners, and the lanes stay within +/-0.35 ns of fwd_clk. The
estimate and what it leaves out are listed below.

==================================  ============================================
Item                                Estimate of run 13
==================================  ============================================
Nets                                every net of the block, with the couplings
                                    of the flow's extraction (nominal rules,
                                    capacitance x 1.12 slow, x 0.88 fast)
Modes and corners                   func and shift, slow and fast, one session
                                    each
Checks                              setup, hold, recovery, removal, gating, the
                                    lane window and lane-to-lane skew
Worst setup, func slow              +0.029 ns (plain +0.271 ns)
Worst hold, func fast               +0.001 ns (plain +0.086 ns)
Worst hold, shift fast              +0.003 ns (plain +0.086 ns)
Lanes, slow and fast                -0.084 to +0.075 ns and -0.042 to +0.028 ns
Clock nets                          no delay: the model moves no clock edge
Couplings to wires outside          not counted
Glitch noise                        not checked
==================================  ============================================

The layout tool's coupling model delays and hastens data edges only. Clock
arrivals read the same with and without it, so the estimate shows nothing of
what the spacing rule on the upper clock nets gains. That gain shows as
coupled capacitance (rdo_core run record of release 1.4, section 3). No
installed tool computes glitch noise on the routed block against a noise
limit, and the kit's Liberty has no noise immunity data. The layout tool's
repairs estimate glitches on nets into set and reset pins and into the SRAMs
on placed and globally routed wires and cure them, but they give no figure
for the routed block. Glitch noise therefore stays unchecked.

The block assumes the aggressors outside it given below.

* TopMetal2 over the block carries the chip's supply straps (section 6). A
  chip signal routed over the block on TopMetal2 couples to the block's
  Metal5 wires between the TopMetal1 straps, which the block's estimate
  does not see. Such a signal must be included in the chip's own analysis.
* The front end's discriminator outputs reach the hit_in pins on Metal4 at
  the north edge, 3.84 um apart, and switch at any time against core_clk.
  The block samples them once per crossing and holds its port registers on
  the hit band. Their coupling inside the block is in the estimate. The
  chip's wires up to the pins, and what they couple to, are the chip's.
* The hub lines leave the east pins on Metal3, 7.56 um apart. fwd_clk is
  shielded inside the block by supply wires on the tracks either side from
  its output buffer to the die edge, and the chip should continue the
  shield to its pad. The lanes run beside it as one group, and their
  coupling to each other is in the estimate.

The hand-off SPEF files carry every coupling capacitance of the flow's
extraction between the block's own nets (about 1.5 million entries), so the
chip can run a crosstalk analysis of its own on the block's nets. They carry
no coupling to the chip's wires, which the chip's extraction of the
surroundings must add.

14 Releases
===========

Each release is the view set that make handoff writes from one commit, and
the README names the commit of each. The releases are listed below.

=======  =================================================================
Release  Change
=======  =================================================================
1.0      first release
1.1      capture cycle of scan test timed, scan pins by plan, spare cells
1.2      STATUS bit 9 (link up), a metal-only change of 1.1
1.3      register banks clock gated, a new layout of the function of 1.2
1.4      crosstalk estimate and repair, spaced clock nets, shielded fwd_clk,
         a new layout of the function of 1.3
=======  =================================================================

Release 1.2 changes metal and via layers only, on the spares of 1.1. Its
base layers, cells, pins, outline, clock tree and LEF equal those of 1.1,
and TopMetal1 and TopVia1 are unchanged, so the block is placed and joined
to the chip's grid exactly as before. A controller reads bit 9 of STATUS
as 1 while the chip's link side is up, and as 0 while link_rst_n holds it in
reset and until the link side is ready again. Release 1.1 reads 0 in that
bit. The rdo_core Interface, sections 7 and 8, gives the bit and its timing
around a link reset.

Release 1.3 changes every mask but keeps the outline, the LEF pins and the
function of release 1.2, so the block is placed and joined to the chip's
grid as before, and `make lef-pins-check` holds its LEF to that of 1.2.
Its timing views, SPEF and GDS are new. The block's power on the sustained
workload falls from 92.3 to 60.2 mW (estimate), which lowers the current
that the chip's TopMetal2 straps carry into the block. The spare cells are
placed again by the plan of section 12, and all of them are free. The
rdo_core Interface, section 9, now states which packets a link reset loses.

Release 1.4 changes every mask but keeps the outline, the LEF pins and the
function of release 1.3, so the block is placed and joined to the chip's
grid as before, and `make lef-pins-check` holds its LEF to that of 1.2. Its
timing views, SPEF and GDS are new. The upper clock nets are spaced, fwd_clk
is shielded up to the die edge, and the block carries the crosstalk estimate
of section 13. Its power on the sustained workload is 58.6 mW (estimate,
run 13).
