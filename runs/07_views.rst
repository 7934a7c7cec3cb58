.. ----------------------------------------------------------------------------
.. 07_views.rst   Corner parasitics, via resistance and hand-off views
.. ----------------------------------------------------------------------------

=====================================================
Run 07: Corner Parasitics, Via Resistance and Views
=====================================================

Run 07 rebuilt the block after three changes to the flow, none to the RTL.
The flow restores the technology LEF's via resistance, which the platform's
wire settings had cut to 2 ohms, wherever it sets parasitics. It writes one
SPEF for each corner as sign-off scales the kit's nominal rules (capacitance
times 1.12 at slow, 1.00 at typical, 0.88 at fast). The timing views are
written from the netlist, one session for each mode and corner. ``make
signoff`` was run in a fresh clone of commit 00bad8e with ``--record``,
followed by ``make pin-table`` and ``make handoff``. Sign-off and the
project's checks took 33 minutes, and the hand-off a further 6, on eight
cores.

1 Cause
=======

The view check, written for the hand-off, found the old views up to 1.39 ns
off flat timing (setup requirements at slow) and their early clock-to-output
up to 0.69 ns too early. The views had been written from the routed database,
which keeps the layout tool's own sign-off aims (a 15% late share for the
clock gate of fwd_clk among them), and every arc of the view took them in.
Written from the netlist, the views agree with flat timing within 9 ps.

The same comparison showed the flow's SPEF with about 18% of sign-off's
resistance, median over all nets. The platform's wire settings give every
via 2 ohms, against 20 ohms for Via1 to Via4 in the technology LEF. With the
LEF's figures restored, resistance agrees with sign-off's extraction within
0.4% and capacitance is 3.4% higher (median), which no extraction option
changes.

2 Result
========

The sign-off command gave SIGNOFF PASS with 28 checks passed; lock had
nothing to compare outside the project's folder, and record does not apply
to a recording run. The project's checks and the hand-off passed.

::

   PASS  slack        42 of 42 items passed, 364 s
   PASS  clocks       22 of 22 items passed, 722 s
   PASS  drc          3 of 3 items passed, 1422 s
   PASS  lvs          11 of 11 items passed, 1512 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS rdo_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   LEF-ANTENNA PASS: build/handoff.new/rdo_core.lef
   LEF-CHECK PASS
   VIEW-CHECK PASS: every figure within 30 ps
   SKEW-TABLE PASS: table in build/checks/skew_table.rst
   HANDOFF PASS: build/handoff

The figures that moved against run 06 are listed below.

=====================================================  =================  =================
Figure                                                 Run 06             Run 07
=====================================================  =================  =================
worst setup slack, every mode and corner (ns)          +0.265             +0.265
core_clk logic, worst setup at slow (ns)               +1.188             +1.200
worst hold slack (ns)                                  +0.140             +0.141
standard cell area after routing (um2)                 1,066,090          1,064,340
wire length (um)                                       4,026,110          4,043,680
utilization after routing                              55.80%             55.75%
core_clk insertion / skew at slow (ns)                 1.660 / 0.441      1.727 / 0.522
core_clk insertion / skew at fast (ns)                 0.684 / 0.205      0.766 / 0.256
link_clk insertion / skew at slow (ns)                 0.434 / 0.012      0.444 / 0.013
core_clk port registers from the mean arrival (ps)     93                 73
lane window at slow, earliest to latest (ns)           -0.063 to +0.081   -0.064 to +0.081
lane-to-lane skew, slow / fast (ns)                    0.080 / 0.034      0.080 / 0.034
static IR drop, worst rail                             0.059%             0.057%
power on the sustained workload (mW, estimate)         92.9               92.8
mutants caught, all / control                          90% / 95%          90% / 100%
=====================================================  =================  =================

The clock figures of run 06 came from the old check, which scaled R and C of
the nominal SPEF with 2 ohm vias by 1.11 and 0.89. Run 07 reads the flow's
corner files with the LEF's via resistance, so its clock insertion is longer
by about 70 ps at both corners. The core_clk skew of 0.522 ns at slow runs
from the latency-pipeline SRAM clock pins (1.297 ns, reached first on
purpose) to a tag table flop at 1.819 ns, and stays under the limit of
0.6 ns. The control mutants rose to 100% because a testbench case added
after run 06 catches mutant 99. The last global route left eleven gcell
edges 11 tracks over the adjusted capacity, each with free tracks, and
detailed routing ended with no violation.

3 Views
=======

The view check compared 1,247 figures of 316 ports for each func view. The
worst difference was +9.0 ps at slow (hit_in[205] hold) and +3.0 ps at fast
(chip_id[2] setup), against a limit of 30 ps. Each of the six hand-off
constraint files, read alone in a plain timer, gave the committed
constraints' slack at every port (625 in func, 628 in shift) within 0.01 ps.
The LEF check found 256 pins on the north edge, 53 on the south edge and 7
on the east edge on their layers, obstructions on Metal1 to Metal5 and
TopMetal1, nothing on TopMetal2, and antenna figures on all 316 signal pins.

4 Not checked
=============

The kit's extra DRC rules and its density rules were not run. The SRAM
macros are black boxes to DRC and LVS. The power figure is an estimate. The
shift views are not part of the view check.
