.. ----------------------------------------------------------------------------
.. specification.rst   rdo_core block specification
.. ----------------------------------------------------------------------------

======================
rdo_core Specification
======================

1 Design
========

rdo_core is the digital core of a 256-strip binary readout chip on IHP SG13G2.
Ten such chips sit behind one hub chip on each tracker module. The block
samples the discriminators of the analog front end once per 40 MHz bunch
crossing, keeps 512 crossings of all strips in a latency pipeline and copies
each triggered crossing into a buffer of 128 events. On request it finds the
clusters of a stored event and sends them to the hub in tagged packets, over
four 8b/10b lanes with a forwarded clock. Configuration arrives on a serial
ring that is daisy-chained through the ten chips of the module.

The analog front end lies along the north edge of the block and the service
strip (clock input, command decoder, pads) along the south edge. Both belong to
other owners. The block is a long strip between them, with its width set by
the front end. The link leaves at the east end.

The block is hardened as one flat level of about 44,000 cells and eight SRAM
macros. A flat database lets the forwarded clock be timed directly against the
lanes. The RTL is Verilog with one module per file, and each SRAM, clock gate,
synchronizer and reset synchronizer is instantiated through a wrapper module.

The design follows the FE-I4B Integrated Circuit Guide in three places: the
triplicated counter whose majority vote reloads each copy on each clock
(section 4.5), the triplicated configuration memory (section 4.9), and the
8b/10b code with its K-codes and commas (sections 9.1 and 9.2).

2 Clocks, Modes and Resets
==========================

2.1 Clocks
----------

The block has three clock inputs and one generated clock. Their functional
targets are listed in the table below.

========  ===================  ========  =======  =======  ==========  ========
Clock     Source               Period    Setup    Hold     Insertion   Skew
                                         uncert.  uncert.  delay
========  ===================  ========  =======  =======  ==========  ========
core_clk  south pin            8.333 ns  0.25 ns  0.05 ns  2.7 ns max  0.6 ns
                                                                       max
link_clk  east pin, hub pad    12.5 ns   0.4 ns   0.05 ns  3.5 ns max  0.5 ns
                                                                       max
fwd_clk   link_clk, generated  12.5 ns   0        0.05 ns
          on the fwd_clk pin
ring_clk  south pin            100 ns    3 ns     0.05 ns
========  ===================  ========  =======  =======  ==========  ========

core_clk runs at three times the crossing rate. core_clk, link_clk and
ring_clk are asynchronous to each other. fwd_clk has no setup uncertainty of
its own, because it and the lanes leave from the same link_clk edge and share
its jitter. Setup is signed off at the slow corner (1.08 V, 125 C) with 5% OCV,
and hold at the slow and fast corners.

2.2 Modes
---------

Two modes are signed off. They differ as shown below. The scan test mode
keeps the name shift, and it times both the shift and the capture cycles of
the tester (section 18.2).

=====  =========  =======  =================================================
Mode   test_mode  scan_en  Clocks and port budgets
=====  =========  =======  =================================================
func   0          0        as in section 2.1, port budgets as in the
                           rdo_core Interface, section 2
shift  1          free     core_clk, link_clk and ring_clk at 40 ns (25
                           MHz) from the tester, same uncertainties, each
                           port 10 ns in and out against the clock of its
                           domain, scan_en against all three
=====  =========  =======  =================================================

Each clock domain has separate scan chains. No shift path crosses domains, and
no lockup latch is needed.

2.3 Resets
----------

Each domain has its own active-low reset pin. The reset is asserted
asynchronously and released through a two-flop reset synchronizer in its
domain. The synchronizer is triplicated behind a two-of-three vote, so that one
upset cannot reset a domain. After the release, a ready flag of the domain
rises a fixed number of cycles later, and no port of the domain accepts a
transfer before it. The resets and their flags are listed below.

==========  ======  ========  ==========  ==============================
Reset pin   Edge    Domain    Ready flag  Cycles from release to flag
==========  ======  ========  ==========  ==============================
core_rst_n  south   core_clk  core_ready  2 (synchronizer) + 64
link_rst_n  east    link_clk  link_ready  2 (synchronizer) + 4
ring_rst_n  south   ring_clk  ring_ready  2 (synchronizer) + 2
==========  ======  ========  ==========  ==============================

core_ready stays low for 64 core cycles after the release, which is more than
five ring_clk periods, so that the ring side always sees it fall (section 12).
When test_mode is 1, each synchronizer passes its reset pin straight through.
Shifting a 0 through the synchronizer flops then cannot reset the domain.

3 Units and Data Flow
=====================

The units are listed below in data-flow order.

==================  ======  ===================================================
Unit                Clock   Function
==================  ======  ===================================================
crossing_timer      core    crossing phase, crossing number, trigger port
                            registers and trig_ready
hit_stage           core    samples hit_in once per crossing, applies the strip
                            mask and edge detection, forms the crossing word
latency_pipeline    core    four RM_IHPSG13_1P_512x64 macros, 512 crossings of
                            all strips, one read and one write per crossing
event_buffer        core    four RM_IHPSG13_2P_256x32 macros, 128 events, with
                            the tag table and the slot free list
read_scheduler      core    regional and full request queues, priority, tag
                            lookup, slot release after a full read
cluster_slice (x4)  core    slice q scans quarter q, two clusters a cycle, into
                            its own 16-entry cluster FIFO
packet_builder      core    start, cluster and end words, drained from the
                            slices in strip order
packet_queue (x2)   core    high (regional) and low (full) priority queues of
                            QUEUE_DEPTH link words
link_arbiter        core    moves whole packets from the queues into link_fifo
link_fifo           core,   eight-entry asynchronous FIFO of link words with
                    link    Gray pointers
link_tx             link    four 8b/10b encoders and serializers, lane output
                            flops, fwd_clk gate
config_ring         ring    frame receiver and forwarder on ring_in and
                            ring_out, request side of the handshake
config_regs         core    configuration and status registers, answer side of
                            the handshake
==================  ======  ===================================================

Macro q of each SRAM row holds strips 64q to 64q+63. Data flows south from
the hit pins into the macros and then east from the cluster slices to the link.

4 Crossing Timebase and Hit Pipeline
====================================

4.1 Crossing phases
-------------------

A bunch crossing is three core cycles, phase 0, 1 and 2, counted by a
triplicated phase counter that runs from the core reset. The core domain
leaves reset at the second core_clk edge after core_rst_n rises, and the cycle
after that edge is a phase 2 cycle. The next three cycles are crossing 1, and
the crossings are numbered on from there, which is also the crossing number
until the first trig_bcr.

The work of each phase is listed below for a trigger taken in crossing t. Each
step takes effect at the clock edge that ends its cycle.

========  ===========================  ==========================  ===============
Cycle     Trigger and tag table        Latency pipeline            Event buffer
                                                                   port A
========  ===========================  ==========================  ===============
t, 0      trig_ready high, trigger     read address formed         low words of
          taken                                                    the previous
                                                                   copy
t, 1      tag entry written, slot      word of crossing t-L read   high words of
          taken, copy started                                      the previous
                                                                   copy
t, 2                                   word of crossing t-1
                                       written, read data
                                       registered at the pins
t+1, 0    next trigger taken                                       low words
                                                                   written
