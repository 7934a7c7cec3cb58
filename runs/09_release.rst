.. ----------------------------------------------------------------------------
.. 09_release.rst   Release 1.1 from a clean checkout
.. ----------------------------------------------------------------------------

==============================================
Run 09: Release 1.1 from a Clean Checkout
==============================================

Release 1.1 follows from reading the hand-off of 1.0 as chip integration
would. The RTL is unchanged. The scan test mode now times the capture cycle,
the scan pins are placed by plan, the block carries spare cells, the
reference model frees a slot when the specification does, global routing
enters detailed routing with no overflow, and the hand-off checks the shift
views. The run had two parts, each in a fresh clone next to the locked limits
with an empty build folder. In a clone of commit e45b9d1, ``make signoff``
ran with ``--record``, which rewrote runs/signoff.csv, and ``make handoff``
and the sign-off command's DRC check with the kit's extra rules followed on
the layout that it built. Release 1.1 is commit b8aff8a, which adds that
record and the documents. In a clone of it, ``make signoff`` ran again, with
the record check against the new figures, and ``make handoff`` and
``signoff run signoff/rdo_core.toml --release`` followed side by side. Both
clones built the same layout, byte for byte in the DEF, because the flow's
thread count is pinned.

==================================================================  ==========
Step                                                                Wall time
==================================================================  ==========
``make signoff --record``, commit e45b9d1                           42.3 min
``make handoff``, commit e45b9d1 (one job)                          28.9 min
DRC with the extra rules, commit e45b9d1 (four jobs)                155.3 min
``make signoff``, commit b8aff8a                                    34.4 min
``make handoff``, commit b8aff8a (two jobs)                         12.0 min
``signoff run --release``, commit b8aff8a (eight jobs)              23.0 min
==================================================================  ==========

1 Changes
=========

Capture cycle. The shift mode held scan_en at 1, so no capture path was
timed. The mode keeps its name and leaves scan_en free, timed 10 ns in
against each clock. The tester's procedure (specification, section 18.2)
pulses one clock in a capture cycle, so paths between domains keep the plain
one-period setup check, and only their hold is dropped, in six exceptions
with their reason. The worst shift-mode setup is now a capture path
(chip_id[1] into the configuration read data, 5.93 ns at slow), and the
worst shift-mode hold is the same functional path as in func, +0.145 ns at
fast.

Scan pins. The scan pins were moved to their chain ends after stitching,
which put scan_out[7] among the read port pins. They are now placed in the
floorplan in one group for each domain, and each chain leaves its scan_in
and returns to its scan_out through a sector of its domain's flops. The
chain wire from pin to pin fell from 413,831 um to 203,349 um on the placed
layout.

Spare cells. 74 clusters of seven gates and a flop with two tie cells, 666
cells and 8,996 um2, are placed after global placement on a grid of 400 um,
200 um in the central band and the link region. They are 1.16% of the 57,604
placed cells and 0.84% of the standard-cell area of the routed block.

Global routing. The congestion reports of runs 06 to 08 put every overflow
at the top corners of the latency pipeline macros. Most of the nets there
were the three copies of each strip mask bit, running to votes that the
placer had put in the channel mouths. The votes now join the hit band with
the registers that feed them. That change let the placer draw the link
domain 3 mm west, which stretched link_clk to 1.24 ns and put the lanes out
of their window, so the link domain got a region of its own east of the
macros. A full global route now runs after the repairs, and the stage stops
if any edge is over capacity before detailed routing. Lower Metal2 or Metal3
adjustments, more routing passes, macros one row lower and soft blockages at
the channel mouths were tried first, at global route on the same flow, and
left 1 to 95 edges.

::

   run 08  first global route 4 edges over, after repair 11
   run 09  first global route 0, after repair 0, full route before detailed routing 0
           (one later round of repair on the routed design rerouted its nets with 2 edges
           over the adjusted capacity, each with free tracks; detailed routing ended with
           no violation)

2 Sign-off
==========

