.. ----------------------------------------------------------------------------
.. interface.rst   Ports, registers and access rules of rdo_core
.. ----------------------------------------------------------------------------

==================
rdo_core Interface
==================

1 Boundary
==========

rdo_core has four neighbours. The analog front end drives the hit bus on the
north edge. The service strip on the south edge supplies core_clk and
ring_clk, the resets, the trigger and read ports and the ring. The hub link
leaves on the east edge, where link_clk and link_rst_n also enter. The
behaviour behind the ports is given in the rdo_core Specification, which this
document cites by section.

Port budgets in the functional mode count from the mean clock arrival at the
registers. An input budget is the latest arrival of the signal at the pin after
the clock edge, and an output budget is the time that the outside needs before
the next edge. Inputs are driven by sg13g2_buf_4. Outputs drive 10 fF, except
lane_out and fwd_clk, which drive the pad ring at 50 fF. In the shift mode
each port is budgeted at 10 ns in and out against the clock of its
domain.

2 Ports
=======

The ports are listed below by interface.

=================  ===  =====  ========  ===============  ========================
Port               Dir  Width  Clock     Budget           Meaning
=================  ===  =====  ========  ===============  ========================
hit_in             in   256    core_clk  3.0 ns in        discriminator outputs,
                                                          strip s on bit s
core_clk           in   1                                 core clock, 120 MHz
core_rst_n         in   1                asynchronous     core domain reset,
                                                          active low
trig_valid         in   1      core_clk  4.2 ns in        trigger request
trig_tag           in   7      core_clk  4.2 ns in        tag of the trigger
trig_bcr           in   1      core_clk  4.2 ns in        bunch counter reset
trig_ready         out  1      core_clk  4.2 ns out       high in phase 0 of each
                                                          crossing
rd_valid           in   1      core_clk  4.2 ns in        read request
rd_regional        in   1      core_clk  4.2 ns in        1 regional, 0 full
rd_tag             in   7      core_clk  4.2 ns in        tag to read
rd_quarter         in   4      core_clk  4.2 ns in        bit q selects quarter
                                                          q (strips 64q to
                                                          64q+63) of a regional
                                                          read
rd_full_ready      out  1      core_clk  4.2 ns out       a full read can be
                                                          accepted
rd_regional_ready  out  1      core_clk  4.2 ns out       a regional read can be
                                                          accepted
ring_clk           in   1                                 ring clock, 10 MHz
ring_rst_n         in   1                asynchronous     ring domain reset,
                                                          active low
ring_in            in   1      ring_clk  45 ns in         ring frames from the
                                                          previous chip
ring_out           out  1      ring_clk  45 ns out        ring frames to the next
                                                          chip
chip_id            in   4                static           position of the chip on
                                                          the ring
link_clk           in   1                                 link clock, 80 MHz,
                                                          from the hub
link_rst_n         in   1                asynchronous     link domain reset,
                                                          active low
lane_out           out  4      fwd_clk   window +/-0.35   8b/10b lanes to the hub
                                         ns at the pin
fwd_clk            out  1                                 forwarded clock,
                                                          link_clk gated
test_mode          in   1                static           1 in scan test
scan_en            in   1      each      static in func,  1 to shift the chains,
                               clock     10 ns in, shift  0 to capture
scan_in            in   8      chain     10 ns in,        chain inputs
                               clock     shift
scan_out           out  8      chain     10 ns out,       chain outputs
                               clock     shift
=================  ===  =====  ========  ===============  ========================

Chains 0 to 5 are clocked by core_clk, chain 6 by link_clk and chain 7 by
ring_clk. The hub samples lane_out on the falling edge of fwd_clk, and
lane-to-lane skew at the pins is at most 0.5 ns.

3 Trigger Port
==============

trig_ready is a register. It is high for one cycle in each crossing, the phase
0 cycle, once core_ready is high, and low during and after a core reset until
then. A trigger is taken in a cycle in which trig_valid and trig_ready are both
high, and trig_tag is taken with it. trig_valid in any other cycle is ignored,
so at most one trigger is taken per crossing.

trig_bcr is read only in the cycles in which trig_ready is high. It zeroes the
crossing number. The crossing in which it is taken is crossing number 0, and
the next is 1. Until the first trig_bcr after a core reset, the crossing number
counts the crossings since the reset (Specification, section 4.1). trig_bcr
and trig_valid can be high together, and the trigger then belongs to crossing
number 0. trig_bcr in a cycle with trig_ready low is ignored.

