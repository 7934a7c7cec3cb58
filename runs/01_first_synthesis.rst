.. ----------------------------------------------------------------------------
.. 01_first_synthesis.rst   First synthesis and the queue depth
.. ----------------------------------------------------------------------------

=================================
Run 01: First Synthesis at Size
=================================

The complete RTL was synthesized at the slow corner (1.08 V, 125 C) with
QUEUE_DEPTH at its planned value of 48, on commit 5f1fe3e, by ``make synth``
and ``make synth-units``. Every triplicated register and reset synchronizer
was kept under its source name.

1 Result
========

The netlist held 48,098 cells and 10,746 registers, against the plan's
estimate of 31,000 cells. The area was 1,843,279 um2, of which 985,476 um2 are
the eight SRAM macros. The second run, which keeps the units apart, gave the
counts below (its total of 48,732 differs slightly from the flat run).

===============================================  =======  ==========
Unit                                             Cells    Area (um2)
===============================================  =======  ==========
tag_table                                        14,516     248,518
packet_queue, high and low                       14,616     262,479
cluster_slice (four)                              4,446      63,162
config_regs                                       3,106      65,219
cluster_fifo (four)                               3,000      50,554
hit_stage                                         2,865      57,494
link_fifo                                         1,268      23,435
free_list                                           869      13,669
event_buffer with four 256x32 macros                786     402,929
latency_pipeline with four 512x64 macros            632     618,967
encoder_8b10b (four)                                441       3,918
request_queue (two)                                 399       6,938
rdo_core top (reset synchronizers, ready flags)     350       4,048
link_tx                                             344       6,755
packet_builder                                      324       5,553
config_ring                                         271       5,186
read_scheduler                                      201       4,029
crossing_timer                                      159       3,482
link_arbiter                                        139       2,691
===============================================  =======  ==========

2 Cause and decision
====================

Two parts of the block carry most of the excess. The tag table holds 128
entries of 24 bits in flip-flops, with a 128-way read select, and the two
packet queues hold 48 words of 34 bits each. The plan counted neither at its
real width.

QUEUE_DEPTH was set to 34, the smallest depth that still holds one largest
packet (a start word, 32 cluster words and an end word), because a full read
starts only when its queue has room for such a packet. A run at depth 34 gave
43,767 cells and 1,765,323 um2. The count stays about 41% above the estimate.
The design was neither padded nor cut to move it, and the locked ceiling of
62,000 cells is met.

============  =======  ==========  =========
QUEUE_DEPTH   Cells    Registers   Area (um2)
============  =======  ==========  =========
48            48,098   10,746      1,843,279
34            43,767    9,814      1,765,323
============  =======  ==========  =========

3 Timing at synthesis
=====================

With ideal clocks and wires estimated by fan-out, the worst setup slack was
-1.68 ns, on the find-first-and-mask loop of cluster slice 3 (from
``high_half`` to ``second_word``), 26 cells deep. The synthesis netlist is not
sized. The path was carried to placement to be judged there.