t+1, 1    copy finished                                            high words
                                                                   written
========  ===========================  ==========================  ===============

Because a trigger is taken only in phase 0, it is read within its own
crossing, and the read data stays in its pin register over both event buffer
writes. Only one copy is in flight at a time, because a copy ends in phase 1
and the next starts in phase 2. The first cycle with trig_ready high after a
core reset is the phase 0 cycle of crossing 23.

4.2 Hit sampling
----------------

hit_in is registered at the end of the phase-P cycle of each crossing, where
P is the sample phase of the HIT_CTRL register (a value of 3 acts as 0). That
sample is the hits of the crossing. The crossing word of crossing c is formed
at the end of phase 0 of crossing c+1, whatever P is, and written to the
pipeline at the end of phase 2 of crossing c+1.

The crossing word is the sample with the strips of the strip mask cleared. In
edge mode (HIT_CTRL level mode 0) a strip is also cleared when it was set in
the unmasked sample of the previous crossing, which is zero after a core reset.
In level mode all sampled hits are kept.

4.3 Latency rule
----------------

A trigger taken in crossing t returns the crossing word of crossing t-L, where
L is the LATENCY register. L is valid from 2 to 511, values 0 and 1 act as 2,
and the reset value is 100.

The write address A is a free-running triplicated 9-bit counter that advances
once per crossing and is touched only by the core reset. The word of crossing
c is written at phase 2 of crossing c+1 to address A(c+1). The trigger of
crossing t reads address A(t) - L + 1 (mod 512) at phase 1, which holds the
word of crossing t-L. The smallest latency follows from the order of the
phases. With L = 1 the read would reach address A(t), which is written only at
phase 2 of the same crossing, and 2 is the smallest latency that reads a
written word. With L = 511 the word read is overwritten two crossings later,
and the 9-bit register covers the whole pipeline.

The crossing number that goes into the packet headers is a separate 12-bit
triplicated counter. It advances once per crossing, wraps at 4096 and is zeroed
by trig_bcr. Each event keeps its crossing number in its tag table entry. An
orbit of 3,564 crossings, which is not a multiple of 512, therefore leaves the
pipeline addresses undisturbed.

4.4 Unwritten crossings
-----------------------

After a core reset a triplicated fill counter counts the crossing words
written, up to 512. A trigger in crossing t is marked unwritten when fewer than
L words have been written, which is the case for t <= L with the crossings
numbered as in section 4.1. Such a trigger would return a crossing from before
the reset. The event buffer receives an empty event instead, and the event
carries the unwritten flag. No stale or unknown word is sent. The first
word written after the reset is empty and counts as unwritten data. Triggers
can be taken from crossing 23 on, and a latency of 22 or less gives no
unwritten event.

4.5 SRAM timing
---------------

SRAM read data is registered in a flop placed at the macro pins, with no logic
before it. At the slow corner the 512x64 macro gives data 6.4 to 6.6 ns after
its clock and the 256x32 macro 5.3 to 5.4 ns. This register is the only way
to close 8.333 ns with 5% OCV and 0.25 ns of uncertainty. The macro inputs need
0.85 to 1.0 ns of hold after the macro clock at the slow corner (their setup is
negative). Hold delay cells are therefore budgeted beside the macro pins, and
the tree must not clock a macro later than the flops that launch its inputs.

5 Event Buffer, Slots and Tags
==============================

5.1 Storage
-----------

Event buffer macro q holds strips 64q to 64q+63 of each slot as two 32-bit
words, at address {s, 0} (strips 64q to 64q+31) and {s, 1} (strips 64q+32 to
64q+63) for slot s. Port A writes the copies of triggered crossings and port B
serves the reads. The free list is a 128-bit map that gives the lowest free
slot first.

The tag table has one entry for each of the 128 tags. Its fields are listed
below. A copy-pending bit goes with them. Because only one copy is in flight,
it is kept once, with the tag of that copy, rather than in each entry.

============  =====  =========================================================
Field         Bits   Meaning
============  =====  =========================================================
valid         1      the entry holds a stored event
slot          7      event buffer slot of the event
crossing      12     crossing number of the event
unwritten     1      the event was copied from an unwritten crossing
skip_mark     1      the next read of the tag reports a skipped trigger
skip_pending  1      a trigger hit the valid entry and was skipped
============  =====  =========================================================

5.2 Triggers
------------

A trigger with tag t is tested in the order below.

1. When entry t is valid, skip_pending is set and the skipped-trigger counter
   advances. Nothing is copied, and the stored event stays readable. When a
   full read of the entry is looked up in the same cycle, the skip goes
   straight to skip_mark.
2. When no slot is free, entry t gets skip_mark set and stays invalid, and
   the skipped-trigger counter advances. A slot is held from its trigger until
   the full read of its event has read its words, while the entry becomes
   invalid at the full read's lookup (section 5.3). No slot is therefore free
   when every other tag is valid and tag t is triggered again in the few
   cycles between the lookup of its full read and the release of its slot,
   or after an upset has lost a slot.
3. Otherwise the lowest free slot is taken. Entry t is written in the cycle
   after the trigger is taken, with valid, the slot, the crossing number and
   the unwritten flag set and with skip_mark and skip_pending cleared, and
   the copy of tag t is marked pending. The crossing word is copied into the
   slot, low words first, and the copy ends in phase 1 of the next crossing.

A trigger is not refused for lack of space, because a held trigger would be
copied from the wrong crossing.

5.3 Reads
---------

Reads are served one at a time. A read of tag t has one of three outcomes.

1. When entry t is valid, the header is built at once and the port B reads
   wait until no copy of tag t is pending. Words {slot, 0} and {slot, 1} of
   all four macros are read in consecutive cycles, and the whole event goes to
   the cluster slices. A full read makes the entry invalid in its lookup
   cycle, with skip_mark taken from skip_pending and skip_pending cleared, and
   frees the slot when its last word is in the pin register. A regional read
   leaves the entry as it is. The end word carries the stored unwritten flag.
2. When entry t is invalid with skip_mark set, the packet has a start word and
   an end word with the skipped flag. A full read clears skip_mark and a
   regional read keeps it.
3. Otherwise the tag is unknown. The packet has a start word with crossing
   number 0 and an end word with the unknown-tag flag, and the unknown-read
   counter advances.

A read does not wait for a trigger. A trigger taken in the cycle in which a
read is accepted, or earlier, is seen by that read. Because a slot returns to
the free list only after its last read word is registered, a copy cannot write
a slot that is being read, and ports A and B do not address one word in the
same cycle. Because the entry is invalid from the lookup on, the tag can be
triggered again while the old slot is still being read, and the new event
then takes another slot. At quiet times the free slots and the valid entries
add up to 128.

5.4 Timing of tag lookups
-------------------------

A read looks its tag up two or more cycles after it is accepted, and the
lookup tests the pending copy itself. When no copy of the tag is pending,
port B addresses the low words in the next cycle and the high words in the
cycle after. A full read clears its entry at the end of its lookup cycle and
releases its slot at the clock edge that loads its high words into the pin
registers, two cycles after port B addresses them.
Answers follow the order of the lookups, in which a waiting regional read
goes before a waiting full read, and not the order in which the reads were
accepted.

Triggers and reads that meet on one entry in one cycle are resolved as
follows.

