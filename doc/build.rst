.. ----------------------------------------------------------------------------
.. build.rst   Make targets and rebuilds of rdo_core releases
.. ----------------------------------------------------------------------------

====================
rdo_core Build Notes
====================

1 Build
=======

rdo_core is built by make from committed files alone. ``build/`` should be a
link to a folder outside the checkout, and a stage runs again only when the
content of its inputs changes. The sign-off is the machine's ``signoff``
command, and only SIGNOFF PASS signs the block off.

The test command of CI is ``make ci``. It runs the function checks of the
sign-off command with coverage and mutants, the link reset bench, the
testbench at QUEUE_DEPTH 48, the flow through global placement, the equivalence of the placed netlist with the RTL,
the early sign-off check on the placed DEF and the floorplan check, each in
turn, and prints how many passed and failed.

2 Make Targets
==============

The other targets are listed below.

=========================================================  ========================================================
Target                                                     What it does
=========================================================  ========================================================
``make synth``                                             synthesis at the slow corner, ``build/synth/rdo_core.v``
``make flow``                                              the layout flow to GDS, views and picture in
                                                           ``build/flow/``
``make signoff``                                           the flow, the whole sign-off command and the project's
                                                           checks
``make handoff``                                           the views of the layout in ``build/flow/``, after
                                                           ``make lef-pins-check``: GDS, checked LEF, Liberty of
                                                           both modes, netlist, SPEF and stand-alone constraints
                                                           for each corner, skew table and pin table in
                                                           ``build/handoff/``, with a manifest
``make lef-pins-check``                                    the size and pin shapes of ``build/flow/6_final.lef``
                                                           against those of release 1.2
                                                           (`doc/rdo_core_pins_1.2.txt <rdo_core_pins_1.2.txt>`__),
                                                           which chip integration requires
``make views``, ``make view-check``, ``make handoff-sdc``  the timing views, their check against flat timing, and
                                                           the hand-off constraints
``make pin-table``                                         the pin table of the integration notes, from the LEF
``make bench``, ``make bench-sim``, ``make bench-upset``   the testbench in Verilator and in the simulator, and the
                                                           upset test
``make project-checks``                                    triplicated register count, reset and scan shift
                                                           simulations, clock report, clock routing rule,
                                                           crosstalk estimate, lane skew table, utilization
``make breakdown``                                         power by group and unit from the sign-off power check,
                                                           repair cells by cause, fanout trees and hold cells of
                                                           the layout in ``build/flow/``, in
                                                           ``build/checks/breakdown/``
``make crosstalk``                                         the crosstalk estimate on the routed database, a session
                                                           per mode, corner and reading, with its report in
                                                           ``build/checks/crosstalk/report.rst``; an estimate, not
                                                           part of the sign-off
``make crosstalk-case``                                    the estimate's report on two damaged readings, which
                                                           must fail
``make clock-rules``                                       the routing rule of every core_clk and link_clk net,
                                                           in ``build/checks/clock_rules.rst``
``make clock-rules-case``                                  a routed DEF with one spine net off its rule, which
                                                           must fail
``make spef-classes``                                      the flow's extraction against the sign-off's by net
                                                           class, in ``build/checks/parasitics.rst``
``make spef-classes-case``                                 a SPEF with a damaged coupling line, which must stop the
                                                           comparison
``make link-reset``, ``make link-reset-case``              the bench that checks every packet lost in a link reset
                                                           against Interface, section 9, and its bad-input case
``make bench-queue-depth``                                 the testbench built at QUEUE_DEPTH 48, the largest depth
                                                           allowed, with the runs queue_room and priority
``make model``                                             the Murphi models of the slot protocol (needs the Debian
                                                           package rumur)
``make eco``                                               the scripted timing-repair ECO stage on the routed
                                                           database
``make eco-layout ECO=NAME``                               the metal-only ECO ``eco/NAME/metal_eco.tcl`` on the
                                                           spare cells of the layout in ``build/flow/``, with its
                                                           GDS and picture, in ``build/eco/NAME/flow/``
                                                           (`eco/README.rst <../eco/README.rst>`__)
``make eco-spares``                                        the free spare cells of the layout in ``build/flow/`` by
                                                           cluster and kind, and the nets of STATUS bit 9 found by
                                                           truth table with the nearest free spares
``make handoff-folder``                                    the hand-off of the layout that FLOW_RESULTS names
                                                           (``build/flow/`` by default), without the LEF pin check
=========================================================  ========================================================

3 Rebuilding Earlier Releases
=============================

Each release is rebuilt from its own commit, in a clean clone next to the
locked limits and with an empty build folder. ``make signoff`` and then
``make handoff`` are run in the clone.

3.1 Release 1.1
---------------

A clone of b8aff8a gives release 1.1 with ``make signoff`` and then
``make handoff``.

3.2 Release 1.2
---------------

Release 1.2 was built from the database of 1.1 by a metal-only ECO on six
spare cells, whose RTL patch is now part of rtl/. A clone of 6d03170 gives it
with the same two targets. Its ``make signoff`` rebuilds and signs off the 1.1
layout, then builds the ECO on that database and signs off the ECO's
configuration with the project's checks. Its ``make handoff`` writes the views
of the ECO layout. The method of the ECO stays in eco/ for the spare cells of
the current layout (`eco/README.rst <../eco/README.rst>`__).

The current sources rebuild neither release 1.1 nor release 1.2, because the
function of 1.2 is now in the RTL.

3.3 Release 1.3
---------------

Release 1.3 is a new layout of the function of 1.2 with clock gates. Every
mask changes, and the outline and LEF pins equal those of release 1.2. A clone
of 624754e gives it with ``make signoff`` and then ``make handoff``. Its
``make signoff`` synthesizes the RTL, builds the layout, signs it off with the
goals and the record check against runs/signoff.csv included, and then runs the
project's checks. Its ``make handoff`` checks the LEF's size and pins against
those of release 1.2 before it writes the views. The release bars are checked
with ``signoff run signoff/rdo_core.toml --release``.

In run 12 (`runs/12_release.rst <../runs/12_release.rst>`__) the clone built
the layout of the working tree byte for byte in the DEF and gave SIGNOFF PASS
with 30 checks passed. ``make -j 2 handoff`` and the release check then ran
side by side. The hand-off passed with 20 views stamped 624754e, and the
release bars passed with nothing open.

3.4 Release 1.4
---------------

Release 1.4 adds the crosstalk estimate and its repair to the function of
1.3, on a new layout with the outline and LEF pins of release 1.2. A clone of
2f55f7b gives it with ``make signoff`` and then ``make handoff``, as for 1.3,
and its project checks include the estimate. In run 13
(`runs/13_release.rst <../runs/13_release.rst>`__) the clone built the DEF of
the working tree byte for byte and gave SIGNOFF PASS with 30 checks passed.

4 Contents
==========

The folders of the repository are listed below.

============  ============================================================
Folder        Contents
============  ============================================================
rtl/          the RTL, one module per file
model/        the reference model and the Murphi models
tb/           the testbench, the upset test and the reset and scan
              simulations
constraints/  the constraints of the functional and scan test modes
flow/         the layout flow, one Tcl script per stage, and its make
              include
scripts/      the project's own checks
signoff/      the sign-off configuration, the locked limits and the open
              items
eco/          the procedures of metal-only ECOs on spare cells, the spare
              query and their make include
doc/          specification, interface, review table, integration notes
              and build notes
runs/         the table of runs and a record of each run that decided
              something
tests/        the link reset bench, and in cases/ the bad inputs that each
              of the project's checks is seen to fail on
tools/        everything that names the team's tools
============  ============================================================