A trigger taken in crossing t returns the hits of crossing t-L (Specification,
section 4.3). Triggers are not refused for lack of buffer space. A trigger
that cannot be stored is skipped and counted (section 8).

4 Read Port
===========

The read port has one ready output for each kind of read. Both are registers,
and neither depends on an input of the same cycle. A read is accepted in a
cycle in which rd_valid is high and the ready of its own kind is high, the
kind being chosen by rd_regional: rd_regional_ready for a regional read
(rd_regional = 1) and rd_full_ready for a full read (rd_regional = 0).
rd_regional, rd_tag and rd_quarter are taken with it. rd_valid in a cycle in
which the ready of its kind is low is ignored, whatever the other ready shows.
At most one read is accepted per cycle.

Each ready counts only the request queue of its own kind, which holds four
requests. It is high when that queue can take one more request after those
already in it, the one still in the port register and the one that may be
accepted in the current cycle. A regional read is therefore accepted while the
full-read queue is full. Both readies are low while core_rst_n is asserted and
until the core is ready after it (section 9).

A regional read keeps the stored event and scans the quarters set in
rd_quarter. A full read ignores rd_quarter, scans all four quarters and frees
the slot. Each accepted read is answered by one packet on the link. A waiting
regional read is started ahead of every waiting full read, and its packet is
sent ahead of every full packet whose start word is not yet in link_fifo.
Packets of one kind are sent in the order in which their reads are accepted.
A full packet whose start word is in link_fifo is finished first, so the
regional read latency of section 10 of the Specification holds without
contention only. Its bound under load is derived in the Specification,
section 6.

4.1 Reads of One Tag
--------------------

The outcome of a regional read is decided by the tag table entry in the cycle
in which the read is looked up, not by the order in which reads are accepted.
A full read takes its entry out of the table in its lookup cycle: the entry
becomes invalid there, although the slot is freed only after its words have
been read. A regional read looked up before that cycle returns the event. A
regional read looked up later sees the entry as it is then, which is header
only (skipped flag or unknown-tag flag, as in section 8), or the new event if
the tag has been triggered again since.

Reads are looked up one at a time. A read accepted in cycle k waits from
cycle k+1. In each cycle in which the scheduler is free, it picks a waiting
regional read if the high packet queue has room for a largest packet, or,
when no regional read waits, a waiting full read if the low packet queue has
room. The read picked is looked up in the next cycle. With an empty scheduler
and room in both queues, a read accepted in cycle 0 is picked in cycle 1 and
looked up in cycle 2.

The table below gives the outcome for a full read F and a regional read R of
one stored event of tag T, with F accepted in cycle 0, an idle scheduler and
room in both packet queues.

=================  ==========================================================
R accepted in      Outcome of R
=================  ==========================================================
cycle -2, -1 or    R is looked up first and returns the event. F follows
earlier            and frees the slot.
cycle 0            Cannot occur, because one read is accepted per cycle.
cycle +1, +2 or    F is looked up in cycle 2, before R. R answers header
later              only, or returns the new event if a trigger of T has
                   been stored since (below). On an idle link, R's packet
                   is sent first when R is accepted by cycle +4, before F's
                   start word is moved into link_fifo in cycle 5.
=================  ==========================================================

When the scheduler is busy with an earlier packet, or the low packet queue has
no room, F is not picked in cycle 1. R accepted in cycle k is then looked up
before F whenever F has not been picked by cycle k, because no full read is
picked while a regional read waits.

A trigger of T is decided in the cycle after it is accepted (section 3). A
trigger decided before F's lookup cycle finds the entry valid and is skipped,
and the read of T after F answers skipped. A trigger decided in F's lookup
cycle (accepted in cycle 1 above) is skipped in the same way. A trigger
decided after F's lookup cycle (accepted in cycle 2 or later above) is stored
as a new event, in another slot while F still holds the old one, and a
regional read of T looked up after its decision returns the new event. Its port B reads wait until the copy of the
new event has finished.

5 Hub Link
==========

The lanes carry one link word per symbol period of ten link_clk cycles. The
word formats, the control symbols and the lane mapping are given in the
Specification, section 8. Each lane shifts its 10-bit symbol out bit a first,
one bit per link_clk cycle, from a flop on the rising edge of link_clk. Each
lane keeps a running disparity of its own, which starts at RD- after a link
reset.