* A lookup sees the table as it was before a trigger decided in the same
  cycle. That trigger was taken after the read was accepted, and the read is
  not required to see it.
* A trigger decided in the lookup cycle of a full read of the same tag sees
  the entry valid and is skipped, and the lookup sets skip_mark at once.
* A full read that finds skip_mark clears it in its lookup cycle. A trigger
  of the same tag skipped for lack of a slot in that cycle sets skip_mark
  again, and its mark wins.
* A trigger decided in a release cycle does not see the slot being freed.
  With no other slot free it is skipped for lack of space.
* A trigger decided after the lookup of a full read of its tag finds the
  entry invalid and is stored as a new event in another slot, while the full
  read still reads the old slot. With every other tag valid, no slot is free
  until the old one is released, and the trigger is skipped for lack of
  space.

A packet that carries an event does not have the skipped flag set. A skip
pending on its tag is reported by the read that follows the full read of the
event.

5.5 Model checking
------------------

The slot and tag protocol is model-checked in Murphi, with two models at the
smallest size at which requests collide (two slots and three tags). Both check
the answers of all reads against a reference tag table that follows sections
5.2 to 5.4. The reference decides whether each trigger is stored or skipped,
and it gives the answer of a read from the entry at that read's lookup. Each
stored event carries an identity that its copy writes into both words of its
slot, and a read must find that identity in both words. The two models are
listed below, with their runs on four threads (make model).

==============  =============================================  ======  =========
Model           Granularity                                    States  Time
==============  =============================================  ======  =========
slot_messages   every copy step, copy end, port B grant, word  21,870  under 1 s
                read and slot release is a message that can
                be delayed against all others
slot_pipeline   one rule is one core cycle, with the phases,   47,772  3 s
                the trigger and read port registers, the copy
                register, tag table, free list, one queue
                entry and one ready per kind, scheduler and
                port B stages
==============  =============================================  ======  =========

Both models check that every slot is free, owned by exactly one valid entry or
held by a full read between its lookup and its release, and that the free
slots, valid entries and held slots add up to the slot count in all states.
They also check that a copy in flight writes the slot of its own event, that
no copy writes a slot that port B is reading, that triggers, answers and data
match the reference, and that each accepted read and each copy completes. The
message model also fails on any message that its receiver does not expect. The
pipeline model also checks that ports A and B never address one word in a
cycle, that a trigger takes only a slot that was free at the start of its
cycle, and that a read accepted in the cycle of a trigger on its tag sees that
trigger.

The models settled the rules of section 5.4 and the lookup timing. Each rule
was found as a counterexample to a simpler design, and each counterexample is
a directed case of the testbench where the block can reach it, as listed
below. Tags A, B and C are any three distinct tags. Cycles are counted from
the acceptance of the full read of A with the scheduler idle, so that A is
looked up in cycle 2 and, when no copy is pending, its slot is released at the
end of cycle 5.

=====  ==========================================  ============================
Case   Sequence                                    Expected answers
=====  ==========================================  ============================
C1     trigger A stored, full read of A in cycle   full read: the event.
       0, then trigger A and a regional read of    Regional read: the new
       A in cycle 4, so that the trigger is        event, after its copy.
       decided in the release cycle                SKIPPED is 0.
C2     every tag stored, full read of A in cycle   first full read: the event.
       0, trigger A in the phase 0 cycle among     First regional read and
       cycles 2 to 4 and a regional read of A,     second full read: skipped.
       then a second full read of A with trigger   Last regional read: the new
       A decided in its lookup cycle, and a        event. SKIPPED is 1.
       regional read of A
C3,    trigger A and a read of A in the same       the event of that trigger,
C4     cycle, or one to three cycles later, with   both words of each quarter
       the scheduler idle, for both kinds of read
C5     trigger A stored, then trigger A again      regional read and first
       with a regional read of A in the same       full read: the event.
       cycle, then two full reads of A and one     Second full read: skipped.
       more read                                   Last read: unknown tag.
                                                   SKIPPED is 1.
C6     trigger A stored, full read of A in cycle   full read: the event.
       0 and trigger A in cycle 1, so that the     Regional read: skipped.
       trigger is decided in the lookup cycle,     SKIPPED is 1.
       then a regional read of A
C7     trigger A stored, full read of A in cycle   cycle -1: both reads the
       0 and a regional read of A in cycle -1, 1   event. Cycles 1 and 2: full
       or 2, with the scheduler idle               read the event, regional
                                                   read unknown tag.
C8     trigger A in cycle -1, full read of A in    full read: the first event,
       cycle 0, looked up during the copy, and     read after the second copy.
       trigger A again one crossing after the      Regional read: the second
       first, then a regional read of A            event. SKIPPED is 0.
=====  ==========================================  ============================

Without the skip into skip_mark at the lookup, C6 lost its skip. A release
that still wrote the entry cleared the new event of C1 and left its slot
without an owner. A copy-pending bit kept in the entry was lost when a full
read was looked up during its copy, as in C8, and the bit therefore goes with
the copy register. A lookup straight from the request register, or port B
reads that do not wait for the copy, gave an unknown tag or stale words in C3
and C4. The plain skip rule, in which a trigger on a valid tag marks the entry
skipped, lost the stored event in C5 and leaked its slot. In C7 the regional
read goes first whenever the packet builder holds the scheduler until the
regional read is waiting, and it then returns the event. Because the RTL
scheduler may look up later than the model's earliest cycle, C1 sweeps the
second trigger over the phase 0 cycles from the acceptance of the full read
to six crossings later, and the answer must then be skipped or the new event,
and not an unknown tag. Clearing the pending copy with the low words instead
of the high words also passes, which shows one cycle of margin in the
high-word clear. C8 is also run with every slot held, where the two events
of A take the last two free slots. The full read of A then waits for both
copies, and its slot is released at the end of cycle 10. A trigger of another
tag decided in cycle 9 is therefore skipped, and one decided in cycle 12 is
stored.

In the models, three tags share two slots, so a tag without an event can also
find every slot held when its own full read is looked up. A trigger of that
tag decided in the lookup cycle is skipped again, and its mark wins over the
clear by the lookup. Both reads of that tag then answer skipped and SKIPPED is
2. Without the winning mark the models lost that second skip. The block cannot
reach this, because no other read holds a slot at a lookup and a tag without
an event leaves a slot free.

The models leave out crossing numbers, trig_bcr, the unwritten flag and the
fill counter, the header and end-word contents and the error counters (only
the kind of answer is checked), the latency pipeline, SRAM timing beyond one
address cycle and one read-data cycle, the cluster slices, the packet builder
and queues (the builder may take any number of cycles), the room flags,
rd_quarter, request queues deeper than one entry per kind, the ready registers
(a read is accepted whenever the queue of its own kind has room), and the
resets of all domains. Runs at three slots and four tags (make model-wide)
also passed, with 533,373 states of the message model and 458,077 states of
the pipeline model, each in under a minute. They are kept out of make model to
keep that run short.

6 Read Scheduling
=================

