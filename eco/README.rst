.. ----------------------------------------------------------------------------
.. README.rst   Metal-only ECOs on the spare cells of rdo_core
.. ----------------------------------------------------------------------------

=================
Metal-Only ECOs
=================

1 Method
========

A metal-only ECO changes the function of a routed layout without moving,
adding or removing a cell. The flow places 74 clusters of spare cells with
every input tied (rdo_core Specification, section 15.4), and an ECO wires
some of them into the logic. Only the connections of the spares and of the
nets they join change, and with them the metal and via layers. The base
layout is the flow's final database, build/flow/6_final.odb, with its
parasitics beside it.

An ECO is a script eco/NAME/metal_eco.tcl. It sources flow/setup.tcl and the
procedures in eco/metal_eco.tcl, finds the nets and spares it needs by query,
rewires them and routes the touched nets again. Its results are the final
stage of its own folder, build/eco/NAME/flow, so the flow's GDS, view and
picture rules read them as they read the base layout. The targets are given
in the table below.

========================  ===================================================
Target                    Result
========================  ===================================================
make eco-layout ECO=NAME  the ECO's database, DEF, netlist, LEF, SPEF, GDS
                          and picture in build/eco/NAME/flow
make eco-views ECO=NAME   the timing views of that layout
make eco-spares           the free spares of build/flow/6_final.odb and the
                          nets of STATUS bit 9, read only
========================  ===================================================

2 Procedures
============

The procedures of eco/metal_eco.tcl are listed below. They use OpenROAD's
commands and the database alone. Distances are Manhattan, between cell
centres, in database units.

====================  =======================================================
Procedure             Use
====================  =======================================================
open_base             opens the base database with its constraints and the
                      parasitics of each corner
only_inst             the one cell whose name, without escapes, matches a
                      pattern, or an error
pin_net, driver       the net on a cell pin, the cell that drives a net
truth_tables          the truth table of every net in the combinational
                      forward cone of the given nets, from the Liberty
                      function of each cell
table_nets            the nets that have a given table
nearest_net           of those, the net whose driver is nearest a point
spare_cells           every spare cell, tie cells left out
spare_free            true while every input of a spare is on a tie net
free_spares           the free spares of one kind (nand2, nor2, inv, buf,
                      mux2, a21oi, dfrbp)
nearest_spare         the spare of a list nearest a point
begin_edits           clears dont_touch on the spares to be wired and
                      starts incremental global routing
rewire, new_net       moves a pin to a net, creates a signal net
route_edits           routes the touched nets again up to a given layer
write_results         the final stage with its DEF, netlists, SDC, LEF and
                      SPEF in the ECO's folder
report_spares         each used spare with its input and output nets and
                      the routed length of its output
====================  =======================================================

A touched net is one that gained or lost a pin. route_edits removes the
wires of each touched net and routes it again between Metal2 and the given
layer. A touched net that has wire above that layer keeps its wires and only
gains its new branch, because the router routes a net with bounded layers
anew in full and would lose that wire. The layer bounds are set by the hook
in tools/eco_hooks.tcl, which make passes to the script in ECO_HOOKS.

An ECO script follows the outline below.

.. code-block:: tcl

   source [file dirname [info script]]/../../flow/setup.tcl
   source [file dirname [info script]]/../metal_eco.tcl

   open_base $::env(FLOW_INPUT)

   set source   [only_inst {u_link_fifo.u_link_ready_sync.stage2$*}]
   set register [only_inst {u_config_regs.rdata_reg\[9\]$*}]
   set tables   [truth_tables [list [pin_net $source Q]]]
   set net      [nearest_net $tables 0x2 [location $register]]
   set spare    [nearest_spare [free_spares buf] [location $register]]

   begin_edits [list $spare]
   rewire $spare A $net
   rewire $spare X [new_net eco_example]
   route_edits Metal4

   write_results
   report_spares [list $spare]

3 Spares and Nets of the Current Layout
=======================================

make eco-spares reads build/flow/6_final.odb and edits nothing. ECO_BASE
names another results folder, and ECO_SPARES_INPUT another database or a
DEF. It lists every spare cluster with the state of
each of its cells (free, used) and counts the spares of each kind. As a test
of the queries on a new layout it then looks up, by truth table, the three
nets that release 1.2 wired to spares, takes each nearest the register
u_config_regs.rdata_reg[9], and prints the nearest free spare of each kind
to its driver. The three nets are given below.

===========  ==============================================  =====================
Term         Registers of the table                          Table
===========  ==============================================  =====================
link up      u_link_fifo.u_link_ready_sync.stage2            equal to the register
not execute  u_config_regs.confirm[2],                       0 only where all
             u_config_regs.u_ring_ready_sync.stage2,         three are 1
             u_core_ready.ready_reg
not STATUS   u_config_regs.addr_hold[7:0]                    0 only for 0x14
===========  ==============================================  =====================

The target fails, with a FAIL line, when the layout has no spare cell or no
free spare, when a register is not found, when no net has one of the
tables, or when the session ends without a verdict. Where nets of the
inverse table exist, the FAIL line names the first of them. The case
tests/cases/spares_status_inverted.py makes the not STATUS query fail. On
the 1.1 layout of commit 6d03170 the target finds
u_link_fifo.u_link_ready_sync.stage2, net3177 and _31015_, the nets that
release 1.2 used.

4 Release 1.2
=============

Release 1.2 added STATUS bit 9 (link up) to the routed layout of 1.1 as a
metal-only ECO. That ECO, with its RTL and testbench patches, its sign-off
configuration and the hand-off of its layout, stands at commit 6d03170 in
eco/status_link_up/. Its function has been part of the RTL since, so it
cannot apply to a layout of the current sources, and its script was removed.
Its procedures are those of eco/metal_eco.tcl. Driven by the
change-specific part of that script, the library rebuilt the 1.2 layout
from the 1.1 database of commit 6d03170 with the DEF and netlist of release
1.2, byte for byte.
