.. ----------------------------------------------------------------------------
.. 02_first_layout.rst   First layout to GDS
.. ----------------------------------------------------------------------------

=============================
Run 02: First Layout to GDS
=============================

The synthesized netlist at QUEUE_DEPTH 34 (43,843 cells) was taken through the
whole flow by ``make flow`` on commit 83f13e3,
eight threads, in about six minutes: floorplan, grid, scan flop replacement,
placement, chain stitching, clock tree, routing, fill and GDS.

1 Floorplan
===========

The floorplan script sized the core from the synthesized cell area counted at
scan flop size (1,014,222 um2) and the macros (985,476 um2) at 52%. The core
is 4,384.8 by 877.0 um, larger than the plan's 3,960 by 790 um because the
netlist is larger than the plan's estimate. The hit band is 100 um high, the
central band 388 um and the south band 60 um. The eight chains hold 1,757 or
1,758 flops each on core_clk, 122 on link_clk and 79 on ring_clk.

2 Timing by stage
=================

The table below gives the worst slack in ns at each stage, at the slow corner
with 5% derates and the constraints' uncertainty, as the flow printed it.

======================  ==========  =========  =========  ==========
Stage                   core_clk    link_clk   ring_clk   fwd_clk
                        setup       setup      setup      lane window
======================  ==========  =========  =========  ==========
placement               -0.190      1.980      47.69      -0.324
after the tree          -0.449      1.815      47.28      -0.096
after repair            0.099       2.727      47.25      0.187
global route            0.315       3.184      47.80      0.213
extracted, final        0.308       3.062      47.94      0.209
======================  ==========  =========  =========  ==========

Hold was met at the end at slow and fast (core_clk +0.121 and +0.101 ns).
Global routing had no overflow, the router left no DRC marker and no antenna
violation was found. Utilization was 55% after placement and 57% at the end.

3 What this run decided
=======================

The placed core_clk slack of -0.19 ns lies within the 5% of the period
(-0.42 ns) that placement was to reach, so the RTL was kept as it was. The
find-first loop of the cluster slices, the deepest logic, closed after repair.
The clock tree still missed two targets, which run 03 measured: the core_clk
skew and the clock pin slew in the hit band.