A read is accepted when rd_valid is high together with the ready of its
kind, rd_regional_ready for a regional read and rd_full_ready for a full read.
The read scheduler keeps two request queues of four entries, one for regional
and one for full reads. Each ready is a register that is high when its own
queue can take one more request after the one in the port register and the
one that may be accepted in the same cycle, outside reset and once core_ready
is high. Neither ready may depend on rd_regional or another input of its
cycle, because the 4.2 ns input budget and the 4.2 ns output budget together
exceed the core_clk period. A regional read is therefore accepted while the
full-read queue is full. A full read ignores rd_quarter and scans all four
quarters. A regional read with rd_quarter equal to 0 reads the event as usual
and sends a start word and an end word with no clusters.

One packet is built at a time. A waiting regional read is started when the
high queue has room. A waiting full read is started when no regional read
waits and the low queue has room. Room means at least 34 free entries, the
size of the largest packet (section 8.4), counting the word that the builder
writes in the same cycle, so QUEUE_DEPTH must be 34 or more, and elaboration
stops with an error below that. The packet builder therefore does not stall
inside a packet, and a regional read waits at most for the packet in
progress. A full packet whose start word is already in link_fifo is finished
first, so the latency of section 10 holds without contention only. Under load,
with no other regional read waiting, at most 41 words are ahead of the
regional start word: the rest of a largest full packet whose start word has
just entered link_fifo (34 words) and the 7 earlier words that fill link_fifo
with it. Each word takes one symbol period, and the first is taken within 10
link cycles, so the start symbol ends at most 41 x 125 ns + 10 + 12 link
cycles = 5,400 ns after the read is taken. This is a bound, not a sample. The
testbench reports the largest latency that it sees under load (FIGURE
regional_loaded_latency_ns).

Reads of one tag are ordered by their lookups. A full read makes its entry
invalid in its lookup cycle, and a regional read sees the entry as it stands
at its own lookup (section 5.3). Where that boundary lies, in cycles from the
pins, is given in the rdo_core Interface, section 4.1.

7 Cluster Finding
=================

7.1 Clusters
------------

A cluster is 11 bits: an 8-bit first strip s and a 3-bit pattern. Pattern bit
0 is the hit of strip s+1, bit 1 of s+2 and bit 2 of s+3, and strips beyond
255 read as 0. Patterns are taken from the event as stored.

7.2 Slice scan
--------------

Each of the four slices loads the 64 strips of its quarter from the whole
stored event. A slice whose quarter is selected scans its low half, then its
high half, 32 strips a cycle. In each cycle it finds the first remaining hit
s, emits the cluster of s, removes strips s to s+3 from its search and finds
the next, which gives at most two clusters a cycle. A half with more than two
clusters takes further cycles. The removal of strips can reach into the high
half while the low half is scanned, and clusters are exact inside a
quarter. The find-first-and-mask loop for two clusters is one cycle and is the
deepest logic of the block.

Each slice writes its clusters into a 16-entry FIFO, which holds the most one
quarter can give (64 strips, four strips per cluster). The packet builder
empties the four FIFOs before it takes the next packet. A FIFO cannot fill, a
slice does not stall, and no stall signal travels from the east end into the
find-first loop. The builder drains the FIFOs in the order 0, 1, 2, 3, one
cluster a cycle, which keeps the clusters of a packet in strip order.

A slice scans a half in one cycle for up to two clusters and in one more cycle
for each further two. For a clusters in its low half and b in its high half,
slice q therefore needs max(1, ceil(a/2)) + max(1, ceil(b/2)) cycles.

7.3 Quarter edges
-----------------

A cluster that starts in the last three strips of quarter q (q = 0, 1, 2)
takes its pattern bits beyond the quarter from a copy of the first three
strips of quarter q+1, as stored. Those strips stay in the search of slice
q+1. At the three quarter edges (strips 63 and 64, 127 and 128, 191 and 192) a
strip can therefore appear both in the pattern of a cluster and as a cluster
of its own. For example, hits on strips 127 and 128 give the clusters (127,
001) and (128, 000).

A read loads all four slices from the whole event and scans only the selected
quarters. A cluster therefore has the same pattern in a regional read as in a
full read, whichever neighbouring quarter the regional read selects.

8 Packets
=========

8.1 Words
---------

A queue word and a link_fifo word is 34 bits, {type[1:0], data[31:0]}. A
link word is sent in one symbol period, with byte k of the data on lane k
(data[8k+7:8k]). The word types are listed below.

======  ============  ==================  =======================================
Type    Word          Lane 0              Lanes 1 to 3
======  ============  ==================  =======================================
00      cluster word  data[7:0], D code   data[31:8], D codes
01      start word    K27.7               header bytes data[31:8], D codes
10      end word      K29.7               trailer bytes data[31:8], D codes
======  ============  ==================  =======================================

Type 11 is not used. The idle word and the abort word are formed by link_tx
alone and never pass through a queue.

8.2 Fields
----------

The start word carries the header. Its fields are shown below.

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
31:20    crossing    crossing number t of the trigger (the hits are those of
                     crossing t - L), 0 in a header-only packet
19:13    tag         tag of the read
12:9     quarters    quarter mask, 1111 for a full read
8        regional    1 for a regional read, 0 for a full read
7:0      (K27.7)     zero in the queue, sent as K27.7 on lane 0
=======  ==========  ==========================================================

A cluster word carries one or two clusters. Its fields are shown below.

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
31:23    0
22       second      the second cluster is present
21:11    cluster 2   second cluster {strip[7:0], pattern[2:0]}, 0 when absent
10:0     cluster 1   first cluster {strip[7:0], pattern[2:0]}
=======  ==========  ==========================================================

The end word carries the flags and the cluster count. Its fields are shown
below.

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
31:23    0
22:16    count       number of clusters in the packet, 0 to 64
15:11    0
10       unknown     the tag was never triggered, or a full read freed it
9        unwritten   the event was copied from an unwritten crossing
8        skipped     a trigger of this tag was skipped
7:0      (K29.7)     zero in the queue, sent as K29.7 on lane 0
=======  ==========  ==========================================================

8.3 Control symbols
-------------------

The four control symbols are listed below. The idle symbol K28.5 is the only
comma on the lanes. The start, end and abort codes are not commas, and no comma
can appear off a symbol boundary inside a packet. The commas of the FE-I4B
Integrated Circuit Guide (section 9.1) are K28.1, K28.5 and K28.7, and K28.1
and K28.7 are not used.

======  ======  =========  ====================================================
Symbol  Code    Lanes      Use
======  ======  =========  ====================================================
idle    K28.5   all four   a symbol period with no packet word to send
start   K27.7   lane 0     first word of a packet, with the header on lanes 1
                           to 3
end     K29.7   lane 0     last word of a packet, with the trailer on lanes 1
                           to 3
abort   K30.7   all four   ends a packet cut by a reset, and follows the idle
                           words sent after a link reset
======  ======  =========  ====================================================

8.4 Packet size and queue depth
-------------------------------

A packet is a start word, one cluster word for each two clusters, and an end
word. A packet of n clusters has 2 + ceil(n/2) words, and a header-only packet
has two. A cluster takes four strips out of the search of its slice, which
limits an event to 16 clusters in each quarter and 64 in all. The largest
packet is therefore 2 + 32 = 34 words.

