.. ----------------------------------------------------------------------------
.. 13_release.rst   Release 1.4, crosstalk estimate and repair
.. ----------------------------------------------------------------------------

===============================================
Run 13: Release 1.4, Crosstalk Estimate and ECO
===============================================

Release 1.4 keeps the function, the outline and the pins of release 1.3 and
adds a crosstalk estimate, a spacing rule on the upper clock nets, planned
crossings of the latency pipeline row, a shielded fwd_clk and a crosstalk
repair in the flow's ECO stage, on a new layout. The sign-off still times the
extracted wires by the Liberty tables alone, and every stage of the flow
keeps that plain reading. The estimate is the project's own check on top of
it and is named an estimate wherever it is quoted.

The figures below come from the working tree at commit 558c07f, with the
layout built by ``make flow`` and signed off by ``signoff run
signoff/rdo_core.toml --record`` (SIGNOFF PASS, 29 passed, record not
applicable when recording), ``make
project-checks``, ``make breakdown`` and ``make handoff``. Section 9 gives
the release run from a clean clone.

==================================================================  ==========
Step                                                                Wall time
==================================================================  ==========
``make flow``, eight threads                                        5.4 min
``make crosstalk``, twelve sessions, four jobs of three threads     0.7 min
``signoff run --record``, eight jobs                                27.0 min
``make project-checks``                                             1.8 min
``make breakdown``                                                  1.2 min
``make -j 2 handoff``                                                13.6 min
``make signoff``, clone of 2f55f7b                                  32.6 min
``make -j 2 handoff``, clone of 2f55f7b                             12.7 min
``signoff run --release``, clone of 2f55f7b, eight jobs             26.2 min
DRC with the extra rules, layout of 558c07f (four jobs)             130.4 min
==================================================================  ==========

1 Crosstalk Estimate
====================