The sign-off command gave SIGNOFF PASS with 29 checks passed on commit
e45b9d1; the record check does not apply to a recording run. On commit
b8aff8a it gave SIGNOFF PASS with 30 checks passed, the record check
included, and every figure the same. The lines below are from the first.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 558 s
   PASS  crossings    13 of 13 items passed, 385 s
   PASS  exceptions   3 of 3 items passed, 990 s
   PASS  clocks       22 of 22 items passed, 990 s
   PASS  lvs          11 of 11 items passed, 1626 s
   PASS  drc          3 of 3 items passed, 1933 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rdo_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   (commit b8aff8a)
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rdo_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

   setup/shift/slow    5.9265 ns, chip_id[1] to u_config_regs.rdata_reg[1]$_DFFE_PP0P_/D
   hold/shift/fast     0.14461 ns, u_event_buffer.u_tag_table.entry[18].valid$_DFFE_PP0P_/Q
                       to u_event_buffer.u_tag_table.entry[22].unwritten$_DFFE_PP0P_/SCD

The project's checks printed the lines below.

::

   TMR-COUNT PASS: 1047 of 1047 triplicated flops kept in build/flow/6_final.v
   RESET-SIM PASS
   SCAN-SIM PASS
   CLOCK-REPORT PASS at slow
   CLOCK-REPORT PASS at fast
   SKEW-TABLE PASS: table in build/checks/skew_table.rst
   UTILIZATION PASS: 54.53% of the core in 3_place.def, standard cells 27.72%
   UTILIZATION PASS: 55.79% of the core in 6_final.def, standard cells 28.99%

The figures that moved against run 08 are listed below. The lane window and
the lane table did not move.

=========================================  ==================  ==================
Figure                                     Run 08              Run 09
=========================================  ==================  ==================
worst setup (lane window, slow)            +0.265 ns           +0.265 ns
core_clk logic, worst setup (slow)         +1.200 ns           +1.264 ns
worst hold (fast)                          +0.141 ns           +0.145 ns
shift mode, worst setup (slow)             shift paths only    +5.93 ns (capture)
core_clk insertion / skew, slow            1.727 / 0.522 ns    1.765 / 0.578 ns
core_clk insertion / skew, fast            0.766 / 0.256 ns    0.789 / 0.292 ns
link_clk insertion / skew, slow            0.444 / 0.013 ns    0.483 / 0.013 ns
port registers from the mean (func)        73 ps               71 ps
clock pin slew, typical                    63 ps               66 ps
cell area                                  1,064,340 um2       1,065,942 um2
utilization after routing                  55.75%              55.79%
signal wire length                         4.04 m              3.73 m
timed endpoints                            59,295              69,089
excepted endpoints                         432                 19,930
static IR drop                             0.057%              0.054%
power (estimate)                           92.8 mW             92.3 mW
global routing overflow at detailed route  4 and 11 edges      0
scan chain wire, pin to pin                413,831 um          203,349 um
spare cells                                none                666 (8,996 um2)
=========================================  ==================  ==================

The excepted endpoints grew because scan_en is timed against each clock in
the shift mode, and the hold exceptions between domains now cover its paths
into the flops of the two other domains. The core_clk skew at slow grew to
0.578 ns against the limit of 0.6 ns, with the placement of the mask votes
in the hit band.

3 Hand-off
==========

``make handoff`` assembled the views with their manifest and ended with
HANDOFF PASS on both commits, with the same lines, and the manifest of the
second names commit b8aff8a for each of its 20 files. The view check now
takes the shift views too, each against flat timing of its own mode.

::

   LEF-ANTENNA PASS: build/handoff.new/rdo_core.lef
   LEF-CHECK PASS
   func_slow (flat at slow): 1247 figures of 316 ports, worst +8.9 ps at hit_in[200] hold rise / core_clk, 0 faults
   func_fast (flat at fast): 1247 figures of 316 ports, worst +14.1 ps at core_rst_n setup rise / core_clk, 0 faults
   shift_slow (flat at slow): 1262 figures of 316 ports, worst -10.9 ps at core_rst_n setup rise / core_clk, 0 faults
   shift_fast (flat at fast): 1262 figures of 316 ports, worst +3.2 ps at chip_id[0] setup rise / ring_clk, 0 faults
   VIEW-CHECK PASS: every figure within 30 ps
   HANDOFF-SDC PASS: 625 port slacks of rdo_core_func_slow.sdc compared, worst difference 0.01 ps (scan_out[6] setup)
   HANDOFF-SDC PASS: 628 port slacks of rdo_core_shift_slow.sdc compared, worst difference 0.01 ps (hit_in[4] setup)
   HANDOFF PASS: build/handoff

