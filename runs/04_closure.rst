.. ----------------------------------------------------------------------------
.. 04_closure.rst   Clock tree, port buffers and shift timing closed
.. ----------------------------------------------------------------------------

========================================
Run 04: Clock Tree and Shift Mode Closed
========================================

The misses of run 03 were fixed in the flow (commits 51f1927 and 138eeb7)
and the block was laid out again by ``make flow`` from the same synthesized
netlist, then judged by the whole sign-off command with ``--record`` on
commit 138eeb7. The run ended SIGNOFF PASS, with 29 checks passed and frozen,
rebuilt, levels and faults not applicable.

1 Causes and fixes
==================

The clock tree of the hit band was the main cause. The legalizer kept every
cell outside a band's region out of the band, the clock buffers included, so
the leaves of the hit band's trees sat 200 to 300 um from their registers.
The regions are now removed before the tree is built, the taps are evened
out with buffers, and the placement estimates follow the kit's extraction
rules, which had put the spine wires to the hit band up to 0.3 ns slower than
extraction. The SRAM clock pins are held early on purpose, for the SRAM read
paths and the hold at the macro inputs, but only while their read paths keep
0.1 ns of slack; the read registers now sit at the macro pins. Every port got
a buffer, every net the flow creates got a name of its own, scan_en is left
free in the flow so that the shift paths get hold repair, and the reset
release is timed where the reset pins reach their synchronizers. The flow's
runs on the way are summarized below (core_clk skew at the slow corner from
the project's clock report).

=====  ==============  =====================================================
Step   core_clk skew   Finding
=====  ==============  =====================================================
1      1.138 ns        hit band tree leaves held outside the band
2      0.703 ns        regions removed before the tree; taps unbalanced
3      0.589 ns        estimates on the extraction rules
4      0.716 ns        SRAM step after setup repair gave nothing
5      0.583 ns        read registers at the macro pins
6      0.511 ns        read slack floor 0.10 ns; removal miss and name clash
7      0.494 ns        reset release timed, port buffers, unique net names
=====  ==============  =====================================================

2 Before and after
==================

The table below compares the first full sign-off with this one.

==========================================  ==============  ==============
Figure                                      Run 03          Run 04
==========================================  ==============  ==============
verdict                                     FAIL (13)       PASS
setup slack, worst mode and corner          +0.355 ns       +0.349 ns
hold slack, worst (shift, fast)             -0.069 ns       +0.112 ns
clock slew at the typical corner            287 ps          64 ps
clock skew (sign-off figure)                0.695 ns        0.143 ns
core_clk skew, all sinks, slow (own check)  0.753 ns        0.494 ns
port register offset from the mean          0.398 ns        0.075 ns
ports without a buffer                      181             0
utilization                                 57.2%           56.0%
power on the sustained workload             not run         92.9 mW
==========================================  ==============  ==============

The project's checks passed on the same layout: triplicated registers (1,047
of 1,047 kept), the four-state reset simulation, the scan shift through all
eight chains, the clock report at both corners, the lane skew table and
utilization. The upset test and both Murphi models passed on the same commit.

3 What is still weak
====================

IR drop in this run was fed over all 85 TopMetal1 pin shapes of each net,
which reads 0.05% and shows little. The feed points at the assumed TopMetal2
crossings were added afterwards; their result is in the table of runs. The
kit's extra DRC rules and the density rules were not run (the command leaves
them out above 10,000 cells). The flow's own setup figures are pessimistic,
because the router's sign-off prediction slows late paths by 15% for the
clock gate, so the SRAM clock pins are held earlier than sign-off needs.
