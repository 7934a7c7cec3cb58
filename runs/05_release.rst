.. ----------------------------------------------------------------------------
.. 05_release.rst   make signoff from a clean checkout
.. ----------------------------------------------------------------------------

=============================================
Run 05: Sign-off from a Clean Checkout
=============================================

``make signoff`` was run in a fresh clone of commit 5088617, with an empty
build folder: synthesis, the whole layout flow to GDS and views, the feed
points of the drop check, the whole sign-off command and the project's
checks. It took 32 minutes of wall time on eight cores and ended with exit
code 0.

1 Result
========

The sign-off command gave SIGNOFF PASS with 30 checks passed, frozen,
rebuilt, levels and faults not being applicable. The record check compared
20 figures with runs/signoff.csv from run 04 and found each within 2%; the
figures below are equal to those of run 04, because the flow repeats exactly
with its thread count pinned.

::

   PASS  slack        42 of 42 items passed, 283 s
   PASS  clocks       22 of 22 items passed, 708 s
   PASS  drc          3 of 3 items passed, 1529 s
   PASS  lvs          11 of 11 items passed, 1478 s
   PASS  mutants      2 of 2 items passed, 1456 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rdo_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks printed the lines below.

::

   TMR-COUNT PASS: 1047 of 1047 triplicated flops kept in build/flow/6_final.v
   RESET-SIM PASS
   SCAN-SIM PASS
   CLOCK-REPORT PASS at slow
   CLOCK-REPORT PASS at fast
   SKEW-TABLE PASS: table in build/checks/skew_table.rst
   UTILIZATION PASS

The clock report at the slow corner is excerpted below (times in ns).

::

   clock      sinks macros insertion  limit     min     max    skew registers  limit
   core_clk    9605     12     1.753    2.7   1.330   1.824   0.494     0.494    0.6
   link_clk     122      0     0.529    3.5   0.524   0.535   0.011     0.011    0.5
   ring_clk      79      0     0.585      -   0.580   0.590   0.010     0.010      -

2 Lane skew table
=================

The table below is the one that ``make skew-table`` wrote in this run, from
the extracted parasitics scaled to the slow and fast corners. Times are the
lane's change against the rising fwd_clk edge at the pins.

======  ===========  =============  ===========  ===========  ======
Corner  Lane         Earliest (ns)  Latest (ns)  Window (ns)  Result
======  ===========  =============  ===========  ===========  ======
slow    lane_out[0]  -0.158         -0.003       +/-0.35      inside
slow    lane_out[1]  -0.158         -0.003       +/-0.35      inside
slow    lane_out[2]  -0.158         -0.003       +/-0.35      inside
slow    lane_out[3]  -0.158         -0.003       +/-0.35      inside
fast    lane_out[0]  -0.072         -0.004       +/-0.35      inside
fast    lane_out[1]  -0.072         -0.004       +/-0.35      inside
fast    lane_out[2]  -0.072         -0.004       +/-0.35      inside
fast    lane_out[3]  -0.072         -0.004       +/-0.35      inside
======  ===========  =============  ===========  ===========  ======

The lane-to-lane skew is 0.156 ns at the slow corner and 0.068 ns at the fast
corner, against 0.5 ns.

3 Not checked
=============

The kit's extra DRC rules and its density rules were not run, because the
sign-off command leaves them out above 10,000 cells. The insides of the SRAM
macros are black boxes to DRC and LVS. The power figure (92.9 mW) rests on
activity without cell delays and on the kit's SRAM views, and is an
estimate. The skew table and clock report scale one nominal extraction by
1.11 and 0.89 for the two corners.