QUEUE_DEPTH sets both packet queues. It is 34, and 34 to 48 is allowed. The
lower bound holds one largest packet, because a packet is started only with
34 free entries in its queue. At 34 a full read therefore starts only when the
low queue is empty. The link still stays busy between packets, because the
eight words of link_fifo cover 1 us of link time, against a few tens of core
cycles to bring the first word of the next packet. The depth was set to its
lower bound after the first synthesis, which gave 48,100 cells at 48 and
43,800 at 34, against the plan's estimate of 31,000.

9 Link
======

9.1 Symbols and lanes
---------------------

link_tx keeps a triplicated symbol phase counter from 0 to 9. In phase 8 it
takes one word from link_fifo, or forms an idle word when the FIFO is empty,
also inside a packet. In phase 9 it encodes each lane byte in 8b/10b with the
running disparity of that lane, which starts at RD- after a link reset, and
loads the serializers. Bit a of the symbol is on the lanes in phase 0, and the
ten bits follow least significant first, one per link_clk cycle, from flops on
the rising edge of link_clk. The hub samples the lanes on the falling edge of
fwd_clk.

link_tx keeps track of whether a packet is open on the lanes. It sends a
start word only when no packet is open, and a cluster or end word only when
one is open. A word that does not fit is taken from the FIFO and an idle word
is sent instead, which covers the entries that a core reset clears while the
link is reading them. When the core ready flag falls while a packet is open,
the next word is the abort word, and at most one all-zero cluster word can
come before it.

link_arbiter moves words from the queues into link_fifo, one a core cycle while
the FIFO is not full. Between packets it takes the high queue first, and once
a start word is moved it stays on that queue through the end word. From the
acceptance of a regional read until its start word is in the high queue, it
starts no full packet. The link
starts a packet as soon as its start word is in link_fifo. The packet builder
writes a cluster word about every two core cycles once the slices run, about
seven times faster than the link sends words (one every 15 core cycles), and
the largest packet is complete in its queue 73 core cycles after the event is
loaded. The builder can fall behind only between the start word and the first
cluster word, while the event is read and scanned. When a read follows its
trigger closely and waits for the copy, that gap can reach one symbol period,
and an idle word then follows the start word inside the packet.

9.2 Throughput
--------------

One symbol period is ten link_clk cycles, or 125 ns. Each lane therefore
carries 80 Mb/s of line rate, and the four lanes together carry one 32-bit
word, or 256 Mb/s of packet data. The largest packet takes 34 x 125 ns =
4.25 us, and a packet of one or two clusters takes 375 ns. Throughput is set by
the link. In the sustained workload of the testbench, packet symbols must fill
at least 95% of the symbol periods of its measuring window (FIGURE
link_busy_pct).

10 Regional Read Latency
========================

A regional read must complete its first link symbol within 9 core cycles plus
28 link cycles when the link is idle. The count starts with the cycle in which
rd_valid is taken and ends with the last bit of the start-word symbol on the
lanes. The steps are listed below.

=====================================================  =====  ==========
Step                                                   Clock  Cycles
=====================================================  =====  ==========
read taken at the port                                 core   1
request registered, regional read selected             core   1
tag looked up, header registered                       core   1
start word formed                                      core   1
start word written to the high queue                   core   1
word moved by link_arbiter                             core   1
word and write pointer written in link_fifo            core   1
write pointer through the synchronizer, to the first   link   2 to 4
cycle in which link_tx sees the word
wait for the take phase of the symbol                  link   0 to 9
word taken and encoded                                 link   1
symbol loaded into the serializers                     link   1
ten bits on the lanes                                  link   10
total                                                  core   7
                                                       link   14 to 25
=====================================================  =====  ==========

The synchronizer step spans the phase of link_clk against core_clk (up to one
cycle), two flops and one more stage that keeps the pointer behind core_up,
and one further cycle when the first flop resolves late. The margin is 2 core
cycles and 3 link cycles. A copy still in flight for the same tag delays only
the port B reads, not the start word. The testbench measures the count
(test=latency).

11 Configuration Ring
=====================

11.1 Frame
----------

The ring is a daisy chain through the ten chips of a module on ring_clk.
ring_in idles at 0 and carries frames most significant bit first, one bit per
ring_clk cycle. The fields of a frame are listed below in the order sent.

===========  ====  ===========================================================
Field        Bits  Meaning
===========  ====  ===========================================================
start        1     always 1
chip id      4     chip that executes the frame, compared with chip_id[3:0]
write        1     1 for a write, 0 for a read
address      8     register address
write data   16    data of a write
read data    16    replaced with the register value by the addressed chip
status       1     set by the addressed chip when the access was executed
===========  ====  ===========================================================

A frame is 47 bits long, and frames are separated by at least one idle bit. An
access therefore takes at least 48 ring cycles, or 4.8 us. ring_out is ring_in
delayed by one ring_clk cycle through one flop. The chip whose chip_id matches
replaces the read data field (for a read) and the status bit with its own
values as the frame passes. A frame leaves the tenth chip of a module ten ring
cycles after it enters the first.

11.2 Answer time
----------------

A read is requested after the last bit of the address field, and a write after
the last bit of the write data field. In both cases 16 ring cycles (the write
data or the read data field) pass before the chip must send the first bit that
depends on the answer, which gives the core 1.6 us to answer. The request
toggle reaches the core through a two-flop synchronizer and one more stage, and
the access then waits three core cycles so that a ring reset just before it can
still cancel it. The core executes the access 50 to 67 ns after the request,
and the acknowledge returns through three ring_clk stages. The answer is taken
four ring cycles after the request, or five when a synchronizer resolves late,
which leaves a margin of at least 11 ring cycles.

The status bit is 1 when the request was sent, the answer came back, and the
core ready flag did not fall between the request and the status bit. It is 0
when the access was not executed, because core_rst_n or ring_rst_n was
asserted or the core was not ready, and also when a core reset followed the
access more than three ring_clk cycles before the status bit. The ring side
sees core_ready through a synchronizer, so a core reset within three ring_clk
cycles before the status bit can leave either value. Read data is meaningful
only with status 1.

12 Reset of One Domain
======================

Each reset can be asserted alone. What it does is listed below. No port
accepts a transfer while the logic behind it is in reset.

==========  ===================================================================
Reset       Effect
==========  ===================================================================
core_rst_n  Every core unit is cleared: queues, tag table, free list, slices,
            pipeline pointers, fill counter and the configuration registers,
            which return to their reset values. trig_ready, rd_full_ready and
            rd_regional_ready are low until core_ready rises. The link side sees the core ready flag fall
            and ends an open packet with the abort word. The ring side answers
            frames with status 0 until core_ready rises. Stored events and
            accepted reads are lost.
link_rst_n  link_tx and the link half of link_fifo are cleared and fwd_clk
            stops. The core side discards the rest of a packet that was partly
            moved into link_fifo and moves nothing while the link is down.
            Triggers and reads go on. After the reset the link sends four idle
            words, one abort word and then the next whole packet.
ring_rst_n  config_ring alone is cleared. The configuration is unchanged, and
            the core side reloads its view of the request toggle when the ring
            ready flag rises, and the reset does not look like a request. The
            receiver may be left inside a frame. It therefore takes a frame
            only after a run of zero bits longer than any frame holds.
==========  ===================================================================

Both crossings, link_fifo and the ring handshake, carry ready flags in both
directions. Either reset clears both sides of its crossing. Each side holds
off until it sees the ready flag of the other side, synchronized, and then
reloads its view of the pointer or toggle of the other side from the
synchronized value. A reset then cannot look like a new request.