lane_out is timed against fwd_clk on the same rising edge at the east pins.
Each lane must change within 0.35 ns of the rising edge of fwd_clk, which
leaves the hub 6.25 - 0.35 = 5.9 ns of setup and of hold around its
falling-edge sample, before the routing of the chip is counted.

An idle word is sent in each symbol period for which link_fifo holds no
word, also between the words of a packet, and the hub must skip it.

fwd_clk is low and lane_out is 0 while link_rst_n is asserted. When the reset
is asserted while link_clk is high, the fwd_clk pulse in progress completes.
The link restarts as shown below, with the link_clk edges counted from the
edge at which the synchronized reset is released.

===========================================================  ==============
Event                                                        link_clk edge
===========================================================  ==============
link_ready rises                                             4
clock gate enabled                                           5
first rising edge of fwd_clk, bit a of the first idle word   6
idle words 2, 3 and 4 start                                  16, 26, 36
abort word starts                                            46
first packet word can start                                  56
===========================================================  ==============

6 Configuration Ring
====================

The frame format, the answer time and the status rule are given in the
Specification, section 11. Bit k of a frame (the start bit is bit 0) is
sampled at the ring_clk edge that ends cycle k, and ring_out carries it, or
its replacement, in cycle k+1. A chip replaces the read data field of a read
frame addressed to it with the answer, or with zeros when no answer came, and
the status bit of each frame addressed to it. All other bits, and all frames
for other chips, pass unchanged. The controller therefore sends the read data
field and the status bit as 0. Frames can follow each other with one idle bit
between them.

A write to STATUS, CHIP or an unused address is acknowledged with status 1 and
has no effect. A read returns the value that the register holds after the
core_clk edge 42 to 59 ns after the request, one cycle before the executing
edge (Specification, section 11.2).

After a ring reset the receiver may be inside a frame. It takes a start bit
only after 46 zero bits in a row on ring_in, which no frame contains, counted
from the release of its reset synchronizer. The controller must therefore
leave at least 48 idle bits after ring_rst_n rises (46 after the synchronizer
releases).
Frames that start earlier are forwarded but not executed, and their status bit
stays as sent.

7 Registers
===========

The registers are 16 bits wide and are reached through the ring. They are
listed below. Bits not listed read 0 and ignore writes, and addresses not
listed read 0. The
read-write registers and the counters are triplicated and return to their reset
values on a core reset only.

============  =============  ===========  ======  =============================
Address       Name           Access       Reset   Bits
============  =============  ===========  ======  =============================
0x00 to 0x0F  STRIP_MASK0    read, write  0       bit i of STRIP_MASKa masks
              to                                  strip 16a+i (1 = strip off)
              STRIP_MASK15
0x10          LATENCY        read, write  100     [8:0] latency L
0x11          HIT_CTRL       read, write  0       [1:0] sample phase, [2] level
                                                  mode
0x12          SKIPPED        read, write  0       [15:0] skipped triggers
                             clears
0x13          UNKNOWN        read, write  0       [15:0] reads of unknown tags
                             clears
0x14          STATUS         read                 [7:0] free slots (0 to 128),
                                                  [8] fill done, [9] link up
0x15          CHIP           read                 [3:0] chip_id
============  =============  ===========  ======  =============================

The fields are defined as follows.

* LATENCY holds L. Values 2 to 511 are used as written, and 0 and 1 act as 2.
* The sample phase of HIT_CTRL selects the phase of the crossing in which
  hit_in is registered, and 3 acts as 0. Level mode 1 keeps all sampled hits,
  and level mode 0 keeps only strips that were not hit in the previous
  crossing.
* SKIPPED counts the triggers that found their tag valid or no free slot.
  UNKNOWN counts the reads answered with the unknown-tag flag. Both saturate at
  65,535, and a write of any value clears them.
* Free slots is the number of event buffer slots on the free list. Fill done
  is 1 once 512 crossing words have been written since the core reset.
* Link up is the core side's synchronized copy of the link side's ready flag.
  It is 0 while link_rst_n holds the link side in reset and until the link
  side is ready again after it, and 1 otherwise. Release 1.1 and earlier read
  0 in this bit. Its timing around a link reset is given in section 8.

A write executes in the core 50 to 67 ns after its request on the ring
(Specification, section 11.2). A new LATENCY applies to triggers of later
crossings, and a new STRIP_MASK or HIT_CTRL to the crossing words formed after
the write executes.
Its order against the trigger of the crossing in which it executes is free
(section 8).

8 Requests That Meet
====================

