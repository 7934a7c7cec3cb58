.. ----------------------------------------------------------------------------
.. 08_release.rst   Release 1.0 from a clean checkout
.. ----------------------------------------------------------------------------

==============================================
Run 08: Release 1.0 from a Clean Checkout
==============================================

Release 1.0 is commit 4435d5c. In a fresh clone of it, next to the project's
locked limits and with an empty build folder, ``make signoff`` was run, then
``make handoff`` and ``signoff run signoff/rdo_core.toml --release`` side by
side on the layout that it built. The wall times on the machine's 15 cores
are listed below.

==============================================================  ==========
Step                                                            Wall time
==============================================================  ==========
``make signoff`` (synthesis, flow, sign-off, project checks)    30.6 min
``make handoff`` (four jobs)                                    6.3 min
``signoff run --release`` (eight jobs)                          24.6 min
==============================================================  ==========

1 Sign-off
==========

The sign-off command gave SIGNOFF PASS with 30 checks passed, the lock check
and the record check included. Every figure equals run 07's, because the
flow repeats exactly with its thread count pinned.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 98 s
   PASS  slack        42 of 42 items passed, 271 s
   PASS  clocks       22 of 22 items passed, 614 s
   PASS  lvs          11 of 11 items passed, 1183 s
   PASS  drc          3 of 3 items passed, 1314 s
   PASS  mutants      2 of 2 items passed, 1348 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rdo_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

   figures: setup_slack_ns=0.26544 hold_slack_ns=0.14139 synth_cells=43202
   cell_area_um2=1.0643e+06 die_area_um2=3.7917e+06 power_mw=92.786
   bench_regional_latency_ns=319.6 bench_regional_loaded_latency_ns=4169.4

The project's checks printed the lines below.

::

   TMR-COUNT PASS: 1047 of 1047 triplicated flops kept in build/flow/6_final.v
   RESET-SIM PASS
   SCAN-SIM PASS
   CLOCK-REPORT PASS at slow
   CLOCK-REPORT PASS at fast
   SKEW-TABLE PASS: table in build/checks/skew_table.rst
   UTILIZATION PASS: 54.35% of the core in 3_place.def, standard cells 27.55%
   UTILIZATION PASS: 55.75% of the core in 6_final.def, standard cells 28.95%

2 Hand-off
==========

``make handoff`` assembled 21 files in build/handoff, each marked with commit
4435d5c in the manifest, and ended with HANDOFF PASS.

::

   LEF-ANTENNA PASS: build/handoff.new/rdo_core.lef
   LEF-CHECK PASS
   func_slow (flat at slow): 1247 figures of 316 ports, worst +9.0 ps at hit_in[205] hold fall / core_clk, 0 faults
   func_fast (flat at fast): 1247 figures of 316 ports, worst +3.0 ps at chip_id[2] setup rise / ring_clk, 0 faults
   VIEW-CHECK PASS: every figure within 30 ps
   HANDOFF-SDC PASS: 625 port slacks of rdo_core_func_slow.sdc compared, worst difference 0.01 ps (ring_in setup)
   HANDOFF-SDC PASS: 628 port slacks of rdo_core_shift_slow.sdc compared, worst difference 0.01 ps (hit_in[54] setup)
   SKEW-TABLE PASS: table in build/checks/skew_table.rst
   HANDOFF PASS: build/handoff

The four other hand-off constraint files (func and shift at typical and
fast) passed with the same worst difference of 0.01 ps. The LEF check found
256 pins north and 53 south on Metal4 and 7 east on Metal3, obstructions on
Metal1 to Metal5 and TopMetal1, nothing on TopMetal2, a gate area of 0.109
to 1.451 um2 on 299 inputs and a diffusion area of 0.677 to 1.414 um2 on 17
outputs.

3 Release bars
==============

``signoff run signoff/rdo_core.toml --release`` ran every check again on the
same layout and gave SIGNOFF PASS with 30 checks passed and nothing open.
Its notes on the DRC check repeat what stays unchecked in a release of this
size.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 267 s
   PASS  lvs          11 of 11 items passed, 1182 s
   PASS  drc          3 of 3 items passed, 1464 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rdo_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

The whole release took 55 minutes of wall time.

4 Not checked
=============

The kit's extra DRC rules and its density rules were not run, because the
sign-off command leaves them out above 10,000 cells. The SRAM macros are
black boxes to DRC and LVS. The power figure rests on activity without cell
delays and on the kit's SRAM views, and is an estimate. The shift views are
not part of the view check.
