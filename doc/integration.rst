.. ----------------------------------------------------------------------------
.. integration.rst   Notes for placing rdo_core in the chip
.. ----------------------------------------------------------------------------

==========================
rdo_core Integration Notes
==========================

1 Block
=======

rdo_core is a hard block of the readout chip, placed between the analog front
end on its north side and the service strip on its south side, with the hub
link leaving at its east end. It is hardened flat on IHP SG13G2 and handed over
as GDS, LEF, Liberty at the slow and fast corners, a netlist, SPEF, and the
constraints of both modes. Its behaviour at the ports is given in the rdo_core
Interface and its design in the rdo_core Specification.

The block uses Metal1 to Metal5 for signals and TopMetal1 for its supply pins.
TopMetal2 is left to the chip. The outline follows from the synthesized area at
52% utilization and an aspect ratio of 5:1. The die is 4,305.12 by 880.74 um,
with a core of 4,284.96 by 858.06 um and a margin of 10.08 um on each side
(Specification, section 15). The LEF of each release gives the exact figure.

2 Supply
========

The block has one supply net pair, VDD and VSS, at 1.2 V nominal. The standard
cells and the SRAM periphery and array supplies (VDD!, VDDARRAY! and VSS!) are
all joined to it. The supply pins are TopMetal1 straps that run north to south
over the whole height of the block, 2.2 um wide, with a VDD strap every
50.4 um and a VSS strap between each pair.

The chip feeds the block from its TopMetal2 straps, which run east to
west. The block's drop budget assumes the values below.

=================================================  ==========================
Assumption                                         Value
=================================================  ==========================
TopMetal2 strap pitch over the block, each net     100 um
feeds                                              a via stack at each
                                                   crossing of a TopMetal2
                                                   strap with a TopMetal1
                                                   strap of the same net
static IR drop inside the block, each rail         1.5% (18 mV)
static IR drop left to the chip, each rail         1.5% (18 mV)
=================================================  ==========================

With the 100 um pitch no point of a TopMetal1 strap is more than 50 um from a
feed. A wider TopMetal2 pitch, or a region of the block without TopMetal2
straps, raises the block's drop and must be agreed before the chip grid is
drawn.

3 Pins
======

Each signal pin lies on the edge that faces its neighbour. The pin groups are
listed below, from west to east on the north and south edges and from south to
north on the east edge.

=====  ======  =================================================================
Edge   Layer   Pins in order
=====  ======  =================================================================
north  Metal4  hit_in[0] to hit_in[255] in strip order, 64 pins evenly spread
               over each quarter of the width west of the link end
south  Metal4  chip_id[0] to chip_id[3], ring_in, ring_clk, ring_rst_n,
               ring_out, centred at the boundary of quarters 0 and 1
south  Metal4  trig_valid, trig_tag[0] to trig_tag[6], trig_bcr, trig_ready,
               test_mode, scan_en, core_rst_n, core_clk, rd_valid, rd_regional,
               rd_tag[0] to rd_tag[6], rd_quarter[0] to rd_quarter[3],
               rd_ready, centred at the boundary of quarters 1 and 2
south  Metal4  scan_in[7:0] and scan_out[7:0], beside the ends of their chains
east   Metal3  link_rst_n, link_clk, then lane_out[0], lane_out[1], fwd_clk,
               lane_out[2], lane_out[3], centred on the central band
=====  ======  =================================================================

The pins of each south group are 3.84 um apart and the east pins 5.04 um
apart, with one empty place between link_clk and lane_out[0]. The scan pin
positions are fixed when the chains are stitched, and the LEF of each release
gives them.

4 Timing Views and Constraints
==============================

The block is timed in two modes, each with a constraints file. They are
listed below.

=====  ==============================  =======================================
Mode   Constraints                     Setting
=====  ==============================  =======================================
func   constraints/rdo_core_func.sdc   test_mode and scan_en 0, clocks and
                                       port budgets of the functional mode
shift  constraints/rdo_core_shift.sdc  test_mode and scan_en 1, all three
                                       clocks at 40 ns, each port 10 ns in
                                       and out
=====  ==============================  =======================================

The Liberty views are made at the slow corner (1.08 V, 125 C) and the fast
corner (1.32 V, -40 C for the cells) from the routed block with its extracted
parasitics. Port budgets count from the mean clock arrival at the port
registers, and the views include that insertion delay. core_clk, link_clk and
ring_clk are asynchronous to each other, and the chip must keep them in
separate clock groups. Both constraint files source the sign-off command's
``sdc.tcl`` (installed under ``/opt/signoff``) for the procedure
``at_mean_arrival``, which places each port budget at the mean clock arrival
of the layout that is timed. A chip flow without that command must give the
port delays against its own clock arrival instead.

5 Forwarded Clock and Lanes
===========================

fwd_clk and lane_out[3:0] leave the block on the east edge from one branch of
the link_clk tree. Each lane changes within 0.35 ns of the rising edge of
fwd_clk at the block pins, and lane-to-lane skew there is at most 0.5 ns. The
hub samples on the falling edge of fwd_clk. The window holds at the block pins
only. The chip must therefore route the five nets from the east pins to their
pads with matched length and load, and its mismatch must fit in what the hub
allows beyond the block's window. Each of the five pins drives 50 fF.

fwd_clk stops low while link_rst_n is asserted and restarts with the first
idle word after it. A pad or receiver on the hub side must tolerate a stopped
forwarded clock.

6 Resets
========

Each of the three domains has an active-low reset pin. A reset is asserted
asynchronously and released through a synchronizer in its domain, and the
domain clock must run for the block to leave reset. The resets can be
asserted alone and in any order, and the rdo_core Interface, section 9, gives
what each does at the ports. core_rst_n resets the configuration, and the ring
controller must write the configuration again after each core reset.

A ring reset of one chip cuts any frame that passes through it, and the chips
further along the ring can execute the rest of that frame with zeros in place
of the bits cut. The ring controller must send no frame while any ring reset of
the module is asserted, and must leave at least 46 idle bits on the ring after
it, because a chip takes a frame only after that many zero bits once its ring
reset ends.

7 Service Strip
===============

The service strip must drive the trigger port in step with trig_ready, which is
high in one cycle of each crossing. A trigger offered in any other cycle is
ignored. It aligns the crossing number with trig_bcr once per orbit (3,564
crossings). The trigger and read ports carry 4.2 ns of input and output budget
each. trig_ready and rd_ready are therefore registered and cannot depend on the
request of the same cycle.

One rd_ready serves regional and full reads. While the full-read request queue
is full, a regional read is not accepted either. A separate ready for regional
reads would need a change of the port list.

A tag can be triggered as a new event only after the packet of its full read
has been built. A trigger that comes earlier finds the tag still valid and is
reported as skipped by the next read of the tag.

8 Hub Decoder
=============

The hub decoder must follow the packet format of the rdo_core Specification,
section 8.
The rules below are the ones most easily missed.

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