The four idle words after a link reset let the hub find the symbol boundary on
the K28.5 comma before the abort word arrives, because fwd_clk can stop in the
middle of a symbol and the abort code is not a comma.

13 Clock-Domain Crossings
=========================

The crossings of the block are listed below. No other signal crosses a
domain.

========  ========  ==============================================  ============
From      To        Signals                                         Scheme
========  ========  ==============================================  ============
core_clk  link_clk  link_fifo words                                 qualified by
                                                                    the write
                                                                    pointer
core_clk  link_clk  link_fifo write pointer (Gray), core_ready      two-flop
                                                                    synchronizer
link_clk  core_clk  link_fifo read pointer (Gray), link_ready       two-flop
                                                                    synchronizer
ring_clk  core_clk  request toggle, ring_ready                      two-flop
                                                                    synchronizer
ring_clk  core_clk  write flag, address and write data, the last    qualified
                    bit launched with the request toggle
core_clk  ring_clk  acknowledge toggle, core_ready                  two-flop
                                                                    synchronizer
core_clk  ring_clk  read data, launched with the acknowledge        qualified
                    toggle
pins      each      core_rst_n, link_rst_n, ring_rst_n              reset
          domain                                                    synchronizer
pins      core_clk  chip_id[3:0]                                    static
pins      all       test_mode                                       static
========  ========  ==============================================  ============

The qualified fields of the ring change at the edge that flips their toggle.
The receiving side takes them three of its clock edges after the first
synchronizer stage has taken the toggle, so the 8.0 ns bound of the
functional constraints on these paths must stay below two periods of the
receiving clock (16.7 ns for core_clk).

14 Upset Tolerance
==================

The block sits in a radiation field. Counters that run by themselves (crossing
phase, write address, crossing number, fill counter, link symbol phase and
ring bit counter), the error counters, the configuration registers and the
reset synchronizers are triplicated. Each copy reloads from the two-of-three
vote on each cycle, and a single upset is corrected at the next clock edge.
Synthesis keeps the three copies, and a project script counts them in the
netlist (make tmr-count).

15 Floorplan
============

15.1 Outline
------------

The outline is about 5:1, east to west, at a starting utilization of 52% of
cells and macros over the core. It was sized from the synthesized netlist,
counting every flop at the area of its scan twin, and is frozen since the RTL
freeze. The flow settings give the die and the core by their coordinates, so
utilization is now a result of each netlist. The areas below are those of the
synthesis at QUEUE_DEPTH 34 that sized it.

=============================================  ================  ============
Item                                           Size (um)         Area (um2)
=============================================  ================  ============
4 x RM_IHPSG13_1P_512x64                       784.48 x 191.34   600,400
4 x RM_IHPSG13_2P_256x32                       702.83 x 136.97   385,100
standard cells at scan flop size                                 about 985,000
total                                                            about 1,970,000
=============================================  ================  ============

At 52% the core needs about 3,790,000 um2. The core is 4,284.96 by 858.06 um
(3,676,750 um2, an aspect ratio of 5.0), inside a die of 4,305.12 by
880.74 um with a margin of 10.08 um. The plan's figure of 3,960 by 790 um
rested on an estimate of 650,000 um2 of cells, which the tag table and the
packet queues exceed (see the first synthesis record). For the netlist with
one ready per read kind, the floorplan starts at 51.8%, and placement, repair,
the spare cells and the clock tree bring the routed block to 55.8% (run 09).
The utilization script reports a move of more than one point from 52% with its
causes.

The heights of the bands follow from the outline and the macros. The macro
rows take 191.3 + 137.0 = 328.3 um. The hit band is 100 um high, the south
band 60 um, and the central band keeps the rest, about 370 um, against the
200 um that the floorplan script requires for the pin registers, the slices
and the read logic. Along the width the core is divided into four quarters,
one under each group of 64 hit pins, with room at the east end for the link.
Each macro is centred in its quarter, and the channels between the macros
carry the hit buses and the clock trunk. The macros keep a halo of 12 um.

15.2 Bands
----------

From north to south the floorplan has five bands.

1. The hit band holds the hit_in pins in strip order, strip 0 at the west end,
   with the hit_stage registers and the strip mask below them.
2. The latency pipeline row holds the four 512x64 macros with their pins
   facing south, macro q under the hit pins of quarter q. The hits of quarter
   q reach its pins through the channels beside it.
3. The central band holds the pin registers of both macro rows, the four
   cluster slices under their macros, and the read scheduler, tag table and
   free list near the middle. The packet builder, the queues, link_fifo and
   link_tx run towards the east end, where the lanes and fwd_clk leave.
4. The event buffer row holds the four 256x32 macros, flipped so that their
   pins face north into the central band.
5. The south band holds the trigger, read, ring, reset and scan pins, their
   port registers, config_ring and the core_clk entry near the middle of the
   south edge.

The core_clk pins and the trigger and read ports sit at the boundary of
quarters 1 and 2, under the channel that carries the clock trunk, and the ring
pins at the boundary of quarters 0 and 1.

15.3 South pins
---------------

The south edge holds five groups of pins on Metal4, each at a pitch of
3.84 um. The core port group (trigger and read ports, core_clk, core_rst_n,
test_mode and scan_en) is centred on the boundary of quarters 1 and 2, and the
ring group (chip_id, ring_in, ring_clk, ring_rst_n and ring_out) on the
boundary of quarters 0 and 1. The scan pins of each clock domain form a group
of their own, in which each chain has its scan_in and then its scan_out, in
chain order from the west. A scan group placed beside another group starts
two pitches from it. The groups are listed below from west to east.

=============  ====  ======  ====================  ======================
Group          Pins  Chains  Span (um)             Position
=============  ====  ======  ====================  ======================
ring ports     8             1,037.76 to 1,064.64  centred at 1,051.32
ring_clk scan  2     7       2,027.52 to 2,031.36  west of the core ports
core ports     29            2,039.04 to 2,146.56  centred at 2,092.56
core_clk scan  12    0 to 5  2,154.24 to 2,196.48  east of the core ports
link_clk scan  2     6       4,218.24 to 4,222.08  under the link logic
=============  ====  ======  ====================  ======================

The core_clk group lies in the channel between event buffer macros 1 and 2,
under the middle of the block, so that the six chains reach both ends with at
most 2.2 mm of travel. The link_clk flops are placed east of the last macros,
between x = 4,201 and 4,286 um, and the link_clk group lies under them. The
config_ring flops are placed near the core ports (x = 1,938 to 2,174 um),
because config_ring works with config_regs near the middle of the block, so
the ring_clk group lies west of the core ports and not beside the ring ports.

Positions are snapped to the 0.48 um track grid. The floorplan check (make
check-floorplan) fails when a pin of another group lies between the first and
last pin of a group, or when a group reaches more than half a track beyond the
span given above.

15.4 Spare cells
----------------

Clusters of spare cells allow metal-only changes. They are inserted after the
timing-driven global placement and before legalization, once the scan chains
are stitched, so no spare is in a chain. Each cluster contains the cells
below, 32.16 um of one row before legalization.

