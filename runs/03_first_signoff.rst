.. ----------------------------------------------------------------------------
.. 03_first_signoff.rst   First full sign-off run
.. ----------------------------------------------------------------------------

==============================
Run 03: First Full Sign-off
==============================

The routed layout of run 02 was judged by the whole sign-off command
(``signoff run signoff/rdo_core.toml``, both modes, slow, typical and fast
corners) on commit a17ba21, from saved copies of the DEF, GDS and synthesized
netlist. It ended SIGNOFF FAIL with 17 checks passed and 13 failed.

1 Results
=========

The lines below are taken from the sign-off report.

::

   PASS  drc          3 of 3 items passed, 1637 s
   PASS  lvs          11 of 11 items passed, 1783 s
   PASS  routing      6 of 6 items passed, 937 s
   PASS  mutants      2 of 2 items passed, 1778 s
   PASS  coverage     4 of 4 items passed, 150 s
   FAIL  slack        39 of 42 items passed, 380 s
         fail removal/shift/slow_1p08V_125C: -0.064731 ns (at least 0), core_rst_n
         to u_core_reset.stage1[2]$_DFF_PN0_/RESET_B
   FAIL  clocks       20 of 22 items passed, 721 s
         fail slew/func/typ_1p20V_25C: 286.79 ps (at most 150),
         u_hit_stage.sample[97]$_DFFE_PP0P_/CLK; 307 of 9794 pins over
   FAIL  electrical   18 of 19 items passed, 377 s
         fail port_buffers: 181 ports meet logic with no buffer or pad between
   FAIL  parasitics   0 of 3 items passed, 376 s
         fail slow_1p08V_125C: 1 of 63187 loaded nets have no or partial
         parasitics (unrouted or open?): link_clk_lanes
   ERROR structure    0 of 1 items passed, 28 s
         error run: ... Cannot add cell `\link_clk_lanes' because a signal with
         the same name was already created

The figures of the run are listed below.

==================================  =============
Figure                              Value
==================================  =============
setup slack, func, slow             +0.355 ns
hold slack, func, fast              +0.107 ns
hold slack, shift (removal)         -0.069 ns
clock skew (core_clk)               0.695 ns
clock slew, typical                 287 ps
utilization                         57.2%
cell area                           1,119,419 um2
wire length                         5,067,800 um
==================================  =============

2 Diagnosis
===========

Five causes lie behind the thirteen failures.

1. A clock buffer at the east end and the net it drives were both named
   ``link_clk_lanes``. The netlist that the command writes from the DEF then
   cannot be read, and structure, crossings, equivalence, the RTL comparison,
   the final gate simulation, power and IR drop all stop there. The same fault
   had been found and fixed on the core_clk trunk; the fix must cover every
   clock buffer the flow names.
2. No input or output port has a buffer of its own, so 181 ports drive or are
   driven by logic directly.
3. In shift mode the reset synchronizers pass core_rst_n straight through, so
   the pin reaches the reset pins of the synchronizer flops with the 10 ns
   input budget and misses removal by 65 ps.
4. The hit band's 1,600 registers sit in a 100 um band along 4.4 mm and are
   served by few, heavily loaded buffers, so 307 clock pins see up to 287 ps
   of slew at the typical corner, and the hit band's registers arrive last
   (skew 0.695 ns).
5. The goal on ``ir_drop_pct`` had no figure because IR drop did not run, and
   ``runs/signoff.csv`` does not exist yet.

3 Fixes that followed
=====================

Unique names for every buffer and net the flow creates, buffers on every port,
hold repair of the reset pins in shift mode, and a rebuilt hit band tree. The
figures after the fixes are in the next record.