The table below gives the outcome wherever requests meet on one tag, slot,
register or port, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Trigger and read of one tag accepted in the same cycle
     - The read sees the trigger. For a stored event it returns that event,
       and its port B reads wait until the copy has finished.
   * - Read accepted one or more cycles after the trigger of its tag
     - The read sees the trigger and returns the event. The header is built
       at once, and the port B reads wait for the copy, which ends in phase 1
       of the next crossing.
   * - Read accepted before the trigger of its tag
     - The order is free. The read returns the new event if its tag lookup
       comes after the trigger, and otherwise answers as the tag stood before
       it. A read does not wait for a trigger.
   * - Regional and full read of one stored event
     - Reads are looked up one at a time, and a waiting regional read is
       looked up before a waiting full read, whatever their order of
       acceptance. The outcome is set by the entry at the regional read's
       lookup (section 4.1). Looked up before the full read, both packets
       carry the event and the full read then frees the slot. Looked up
       after it, the regional read is answered like a read after a full read
       (below).
   * - Read after the full read of its tag
     - The packet is header-only, unless a trigger of the tag has been stored
       since. It carries the skipped flag when a trigger of the tag was
       skipped while the event was stored, and the unknown-tag flag
       otherwise.
   * - Two regional reads of one tag
     - Both packets carry the same clusters.
   * - Trigger on a tag that is still valid
     - Nothing is copied and SKIPPED advances. The stored event stays readable
       by regional and full reads. The read after the full read of the tag is
       header-only with the skipped flag.
   * - Trigger on a valid tag decided in the lookup cycle of its full read
     - The trigger is skipped as above, and the next read of the tag reports
       the skip.
   * - Trigger on a tag decided after the lookup of its full read
     - The trigger is stored as a new event, in another slot while the full
       read still holds the old one. Which side of the lookup a trigger near
       it falls on is given in section 4.1.
   * - Trigger with no free slot
     - Every slot is held, by the valid entries and by full reads that have
       been looked up but have not yet freed their slot. This happens only
       when every other tag is valid and a tag is triggered again before its
       full read has freed the slot, which takes three cycles after the
       lookup or longer while its port B reads wait for a copy, or after an
       upset has lost a slot. Nothing is copied and SKIPPED advances. The next read of
       the tag is header-only with the skipped flag. A full read clears the
       mark, and a regional read keeps it.
   * - Trigger on a tag marked skipped, with a free slot
     - The trigger is stored as a new event and the mark is cleared. The
       earlier skip is then reported only through SKIPPED.
   * - Read of an unknown tag
     - Header-only packet with the unknown-tag flag and crossing number 0, and
       UNKNOWN advances. The SRAMs are not read.
   * - Read of a skipped tag
     - Header-only packet with the skipped flag and crossing number 0.
   * - Trigger of a crossing not written since the core reset
     - An empty event is stored. Its end word carries the unwritten flag.
   * - trig_valid or rd_valid while the ready flag is low
     - Ignored, and nothing is counted.
   * - Ring write of LATENCY, STRIP_MASK or HIT_CTRL during traffic
     - A new LATENCY applies to triggers of later crossings, and a new
       STRIP_MASK or HIT_CTRL to the crossing words formed after the write
       executes, so a trigger up to LATENCY crossings later can still return
       words formed with the old values. Events already stored keep their
       data. The order against the trigger of the crossing
       in which the write executes is free. The crossing word of the crossing
       in which a HIT_CTRL write executes is undefined, because that crossing
       can be sampled twice or not at all.
   * - Ring write that clears SKIPPED or UNKNOWN in the cycle of a count
     - The clear wins and the count of that cycle is lost.
   * - Ring read of SKIPPED, UNKNOWN or STATUS during traffic
     - The value of the core cycle in which the read executes.
   * - Ring read of STATUS and a link reset
     - A read is placed by the core_clk edge at which it executes, and two
       bounds hold together. Counted from the pin, with the first rising
       edge after the change as edge 1, link up reads 1 up to edge 2 after
       link_rst_n falls and 0 from edge 5 on, and 0 up to edge 9 after
       link_rst_n rises and 1 from edge 15 on. Counted from the link side's
       ready flag, a read at the first or second core_clk edge after the
       flag changes returns the old value, one at the third edge either
       value, and one from the fourth edge on the new value. The flag rises
       two link_clk cycles before the first rising edge of fwd_clk after the
       restart (section 5). Where neither bound fixes the value, the order is
       free and either value can be read. The pin bounds leave one edge on
       each side for the delays of the reset and clock trees, and hold for a
       link reset of at least four core_clk cycles, since a shorter one may
       not reach the core side. After a core reset alone, link up reads 1
       from the first access on.
   * - Two frames for one chip
     - Executed in ring order. Each access is answered before the next frame
       can request.
   * - Ring write and a ring reset of the same chip
     - The register holds either its old value or the value of the frame,
       and not another. A reset within about 40 ns after the request cancels
       the write. The status bit of that frame is 0 or cut.
   * - Ring access and a core reset
     - A core reset from which the core is ready again before the request of
       the frame (section 9) leaves the access to execute with status 1. A core
       reset between the request and the status bit gives status 0, with the
       registers at their reset values, except that one within three
       ring_clk cycles before the status bit can leave either value, because
       the ring side sees core_ready through a synchronizer. A core reset after the status bit
       leaves status 1, although the registers are back at their reset values.