4 Release bars
==============

``signoff run signoff/rdo_core.toml --release`` on commit b8aff8a ran every
check again on the same layout and gave SIGNOFF PASS with 30 checks passed
and nothing open.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 294 s
   PASS  drc          3 of 3 items passed, 1273 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          11 of 11 items passed, 1377 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rdo_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

5 The kit's extra DRC rules
===========================

The sign-off configuration turns the kit's extra rules off, and a release
leaves them out above 10,000 cells, so they had never run on this block. The
DRC check ran once with ``[decks] extra_rules = true`` in a copy of the
configuration, with its own output folder, on the layout of commit e45b9d1.
It ran 862 rules against the 590 of a routine run, so 272 extra rules, among
them the latch-up rules (LU.a, LU.c, LU.c1, LU.d, LU.d1), the filler rules
of Activ, GatPoly and Metal1 to Metal5, the wide metal and slot rules, and the
rules of devices and layers that the block does not use. It found nothing,
and took 155 minutes on four jobs, 146 of them in the part with 179 rules.

::

   PASS  drc          3 of 3 items passed, 9317 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules
   Number of DRC errors for maximum rule set: 0   (each of the six parts)

The configuration keeps the extra rules off in routine runs, with a comment
that names this run.

6 Repair cells
==============

The utilization script of run 08 counted 14,346 repair buffers and delay
cells. Run 09 counts 13,785 (121,532 um2), and each is traced to the step that
added it and the name the repair gave it. The buffers of the timing-driven
placement carry one name for every cause, and are split by the sinks of
their tree (over the fanout limit of 8, a fanout tree). The table below gives
cells and um2 by cause and region, as the utilization script printed them.

::

   Cause                                      hit       latency   central     buffer    south    link    total
   hold                                     94 864      58 495  1014 11705    31 254   12 102   9 73  1218 13492
   setup                                  154 1381      89 943   932 7591     49 517   23 245  45 466  1292 11144
   slew on long wires                     366 4600      64 738  1009 12478    38 337    4 47   7 111  1488 18311
   capacitance on long wires                   0 0         0 0        0 0       0 0      0 0    0 0      0 0
   wire length                             33 437      24 296   121 1568      1 24      0 0  11 109   190 2433
   fanout                                 200 1658      52 428   752 6269     55 406     1 7    9 67  1069 8836
   slew and load, timing-driven placement 447 4565    119 1397   921 7510     34 261   29 259  12 94  1562 14087
   fanout, timing-driven placement        602 4730    318 2468  5567 42279   363 2769   32 314  84 670  6966 53229
   total                                1896 18235    724 6766 10316 89399   571 4569  101 974 177 1589 13785 121532

Half of the repair cells (6,966) are fanout trees built during timing-driven
placement, and four fifths of those lie in the central band. Hold takes 1,218
cells, 1,014 of them in the central band. Which nets the trees serve was not
broken down further. These figures are the baseline for a later recovery of
area and power, which this release does not attempt.

7 Checks of the new items
=========================

Each new check was seen to fail once on a bad input. The floorplan check
failed on scan_out[7] put back among the read port pins
(tests/cases/pins_scan_among_ports.py) and on a spare cell renamed
(tests/cases/spare_renamed.py). The view check failed on a shift view whose
trig_ready arc was made 50 ps late (tests/cases/view_late_output.py with
VIEW_LIB_shift_slow), with 54.1 ps against its limit of 30 ps. The route
stage stopped on 11 edges over capacity when the Metal2 and Metal3
adjustments were raised to 0.85 and 0.7. With the model's old slot release
put back, the new case of test=triggers (C8 with every slot held) failed.

8 Not checked
=============

The density rules were not run. The SRAM macros are black boxes to DRC and
LVS. The power figure rests on activity without cell delays and on the kit's
SRAM views, and is an estimate.
