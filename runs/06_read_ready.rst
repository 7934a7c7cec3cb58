.. ----------------------------------------------------------------------------
.. 06_read_ready.rst   Sign-off after the read port change
.. ----------------------------------------------------------------------------

===========================================
Run 06: Sign-off After the Read Port Change
===========================================

Run 06 closes the block again after the one RTL change made after the freeze.
The read port has one ready per kind (rd_full_ready and rd_regional_ready,
review case S4), a full read clears its tag's entry in its lookup cycle
(R18), elaboration stops when QUEUE_DEPTH cannot hold a largest packet (R17),
and the outline is fixed by its coordinates (R19). ``make signoff`` was run
in a fresh clone of commit 9c56501 with an empty build folder, with the
sign-off command's ``--record``. It took 34 minutes on eight cores and ended
with exit code 0.

1 Result
========

The sign-off command gave SIGNOFF PASS with 28 checks passed. The lock check
had nothing to compare in a clone outside the project's folder, and the
record check does not apply to a run that writes the record. The project's
checks passed on the same layout.

::

   PASS  bench        17 of 17 items passed, 62 s
   PASS  slack        42 of 42 items passed, 352 s
   PASS  clocks       22 of 22 items passed, 678 s
   PASS  lvs          11 of 11 items passed, 1321 s
   PASS  drc          3 of 3 items passed, 1524 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS rdo_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   TMR-COUNT PASS: 1047 of 1047 triplicated flops kept in build/flow/6_final.v
   RESET-SIM PASS
   SCAN-SIM PASS
   CLOCK-REPORT PASS at slow
   CLOCK-REPORT PASS at fast
   SKEW-TABLE PASS: table in build/checks/skew_table.rst
   UTILIZATION PASS: 55.80% of the core in 6_final.def, standard cells 29.00%

2 Before and After
==================

The figures that moved against run 05 are listed below. Both runs are whole
sign-off runs from a clean checkout.

=====================================================  =================  =================
Figure                                                 Run 05             Run 06
=====================================================  =================  =================
synthesized cells                                      43,843             43,202
standard cell area after routing (um2)                 1,074,745          1,066,090
wire length (um)                                       4,388,140          4,026,110
utilization at the floorplan / after routing           52.0% / 56.0%      51.8% / 55.8%
worst setup slack, every mode and corner (ns)          +0.349             +0.265
core_clk logic, worst setup at slow (ns)               +1.19              +1.188
worst hold slack (ns)                                  +0.112             +0.140
lane window at slow, earliest to latest (ns)           -0.158 to -0.003   -0.063 to +0.081
lane window at fast, earliest to latest (ns)           -0.072 to -0.004   -0.032 to +0.031
core_clk insertion / skew at slow (ns)                 1.753 / 0.494      1.660 / 0.441
core_clk insertion / skew at fast (ns)                 0.72 / 0.20        0.684 / 0.205
link_clk insertion / skew at slow (ns)                 0.529 / 0.011      0.434 / 0.012
core_clk port registers from the mean arrival (ps)     75                 93
clock pin slew at typical (ps)                         64                 64
static IR drop, worst rail                             0.055%             0.059%
power on the sustained workload (mW, estimate)         92.9               92.9
regional read latency (ns)                             319.6              319.6
regional read latency under load (ns)                  not measured       4169.4
mutants caught, all / control                          90% / 90%          90% / 95%
=====================================================  =================  =================

3 Causes
========

The read port change removed the release path into the tag table, whose
128-way decode of the release tag goes, and added one flop and one output.
Synthesis gives 641 cells fewer. With the outline fixed, the smaller
netlist starts at 51.8% instead of 52.0%, and placement, repair and the clock
tree add 4.0 points, as before. The utilization script gives the parts of
the move from 52%: the netlist with plain flops -4.08 points, scan flops
+3.87, repair buffers and delay cells +3.51, clock tree +0.95, tie cells
+0.37, port and lane buffers +0.13, removed cells -1.00.

The worst setup figure is that of the lane window in both runs. In run 05 the
lanes led fwd_clk by up to 0.158 ns, and the narrow side of the window was
the early one (0.19 ns left). In run 06 the lanes lie from 0.063 ns before to
0.081 ns after the fwd_clk edge, so the late side has 0.269 ns left and the
early side 0.287 ns. The figure dropped by 84 ps while the narrower side of
the window grew by about 80 ps. Nothing was changed on the link branch
between the runs. Run 06's skew table shows four identical lane paths
(sg13g2_sdfrbpq_2 flop at a clock arrival of 0.451 ns, sg13g2_buf_4, 11.9 um
to the pin) against fwd_clk's clock gate at 0.652 ns, so the lanes move
together against fwd_clk with the placement of that branch. Run 05's table
did not record the path elements, so the difference between the two
placements was not traced.

The core_clk port registers lie up to 93 ps from the mean arrival, against
75 ps in run 05 and a bound of 500 ps. The latest is a hit_stage sample
register under the north edge, at the end of the longest branch of the
spine, 18 ps later than in run 05. The cause of those 18 ps was not traced,
and no repair was attempted for a bound that leaves 407 ps.

4 Not checked
=============

The kit's extra DRC rules and its density rules were not run, because the
sign-off command leaves them out above 10,000 cells. The SRAM macros are
black boxes to DRC and LVS. The power figure rests on activity without cell
delays and on the kit's SRAM views, and is an estimate. In this run the
project's clock report and skew table still scaled one nominal extraction by
1.11 and 0.89, and the flow's own extraction gave each via 2 ohms; run 07
changes both. Mutant 99 survived in this run and was listed as unreachable;
a later testbench case reaches it (run 07).