==============  =====================  ===========  ==========
Cell            Function               Inputs tied  Area (um2)
==============  =====================  ===========  ==========
sg13g2_nand2_1  two-input NAND         low          7.26
sg13g2_nor2_1   two-input NOR          low          7.26
sg13g2_inv_1    inverter               low          5.44
sg13g2_buf_1    buffer                 high         7.26
sg13g2_mux2_1   two-input multiplexer  high         18.14
sg13g2_a21oi_1  and-or-invert          high         9.07
sg13g2_dfrbp_1  flop with reset        low          52.62
sg13g2_tielo    tie low                             7.26
sg13g2_tiehi    tie high                            7.26
cluster                                             121.56
==============  =====================  ===========  ==========

The two tie cells are shared by the cluster. The low tie holds eight inputs and
the high tie seven, within the library's fanout limit of 8. The flop is held in
reset, and its data and clock pins are tied low, so it is on no clock net and
no clock tree reaches it. Every output is left open. The gates and the tie
cells are set dont_touch. The flop is not, because the tree builder stops on a
dont_touch flop.

The clusters stand on a grid in each of four regions. A region's grid has as
many rows and columns as keep neighbouring clusters at most one pitch apart,
with one cluster centred in each cell of the grid. The central band and the
link region hold the densest logic and take half the pitch of the others. The
link region is the full height of the core east of the macro halos, from
x = 4,058.56 um, and the three bands end at its west edge. The regions are
listed below, with the grid as rows by columns.

=======  ========================  ==========  =======  ========
Region   Extent (um)               Pitch (um)  Grid     Clusters
=======  ========================  ==========  =======  ========
hit      y = 777.90 to 869.40      400         1 x 11   11
central  y = 217.01 to 562.56      200         2 x 21   42
south    y = 11.34 to 56.04        400         1 x 11   11
link     x = 4,058.56 to 4,295.04  200         5 x 2    10
total                                                   74
=======  ========================  ==========  =======  ========

When the spares are inserted, the design holds 50,139 cells of 967,248 um2,
with the buffers of the timing-driven placement. A share of 1% of that area
is 9,672 um2, or 80 clusters. The grid gives 74 clusters, which are 666 cells
(1.33% of the cell count) and 8,996 um2 (0.93% of the standard-cell area).

Each spare is named spare_<region>_<row>_<column>_<cell>, where row 0 is the
south row and column 0 the west column of its region, and the cell is named
without its sg13g2\_ prefix and \_1 suffix (for example spare_central_1_20_mux2
and spare_central_1_20_tielo). The tie nets are named
spare_<region>_<row>_<column>_low and \_high. A cluster in the hit band or the
south band joins that band's placement group, so that legalization keeps it
there. The floorplan check counts the complete clusters of each region
against the table above, and the clusters with a wired cell as used. A spare
is free when every input is tied within its cluster and its output is open,
and wired when it drives a net and no input is tied. The check fails when a
spare lies outside its region, is neither free nor wired, has an open input,
or lies on a clock net or in a scan chain, and when a cell that drives
nothing has no spare name.

15.5 Metal-only changes
-----------------------

A change after release is made on the routed database with the spares
alone. No cell is added, removed, moved or resized, and the fill stays. The
change's script finds its nets by their function and its spares by cluster
and distance, and routes only the nets that gain or lose a pin. Nets routed
anew keep to Metal2 to Metal4, so that Metal5 changes only where a touched
net already has wire there. A spare buffer (sg13g2_buf_1) drives about
1,000 um of that wire (0.1 pF) with a slow-corner slew under 0.9 ns, and each
stage costs about 1 ns, so a signal that crosses the block is repeated every
1,000 um. Release 1.2 is such a change (STATUS bit 9, run 10).

16 Clocking
===========

16.1 Trees
----------

core_clk enters near the middle of the south edge. Its trunk runs north through
the channel between event buffer macros 1 and 2 and then east and west along
the central band, with branches to the hit band and the south band. The twelve
SRAM clock pins join the same tree. link_clk enters at the east edge and serves
only the east end. ring_clk serves the south band.

The insertion delay and skew limits of section 2.1 are measured by a project
script at the slow and fast corners (make clock-report). The registers on the
port paths of each clock must also lie within 500 ps of their mean arrival at
every corner. The hit band and the south band are both port bands of core_clk,
so they are balanced against each other, not only within themselves.

16.2 Forwarded clock
--------------------

fwd_clk is link_clk passed through a clock gate cell (sg13g2_slgcp_1, enabled
by the registered link ready flag) and then through one buffer of the same
type as the lane output buffers. Each lane leaves from an output flop clocked
by link_clk. The clock-to-output delay of the gate tracks that of the lane
flops over the corners, which a plain buffer does not. The gate, the four lane
flops and the five output buffers lie together at the east pins on one branch
of the link_clk tree.

The lanes are compared with fwd_clk on the same rising edge (multicycle 0 for
setup and -1 for hold), which gives an output window of [+0.35, -0.35] ns at
the pins. Lane-to-lane skew must stay within 0.5 ns.

16.3 Lane window
----------------

The offset of a lane is its arrival at the pin minus that of fwd_clk. It is
derived below from the kit's Liberty tables, for the worse of the two scan
flops that a lane flop can become (sg13g2_sdfrbp_1 and sg13g2_sdfrbpq_1) and
for sg13g2_buf_8 driving 50 fF, with 0.15 ns of clock slew, 5% OCV and equal
clock arrival at the gate and the flops. The late offset
takes a late lane against an early fwd_clk, and the early offset the reverse.
Wires are left out, and the figures are estimates.

==========================================  ======  ========  ========  ========
fwd_clk path                                Corner  Late      Early     Margin
                                                    offset    offset
==========================================  ======  ========  ========  ========
plain buffer, flop drives the pin directly  slow    +0.40 ns            -0.05 ns
plain buffer, lanes buffered                slow    +0.31 ns  +0.21 ns  0.04 ns
clock gate and output buffer                slow    +0.16 ns  +0.03 ns  0.19 ns
clock gate and output buffer                fast    +0.05 ns  +0.00 ns  0.30 ns
==========================================  ======  ========  ========  ========

The first row is 0.54 x 1.05 - 0.17 x 0.95 = +0.40 ns, with the flop loaded by
the pin and a plain buffer on fwd_clk, and it misses the window. With the
clock gate, the late offset is 0.484 - 0.326 = +0.158 ns at the slow corner and
0.206 - 0.152 = +0.054 ns at the fast corner. The margin, the smaller distance
to either edge of the window, is left for the wires and for the clock skew
between the gate and the lane flops. The lane skew table from extracted
parasitics at both corners (make skew-table) is the measurement.

16.4 Clock gating
-----------------

A register bank that loads in few cycles is clocked through a clock gate
(the wrapper clock_gate around sg13g2_slgcp_1) whose enable is the bank's own
load condition, and it has no recirculating multiplexer. A bank is a set of
flops that all load in every cycle in which its enable is high, and in no
other. The gate's test input is scan_en, so that every gated flop shifts in
scan shift and the capture cycle exercises the enables. The gated banks are
listed below.

