.. ----------------------------------------------------------------------------
.. 11_baseline.rst   Power and repair breakdown of release 1.2
.. ----------------------------------------------------------------------------

==================================================
Run 11: Power and Repair Breakdown of Release 1.2
==================================================

This run records where the power and the repair cells of release 1.2 go,
before the register banks are clock gated in release 1.3. Every register bank
of 1.2 is clocked at 120 MHz and holds its value through a recirculating
multiplexer, and the load enable of each bank fans out to the whole entry.

The sources of release 1.2 were first folded into rtl/, tb/ and model/ (commit
796ec3c) and built with the flow of release 1.1 unchanged. Synthesis gave a
netlist identical to that of the 1.2 ECO's patched copy, and the flow stopped
before detailed routing with one gcell edge over its adjusted capacity
(vertical, at x 1966 to 1973 um and y 569 to 576 um, the corner of latency
pipeline macro 1 and its east channel; capacity 17, usage 18). The breakdown
was therefore taken on the layout of release 1.2 itself (run 10), which holds
the same function and is the reference of every 1.3 target. Its netlist is
the synthesis of release 1.1, on which the ECO was made.

The report comes from ``make breakdown`` (scripts/breakdown.mk) with
BREAKDOWN_RESULTS set to that layout and BREAKDOWN_POWER to the per-instance
table of a sign-off power check of it (``--only power``, 92.297 mW, the
figure of run 10 within 0.002 mW). The power groups and units are those of
the sign-off power check, summed by the script. The hold paths were timed at
the fast corner in functional mode only.

1 Power by Group
================

Switching power is charged to the driving cell, so the clock network holds
the load of the register and macro clock pins. Figures are in mW.

======================  ======  ========  =========  =======  ======  =====
Group                   Cells   Internal  Switching  Leakage  Total   Share
======================  ======  ========  =========  =======  ======  =====
clock network            1,932    11.002     10.393    0.001  21.396  23.2%
registers                9,869    47.933      0.202    0.007  48.143  52.2%
combinational logic    158,845     0.345      0.287    0.004   0.636   0.7%
macros (SRAM)                8    20.406      0.009    0.002  20.418  22.1%
repair cells            13,785     0.369      1.333    0.002   1.705   1.8%
total                  184,439    80.056     12.225    0.016  92.297
======================  ======  ========  =========  =======  ======  =====

The registers take over half of the power, almost all of it internal power
of their clock pins, and the clock network most of the rest outside the
macros. The combinational group includes 126,827 fill cells and 1,852 tie
cells at no power.

2 Power by Unit
===============

The units with more than 1 mW are listed below. Clock cells and repair cells
are charged to the unit whose registers they serve, and the cells of the
trunk and spine shared by all units have a row of their own.

==========================  ======  =========  ======  ======
Unit                        Clock   Registers  Macros  Total
==========================  ======  =========  ======  ======
u_latency_pipeline           0.324      1.734  19.665  22.307
u_event_buffer.u_tag_table   3.904     15.086   0.000  19.104
clock tree, shared          10.514      0.000   0.000  10.514
u_high_queue                 1.611      5.823   0.000   7.440
u_packet_builder             1.127      5.994   0.000   7.190
u_low_queue                  1.368      5.355   0.000   6.748
u_config_regs                0.549      4.948   0.000   5.500
u_hit_stage                  0.402      4.066   0.000   5.273
u_event_buffer               0.695      1.352   0.753   2.982
u_link_fifo                  0.449      1.328   0.000   1.794
==========================  ======  =========  ======  ======

The tag table (2,944 flops), the two packet queues (2,350), the hit stage
(770) and the link FIFO (285) hold most of the registers that load in few
cycles. The strip mask of config_regs is triplicated and stays ungated.

3 Repair Cells by Cause
=======================

The utilization script counts 13,785 repair cells (121,532 um2).

=======================================  ======  =======
Cause                                    Cells   um2
=======================================  ======  =======
fanout, timing-driven placement           6,966   53,229
slew and load, timing-driven placement    1,562   14,087
slew on long wires                        1,488   18,311
setup                                     1,292   11,144
hold                                      1,218   13,492
fanout                                    1,069    8,836
wire length                                 190    2,433
=======================================  ======  =======

The fanout trees of timing-driven placement form 810 trees. The largest are
listed below by the pin that drives the net that they split.

=====================================  =====  =======  =====
Driver                                 Sinks  Buffers  um2
=====================================  =====  =======  =====
port scan_en                           9,796    1,392  14,337
core reset (synthesized buffer)        9,588      932   7,125
u_read_scheduler.load_reg                783      120     862
u_hit_stage.sample_now                   344       55     396
u_hit_stage.form_now                     342       52     372
=====================================  =====  =======  =====

By driver group, 207 trees behind synthesized logic of the tag table (1,152
buffers), 59 and 68 behind that of the high and low queues (712 buffers),
and 34 trees each of the packet builder's and the arbiter's write word
follow. The unnamed nets were not traced to the RTL signals that they carry,
so the share of the load enables among them is not known.

The hold cells are charged below to the worst min-delay path through each.

==========================================  ============================================  =====  =====
Start point group                           End point group                               Cells  um2
==========================================  ============================================  =====  =====
u_hit_stage.word_reg                        u_latency_pipeline.lane.u_ram.u_macro/A_DIN     437  5,184
u_latency_pipeline.lane.pin                 u_event_buffer.lane.u_ram.u_macro/A_DIN         268  3,999
u_event_buffer.u_tag_table.entry.crossing   u_event_buffer.u_tag_table.entry.crossing/SCD    58    428
u_low_queue.entries                         u_low_queue.entries/SCD                          45    327
u_read_scheduler.read_slot                  u_event_buffer.lane.u_ram.u_macro/B_ADDR         27    283
==========================================  ============================================  =====  =====

Two thirds of the hold area lies on the SRAM data inputs, whose hold needs
up to 1 ns at the slow corner. The rest is spread over shift paths between
scan flops and short register paths.

4 Consequences for Release 1.3
==============================

Gating the banks that load in few cycles removes the clock pin power of
their flops in the cycles that do not load them, their recirculating
multiplexers, and the fanout trees of their load enables. The scan_en and
reset trees, the SRAM hold cells and the slew buffers of the long wires stay
with their causes, which the clock gating does not touch.