9 Resets at the Ports
=====================

Each reset can be asserted alone at any time. The table below gives what the
ports show while the reset is asserted and after it ends. A reset is released
through a two-flop synchronizer, and the counts start two cycles of the
domain's clock after the pin rises.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - While asserted
     - After the release
   * - core_rst_n
     - trig_ready, rd_full_ready and rd_regional_ready are low. Stored
       events, accepted reads and queued packets are lost. A packet open on the lanes is ended with the
       abort word, which starts 4 to 14 link cycles after the reset is
       asserted, and at most one all-zero cluster word can come before it.
       Idle words follow. Ring frames for the chip are forwarded with status
       0. The link keeps running.
     - The configuration registers hold their reset values. Both read
       readies rise 65 core cycles after the release and trig_ready 67, in
       a phase 0 cycle. An access in the first cycle after the pin rises is ignored.
       The first read accepted answers with the unknown-tag flag, and the
       first triggers give empty events with the unwritten flag until L
       crossings have been written. The core takes ring requests again about
       0.85 us after the pin rises. A frame that starts in the first ring
       cycle after the reset is therefore executed.
   * - link_rst_n
     - fwd_clk is low and lane_out is 0. Triggers and reads are still
       accepted. link_tx and the link side of link_fifo are cleared when the
       pin falls. The core side sees the reset when link up falls, at
       core_clk edge 2 to 4 after the pin falls (section 8). Up to that edge
       the arbiter can still move words into link_fifo, and at the next edge
       the words that link_tx has not taken from link_fifo are dropped. The
       packets lost are given below the table. Packets whose start word is
       still in a queue wait there. Each read ready falls when its request
       queue fills.
     - The link restarts as in section 5, with four idle words and one abort
       word. The arbiter moves words again from the second core_clk edge
       after link up rises, which is edge 11 or later after the pin rises
       (section 8). The next packet waiting in a queue, the high queue first,
       starts at link_clk edge 56 of section 5. It starts later only when the
       end word of the cut packet has not yet reached its queue, because the
       arbiter keeps to that queue until it has discarded the end word. No
       word of a lost packet is sent. Triggers and reads in the first cycle
       after the reset are taken as usual, because the core was not reset.
   * - ring_rst_n
     - ring_out is 0, also during the two release cycles of the
       synchronizer. A frame passing through reaches the chips further
       along the ring with zeros in place of the bits cut, and the chip that
       it addresses can execute it with those bits. The ring controller must
       therefore send no frame while a ring reset of the module is asserted.
       The configuration is unchanged and the core side takes no request.
     - The receiver takes a frame only after 46 zero bits on ring_in,
       counted from the release of the synchronizer. A frame in the first
       cycle after the reset is forwarded but not executed. A frame whose
       start bit follows at least 48 idle bits after ring_rst_n rises (46
       after the synchronizer releases) is executed.

A link reset loses the packets whose start word has left its queue by the
core_clk edge at which link up falls and whose end word has not been sent
completely on the lanes when link_rst_n falls. These are the packet being
sent, all packets held whole in link_fifo and the packet partly moved behind
them. A packet held whole in link_fifo is lost although the hub has received
none of its words, because the write pointer of link_fifo is set to the read
pointer. The rest of the packet partly moved is taken out of its queue up to
its end word, also while the link is down, and is not sent. At most five
packets are lost in one link reset, since link_fifo and link_tx hold at most
nine words and only the first and the last packet lost can have fewer than
two words there. The abort word closes only the packet that was open on the
lanes, so the hub finds the other losses by the reads that remain
unanswered.