==========================================  =====  =====  =====================================
Bank                                        Banks  Flops  Enable
==========================================  =====  =====  =====================================
packet queue entry, high and low queue       68     34    write of the entry (wr_en and wr_ptr)
regional request queue slot                   4     11    store into the slot
cluster FIFO entry, four slices              64      9    first or second write of the entry
link FIFO entry                               8     34    write of the entry
tag table entry: slot, crossing number       128     20    trigger that allocates a slot to
and unwritten flag                                        the tag
hit stage sample and previous sample,        32     16    sampling phase (sample_now)
eight adjacent strips
hit stage crossing word, eight strips        32      8    phase 0 (form_now)
==========================================  =====  =====  =====================================

The 336 gates clock 6,532 of the 9,795 flops. The tag table entry's valid,
skip_mark and skip_pending bits also load on a skip, a copy end and a full
read, so they keep their multiplexers. The link FIFO's write pointer, full
flag and synchronizers stay on the free-running clock, because the pointer
follows the read side while the link is down. The full-read request slots
(7 flops) stay ungated. Triplicated registers and the reload paths of their
voters, synchronizers, reset synchronizers, SRAM pin registers and lane
output flops are never gated. A gate shared by the three copies of a
register would turn one upset of its latch into the loss of all three
copies, and a gated synchronizer could hold a stale value.

The gate cell has drive strength 1, so each gate drives one level of
sg13g2_buf_2 buffers, each clocking at most eight flops of its bank. A gate
and its bank are placed as one cluster, and the gate stands at the middle of
its flops. The gates of each slice and band hang on a tap of their own
beside the register tap, and the SRAM clock pins join the spine two levels
above the taps. Once the trees are built, the taps and then the single gates
are padded with buffers until every branch lies within 60 ps (taps) or 40 ps
(gates) of the latest one, so that gated and ungated flops meet the skew
limit of section 2.1 together, and the SRAM clocks are then delayed to
about 0.45 ns ahead of the latest register. The gating checks of the gates
are timed in both modes at every corner, like any setup and hold check.

16.5 Signal integrity
---------------------

The core_clk and link_clk nets above the leaf level (trunk, spine, channel
crossings, taps, pads and the inputs and outputs of the clock gates) are
routed by a non-default rule with twice the spacing of each layer and the
default width. The rule is given once the trees are built and before the
taps, gates and SRAM clocks are balanced, so that the balance reads the
lower capacitance of the spaced wires. Leaf nets, which end at register and
SRAM clock pins, keep the default rule. make clock-rules checks both in the
routed layout.

The spine nets reach the hit band through the channels of the latency
pipeline row. Each slice's hit band taps hang on a buffer at the north mouth
of the channel nearest them, so that each crossing is one straight wire up
a planned channel. These nets keep to Metal4 and Metal5 and are routed before
any other net, and detailed routing starts only from a global route with no
edge over capacity. fwd_clk is shielded from its output buffer to the die
edge by supply wires on the tracks either side of its pin track, joined to
the rail of its row just outside the core. The four lanes run beside it from
their output buffers, which stand in line with their pins.

The crosstalk estimate (make crosstalk) times the routed block in a session
of its own for each mode, corner and reading: plain, with the layout tool's
coupling model named at a factor of 1, and with the model at a factor of 2,
late and early shares of 1 in all three. The second reading must equal the
first to the picosecond, and the third must leave every setup and hold slack
at or above zero and each lane within the window of section 16.2. Every
stage of the flow times by the plain reading. The flow's ECO stage repairs
what the estimate finds, on the routed database, in passes of one mode and
one corner each: a driver whose edge at the slow corner is slower than
0.4 ns on a failing path is sized up or gets a buffer that drives its net,
and hold is mended with delay on the paths that the estimate makes early,
with no margin over zero.

17 Power Grid
=============

The supply grid uses Metal1 rails under the cell rows, Metal5 straps over the
macros, whose supply pins run on Metal4, and TopMetal1 straps that carry the
supply pins of the block. Signals use Metal1 to Metal5, and TopMetal2 belongs
to the chip. The chip's TopMetal2 straps feed the block where they cross its
TopMetal1 straps.

Static IR drop must stay within 3% on each rail. The drops of the block and of
the chip add, and the limit is shared between the two levels as shown below.

==========================================================  =====  ==========
Level                                                       Share  At 1.2 V
==========================================================  =====  ==========
block, from the TopMetal1 feeds to the cell and macro pins  1.5%   18 mV
chip, from the pads to the TopMetal2 straps over the block  1.5%   18 mV
total on each rail                                          3%     36 mV
==========================================================  =====  ==========

The strap widths and pitches of the block, and the TopMetal2 strap pitch that
its share assumes, are given in the rdo_core Integration Notes, section 2.

18 Scan
=======

18.1 Chains
-----------

Scan flops replace all flops of the netlist after the floorplan. Each clock
domain has chains of its own, as listed below, which start and end at the
domain's scan pin group (section 15.3), and no pin moves after stitching. The
flops of a domain are split into sectors of equal count about a point above
the group at the foot of the central band, so that every sector opens onto the
band. Each chain leaves its scan_in through one half of its sector and returns
to its scan_out through the other, in bands of 20 um of distance from its
pins, each swept across the half. The chains are stitched after the first
global placement and stitched again on the timing-driven placement, which
moves flops by up to 2 mm, and no chain begins or ends on the first stage of a
synchronizer.

======  ========  ===================================
Chain   Clock     Content
======  ========  ===================================
0 to 5  core_clk  all core_clk flops
6       link_clk  link_tx and the link half of
                  link_fifo
7       ring_clk  config_ring and its synchronizers
======  ========  ===================================

In test mode the SRAM enables are held off, so that shifting writes nothing
into the macros, and the reset synchronizers are bypassed (section 2.3).
The SRAM BIST pins are tied inactive, A_DLY and B_DLY are tied to 1, and the
bit masks are tied on. The scan shift simulation (make scan-sim) shifts
patterns of 0s and 1s through all chains.

18.2 Test procedure
-------------------

The tester drives core_clk, link_clk and ring_clk from one timing generator at
40 ns, with their rising edges together at the pins. It holds test_mode at 1
and the three reset pins high throughout a pattern, which is applied in three
steps.

1. Load. scan_en is 1, and the three clocks pulse together once for each bit
   of the longest chain.
2. Capture. scan_en is 0. In one capture cycle exactly one of the three clocks
   pulses once, and the other two stay low. A pattern can hold up to three
   capture cycles, one for each clock, each at least one period after the one
   before.
3. Unload. scan_en is 1 again, and the chains shift out while the next pattern
   shifts in.

scan_en changes at most 10 ns after a clock edge, like every other port of the
mode. The constraints of the shift mode leave scan_en free and time the paths
below, which follow from this procedure.

========================  =====================  ==============================
Path                      Setup                  Hold
========================  =====================  ==============================
flop to scan input,       one period             same edge
same domain
flop to functional        one period             same edge
input, same domain
flop of one domain to a   one period             none, because no capture
flop of another                                  edge serves two domains, and
                                                 at the shared shift edges
                                                 every flop takes its scan
                                                 input
scan_en to every flop     10 ns in, against the  same edge, 0 ns in
                          clock of each domain
========================  =====================  ==============================

Data between domains is launched at a shift or capture edge of one clock and
taken at a capture pulse of another at least one period later, so the plain
one-period setup check covers it. A functional path inside a domain meets the
same edge in capture as in the functional mode, and its hold must close at the
fast corner in both modes.