``make crosstalk`` opens the routed database in one session for each mode,
corner and reading, reads the flow's SPEF of the corner with its coupling
capacitances and times it three times: plain (the flow's aim), with the
layout tool's coupling model named at a factor of 1, and with the model at
a factor of 2, late and early shares 1 (the estimate). On the layout of
release 1.3 and on that of 1.4, the second reading equals the plain one to
the picosecond in all 120 compared figures. The estimate fails on any
negative slack and on a lane outside its window, and ``make crosstalk-case``
shows it failing on a damaged slack and on a coupling-off arrival 2 ps off.

The worst slack of all end points in ns, plain and with crosstalk, is given
below for release 1.3, for the layout of 1.4 before its ECO stage and for
release 1.4, with the number of end points below zero.

=====  ======  =====  ==========================  ===========================  ==========================
Mode   Corner  Check  Release 1.3                 1.4 before the ECO           Release 1.4
=====  ======  =====  ==========================  ===========================  ==========================
func   slow    setup  +0.265 / -1.798 (403)       -2.064 (590)                 +0.271 / +0.029 (0)
func   slow    hold   +0.232 / -0.253 (91)        -0.294 (61)                  +0.234 / +0.010 (0)
func   fast    setup  +0.311 / +0.308 (0)         +0.308 (0)                   +0.312 / +0.308 (0)
func   fast    hold   +0.061 / -0.130 (134)       -0.179 (95)                  +0.086 / +0.001 (0)
shift  slow    setup  +5.907 / +5.422 (0)         +5.371 (0)                   +5.955 / +5.367 (0)
shift  slow    hold   +0.232 / +0.183 (0)         +0.243 (0)                   +0.319 / +0.243 (0)
shift  fast    setup  +7.220 / +6.989 (0)         +6.879 (0)                   +7.231 / +6.874 (0)
shift  fast    hold   +0.061 / -0.081 (44)        -0.059 (29)                  +0.086 / +0.003 (0)
=====  ======  =====  ==========================  ===========================  ==========================

Each figure is plain / with crosstalk; the middle column gives the estimate
alone. All three layouts were timed with the cell views that the flow and the
sign-off read. A first run of the estimate on release 1.3 read the kit's own
cell views, a later revision than the sign-off's, and found 459 and 194 end
points below zero; the project's timing checks now read the sign-off's.

The worst slack of each class over both modes and corners is given below,
plain and with crosstalk, for release 1.3 and release 1.4, with the misses
summed over the four sessions. Plain is the layout tool's plain reading.

=================  =====  ===========================  ===========================
Class              Check  Release 1.3                  Release 1.4
=================  =====  ===========================  ===========================
lanes and fwd_clk  setup  +0.265 / +0.247, 0           +0.271 / +0.250, 0
lanes and fwd_clk  hold   +0.126 / +0.115, 0           +0.134 / +0.124, 0
SRAM inputs        setup  +2.579 / +0.063, 0           +2.328 / +0.957, 0
SRAM inputs        hold   +0.495 / -0.253, 179         +0.175 / +0.001, 0
ports              setup  +2.476 / +1.920, 0           +2.388 / +2.135, 0
ports              hold   +0.061 / +0.022, 0           +0.086 / +0.040, 0
clock gates        setup  +1.917 / -0.694, 16          +2.171 / +0.203, 0
clock gates        hold   +0.096 / +0.074, 0           +0.123 / +0.079, 0
core logic         setup  +0.589 / -1.798, 387         +1.044 / +0.029, 0
core logic         hold   +0.085 / -0.093, 90          +0.109 / +0.003, 0
=================  =====  ===========================  ===========================

Clock nets form no row: the coupling model moves no clock edge (section 3).
On release 1.3 the worst paths ran through long nets driven by cells of
drive strength 1. Some of them are listed below from the report at the slow
corner in functional mode, with the change of arrival across their stage.

===========  ===========================  ======  =====  =======  ==========================================
Class        Net, driver                  Change  Total  Coupled  Largest aggressors (fF)
===========  ===========================  ======  =====  =======  ==========================================
core logic   _17317_, a22oi_1             +1.755  122.0  60.6     net22642 13.1, net4665 9.3, net22641 9.0
core logic   net10897, buf_1              +0.886  163.4  95.2     net12316 21.5, net20943 21.1, net2829 10.0
SRAM inputs  net991, buf_1                +1.190  159.9  104.4    pin[48] of lane 2 16.2, net1147 15.8
SRAM inputs  _01148_, a22oi_1 (hold)      -0.764  86.9   49.9     net6845 14.9, net12229 7.0
clock gates  _03213_, nor3_1              +0.628  34.8   17.5     skip_mark of tag table entries 73, 97
===========  ===========================  ======  =====  =======  ==========================================

Times are in ns and capacitances in fF. ``build/checks/crosstalk/report.rst``
lists every class of every mode and corner with its worst nets.

The lanes and fwd_clk moved little. The lane windows with crosstalk are given
below in ns, plain beside the estimate (lane skew table, release 1.4). On
release 1.3 the estimate read -0.074 to +0.082 ns and 0.104 ns at slow.

======  ===================  ==================  ==================
Corner  Figure               Plain               Crosstalk
======  ===================  ==================  ==================
slow    lane window          -0.065 to +0.065    -0.084 to +0.075
slow    lane-to-lane skew    0.077               0.106
fast    lane window          -0.031 to +0.025    -0.042 to +0.028
fast    lane-to-lane skew    0.033               0.047
======  ===================  ==================  ==================

2 Extraction by Net Class
=========================

``make spef-classes`` compares the flow's extraction with the sign-off's on
the same layout. The totals agree within 7% in every class but the ten
lane nets (10%). The
coupled capacitance does not compare, because the sign-off's extraction
grounds every coupling under 0.1 fF, which on release 1.3's layout left 9% of
the flow's coupled capacitance on clock nets and 57% on core logic. The
figures of release 1.4 are given below in fF.

=================  ======  ==========  ============  ==========  ============  =====
Class              Nets    Flow total  Flow coupled  Sign-off    Sign-off      Ratio
                                                     total       coupled       total
=================  ======  ==========  ============  ==========  ============  =====
clock               3,127      24,910         7,402      23,175           531  0.930
lanes and fwd_clk      10          12           0.1          11             0  0.900
SRAM inputs           979       5,350         2,090       5,324           881  0.995
ports                 309       2,940         1,007       2,878           432  0.979
core logic         36,972     522,801       281,832     513,689       161,977  0.983
=================  ======  ==========  ============  ==========  ============  =====

3 Clock Nets
============

Every core_clk and link_clk net above the leaf level carries the rule
clock_double_spacing, twice the spacing of each layer at the default width,
given right after the trees are built and before the tap, gate and SRAM
balance (``make clock-rules``). The nets by part of the tree are listed
below.

=================  =====  =============
Nets               Count  With the rule
=================  =====  =============
trunk and spine    8      8
channel crossings  8      8
taps               32     32
tap and gate pads  849    849
SRAM clock delay   97     97
tree levels        405    405
other upper nets   342    342
leaf               1631   0
=================  =====  =============

The balance read the spaced wires. On the first layout with the rule the
taps then arrived about 40 ps sooner, and the latest gate tap, behind the
longest crossing, set the target. Crossings by spine net, with one buffer
for two slices in the channel nearest the spine buffer, left the farthest
hit band tap 740 um from its crossing and raised the target from 2.04 to
2.17 ns. With one crossing for each slice, through the channel nearest that
slice's hit band taps, the longest run from a crossing buffer to its taps is
about 360 um.

=====  ==============================  ======================================
Slice  Spine net                       Channel between (um)
=====  ==============================  ======================================
0      core_clk_spine1_10_net          10.1 and 138.2 (west of macro 0)
1      core_clk_spine1_10_net          922.7 and 1,179.8
2      core_clk_spine1_1081_net        922.7 and 1,179.8
3      core_clk_spine1_1081_net        1,964.3 and 2,221.0
4      core_clk_spine1_2152_net        1,964.3 and 2,221.0
5      core_clk_spine1_2152_net        3,005.4 and 3,262.1
6      core_clk_spine1_3223_net        3,005.4 and 3,262.1
7      core_clk_spine1_3223_net        4,046.6 and 4,295.0 (east of macro 3)
=====  ==============================  ======================================

The clock figures before and after are given below (clock report and
parasitics by class, slow corner unless named).

==========================================  ==============  ==============
Figure                                      Release 1.3     Release 1.4
==========================================  ==============  ==============
coupled capacitance of clock nets (flow)    8,052 fF        7,402 fF
total capacitance of clock nets (flow)      25,581 fF       24,910 fF
coupled share of clock nets                 31.5 %          29.7 %
crosstalk delta on clock arrival            0               0
core_clk insertion, slow / fast             2.283 / 1.007   2.105 / 0.942
core_clk skew, slow / fast                  0.485 / 0.238   0.432 / 0.208
SRAM clocks, slow                           1.895           1.786
gated registers, central, slow              2.283           2.107
ungated registers, hit band, slow           2.299           2.125
SRAM lead on the latest register, slow      0.467 to 0.485  0.397 to 0.431
SRAM lead on the latest register, fast      0.226 to 0.238  0.182 to 0.207
sign-off hold, SRAM data inputs, fast       met             +0.188 ns
hold cells on the SRAM data inputs          515             591
clock network power                         19.45 mW        17.81 mW
==========================================  ==============  ==============

The insertion delay and spread of each branch of core_clk are given below in
ns, mean and spread, from the clock report on the flow's parasitics.

============================  ============  ============  ============  ============
Branch                        Slow, 1.3     Slow, 1.4     Fast, 1.3     Fast, 1.4
============================  ============  ============  ============  ============
SRAM clocks                   1.895, 0.018  1.786, 0.034  0.848, 0.013  0.807, 0.026
gated registers, central      2.283, 0.149  2.107, 0.157  1.007, 0.055  0.936, 0.080
gated registers, hit band     2.276, 0.138  2.119, 0.126  1.034, 0.081  0.965, 0.076
ungated registers, central    2.305, 0.117  2.111, 0.108  1.034, 0.047  0.953, 0.057
ungated registers, hit band   2.299, 0.059  2.125, 0.063  1.055, 0.053  0.978, 0.027
============================  ============  ============  ============  ============

The branch figures are the clock report's, from the flow's parasitics, with
the cell views of the sign-off, so release 1.3 reads a few picoseconds off
its run record. The SRAM clocks now lead the latest register by 0.40 to
0.43 ns at slow, against 0.47 to 0.49 ns in release 1.3: the balance read
the spaced wires, but the lead after routing ended about 70 ps shorter than
its target of 0.45 ns at placement. Hold at the SRAM inputs still passes in
the sign-off at every corner, with 76 more hold cells there.

The layout tool's coupling model moves no clock edge. Every branch arrives
at the same time with the coupling factor at 2 as at 1, on both layouts, so
the estimate cannot show what the rule gains on arrival. The gain shows in
the coupled capacitance of the clock nets above.

fwd_clk runs on Metal3 between two VSS wires on the tracks 0.42 um either
side, from 0.5 um past its output buffer's pin to the die edge (11.4 um),
joined to the VSS rail of its row by a Metal2 strap just outside the core.
In the extraction its net has 3.1 fF in all and no coupling to any signal net. The lanes leave their output
buffers in line with their pins, 7.56 um apart, with fwd_clk in the middle.

4 Crosstalk Repair
==================

``repair_timing -setup`` under the coupling model made no headway on these
misses: on release 1.3's layout it resized 5 cells for 571 failing end
points and stopped, since misses of over a tenth of the period get little
effort. The ECO stage therefore strengthens the drivers itself. A driver
whose edge at the slow corner is slower than 0.4 ns on a path that misses
under the estimate is sized up fourfold where it is a buffer or inverter, and
otherwise gets a sg13g2_buf_4 behind it that drives its net, in rounds until
no such driver is left. Hold is then mended under the estimate with no
margin over zero, padding only the ends that miss, and the plain
reading keeps the flow's margins. A first stage with both corners in one
session read the fast corner 40 to 100 ps kinder than a session of its own,
and left 95 end points failing hold in the estimate. The stage now runs five
passes of one mode and one corner each, with the sign-off's constraints.

No violation was left for spacing, a shield, a layer or a shorter parallel
run in the ECO stage. The cells that each kind of fix added or changed are
listed below.

=====================================  ======  =======================================
Fix, pass                              Cells   Change
=====================================  ======  =======================================
driver buffer, func slow (pass 1)         400  sg13g2_buf_4 behind the driver, in
                                               three rounds (324, 63, 13); 32 of them
                                               resized later by the hold repair
driver sized up, func slow (pass 1)       189  buffers and inverters fourfold, in
                                               three rounds (166, 20, 3)
hold, func slow (pass 1)                   10  sg13g2_buf_1, and 85 cells resized
hold, func fast (pass 2)                   29  buffers and delay cells, 9 resized
hold, shift fast (pass 3)                   1  sg13g2_buf_1
driver buffer and size, func slow          22  14 buffers, 8 cells sized up
(pass 4)
func fast (pass 5)                          0  nothing left
=====================================  ======  =======================================

5 Repair Cells and Area
=======================

The repair cells of the utilization script are given below by cause, before
and after. The driver buffers of the ECO stage form a class of their own;
the drivers that it sized up stay in the class of the cell that they were.

=======================================  ===============  ===============
Cause                                    Release 1.3      Release 1.4
=======================================  ===============  ===============
fanout, timing-driven placement          4,336   30,965   4,563   33,401
slew and load, timing-driven placement     681    5,178     697    5,407
slew on long wires                         465    3,767     381    3,148
capacitance on long wires                   54      434      61      492
setup                                    1,420    9,767   1,403    9,429
hold                                       626    7,615     887   10,505
fanout                                   1,210    9,431   1,244    9,732
drivers exposed to crosstalk                 0        0     414    5,910
total, cells and um2                     8,792   67,156   9,650   78,025
=======================================  ===============  ===============

The placement of release 1.4 is that of 1.3 byte for byte up to the shared
tie cells, so the classes of the placement differ only by the cells that
the ECO stage sized up (a buf_1 of 5.4 um2 becomes a buf_4 of 14.5 um2).
The tie cells fell from 1,852 (13,441 um2) to 476 (3,455 um2), and the clock
tree cells from 3,125 to 2,790, which together pay for the repair. The
standard-cell area is 927,329 um2 against 930,862 um2.

6 Power
=======

Power on the sustained workload is that of the sign-off power check, grouped
by ``make breakdown``, in mW.

======================  ==============  ==============
Group                   Release 1.3     Release 1.4
======================  ==============  ==============
clock network                   19.447          17.814
registers                       18.874          18.846
combinational logic              0.566           0.539
macros (SRAM)                   20.422          20.421
repair cells                     0.852           0.978
total                           60.160          58.597
======================  ==============  ==============

The clock network lost 1.6 mW with 335 fewer clock tree cells and 2.6% less
clock wire capacitance. The repair cells gained 0.13 mW with the driver
buffers.

7 Targets
=========

The targets of release 1.4 and the limits held from release 1.3 are given
below against run 12. The crosstalk rows are the project's estimate.

======================================  ==============  ==============  ==============
Figure                                  Target          Run 12 (1.3)    Release 1.4
======================================  ==============  ==============  ==============
crosstalk setup, every mode, corner     >= 0            -1.798 ns       +0.029 ns
crosstalk hold, every mode, corner      >= 0            -0.253 ns       +0.001 ns
crosstalk lanes, slow / fast            +/-0.35 ns      -0.074..+0.082  -0.084..+0.075
                                                        -0.038..+0.031  -0.042..+0.028
crosstalk lane skew, slow / fast        <= 0.5 ns       0.104 / 0.047   0.106 / 0.047
power, sustained workload               <= 61.5 mW      60.2 mW         58.6 mW
standard-cell area                      <= 940,000 um2  930,862 um2     927,329 um2
repair cells                            <= 10,000       8,792           9,650
LEF pins and size                       equal to 1.2    equal           equal
worst setup, every mode and corner      >= 0            +0.266 ns       +0.273 ns
worst hold, every mode and corner       >= 0            +0.061 ns       +0.087 ns
core_clk insertion, slow / fast         <= 2.7 ns       2.307 / 1.029   2.105 / 0.942
core_clk skew, slow / fast              <= 0.6 ns       0.492 / 0.243   0.432 / 0.208
link_clk insertion / skew, slow         3.5 / 0.5 ns    0.495 / 0.034   0.437 / 0.019
lanes against fwd_clk, slow             +/-0.35 ns      -0.064..+0.081  -0.065..+0.065
lane-to-lane skew, slow / fast          <= 0.5 ns       0.080 / 0.034   0.077 / 0.033
port registers from their mean          <= 500 ps       88 ps           88 ps
clock pin slew, typical                 <= 150 ps       81 ps           81 ps
static IR drop                          <= 1.5 %        0.079 %         0.060 %
link use                                >= 95 %         100 %           100 %
regional latency                        <= 425 ns       319.6 ns        319.6 ns
synthesized cells                       <= 62,000       29,263          29,263
placed cells                                            42,127          41,268
utilization after routing                               52.1 %          52.0 %
spare cells                             about 1 %       0.97 %          0.97 %
global routing before detailed routing  no overflow     none            none
======================================  ==============  ==============  ==============

The run 12 crosstalk figures are those of the estimate on release 1.3's
layout, with the cell views of the sign-off.

8 Worst Paths and Layout
========================

The worst path of each mode and corner in the sign-off timing is listed
below. Setup in func is the lane window everywhere, and the worst hold is the
scan input of the link domain's ready flag.

=====  ======  =============  ======================================================
Mode   Corner  Setup, hold    Paths
=====  ======  =============  ======================================================
func   slow    +0.273 +0.237  lane_shift[30] to lane_out[3]; lane_shift[10] to
                              lane_out[1]
func   typ     +0.303 +0.172  lane_shift[30] to lane_out[3]; scan_in[6] to
                              u_link_ready.ready_reg
func   fast    +0.315 +0.087  the same
shift  slow    +5.948 +0.317  chip_id[2] to u_config_ring.match; scan_in[6] to
                              u_link_ready.ready_reg
shift  typ     +6.756 +0.172  the same
shift  fast    +7.229 +0.087  the same
=====  ======  =============  ======================================================

Among the registers, the worst setup at slow is +1.125 ns (the latency
pipeline's read data into its pin registers), against +0.740 ns in release
1.3, because the driver fixes of the ECO stage also speed the plain reading.
The worst register hold at fast is +0.108 ns, on a scan input.

The picture (doc/layout.png, from flow/picture.tcl) shows the routed block.
The lines of the sign-off of this run (``--record``) are given below::

   PASS  bench        17 of 17 items passed, 123 s
   PASS  crossings    13 of 13 items passed, 256 s
   PASS  electrical   19 of 19 items passed, 280 s
   PASS  slack        42 of 42 items passed, 298 s
   PASS  clocks       22 of 22 items passed, 785 s
   PASS  power        5 of 5 items passed, 995 s
   PASS  routing      6 of 6 items passed, 1167 s
   PASS  lvs          11 of 11 items passed, 1298 s
   PASS  gatesim      24 of 24 items passed, 1409 s
   PASS  drc          3 of 3 items passed, 1470 s
   PASS  mutants      2 of 2 items passed, 1567 s
   PASS  ir           2 of 2 items passed, 1617 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS rdo_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

9 Release Run
=============

Release 1.4 is commit 2f55f7b, which adds this record. In a clean clone of
it next to the locked limits, with an empty build folder, ``make signoff``
synthesized the RTL and built the layout, whose DEF equals that of the
working tree byte for byte, and gave SIGNOFF PASS with 30 checks passed, the
goals (6 of 6) and the record check against runs/signoff.csv (21 of 21)
included. The project's checks passed, the crosstalk estimate and the clock
rule check among them. ``make -j 2 handoff`` and ``signoff run
signoff/rdo_core.toml --release`` then ran side by side. The hand-off found
the LEF's pins and size equal to those of release 1.2 and passed with 20
views stamped 2f55f7b, the view check within 5.6 ps of flat timing. The
release bars passed with nothing open, with the notes that the kit's extra
rules and the density rules are not run above 10,000 cells. The lines of the
release check::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   SIGNOFF PASS rdo_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

And of the project's checks in the clone::

   CLOCK-RULES PASS: table in build/checks/clock_rules.rst
   CROSSTALK-ESTIMATE PASS: report in build/checks/crosstalk/report.rst
   Project checks passed

The sign-off's DRC check ran once with the kit's extra rules, with ``[decks]
extra_rules = true`` in a copy of the configuration and an output folder of
its own, on a copy of the layout of commit 558c07f. Its DEF equals the one
that the release clone built byte for byte, and its GDS differs from the
clone's only in the date fields of its library and structure headers (1 and
353 records). It ran 862 rules in 130 minutes on four jobs and found
nothing::

   PASS  drc          3 of 3 items passed, 7820 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

CI (``bash .ci/run`` with an empty HOME, in a fresh clone of 2f55f7b)
printed "ci: 6 passed, 0 failed" in 688 s.

10 Not Checked and Open
=======================

The crosstalk figures are an estimate of the layout tool's coupling model.
The model moves no clock edge, so the estimate shows nothing of what the
clock rule gains on arrival, and it counts no coupling to the chip's wires
over or beside the block. The ECO stage mends hold under the estimate with no
margin, so its hold figures end at +0.001 ns (func fast) and +0.003 ns
(shift fast). Glitch noise is not checked: no installed tool reports it on
the routed block, and the kit's Liberty has no noise data. The layout tool's
repairs found 465 nets into set and reset pins or into the SRAMs that
neighbours could flip on placed wires, and 35 on global routes, and cured
them there. A trial repair on the routed database with its extraction
reported none, and gives no glitch height against a limit.

The power figure rests on activity without cell delays and on the kit's SRAM
views, and is an estimate. The density rules were not run. The SRAMs are
black boxes to DRC and LVS. The SRAM clocks lead the latest register by
0.40 to 0.43 ns, 70 ps less than in release 1.3, and the hold cells on the
SRAM data inputs rose from 515 to 591. The scan_en and reset trees (1,237
and 797 buffers) stay at the size that the fanout limit sets.
