.. ----------------------------------------------------------------------------
.. runs.rst   Table of the runs of rdo_core
.. ----------------------------------------------------------------------------

=============
rdo_core Runs
=============

Each run that decided something has a record beside this table. WNS and TNS
are the worst and total negative setup slack over every mode and corner with
5% derates (from run 04 on, the lane window against fwd_clk), hold is the worst hold slack over modes and corners,
overflow is that of global routing, DRC counts the router's markers or the
kit deck's, area is the standard cell area, and utilization is that of the
standard cells and macros over the core at the end of the run. The figures of
runs 03 to 13 come from the sign-off command, the others from the flow's own
reports. A figure that a run's record does not give is marked as not
recorded. Run 10 is the metal-only ECO of release 1.2 on the layout of run
09, and its figures are those of the ECO's own configuration. Run 11 breaks
down the power and repair cells of that layout, run 12 is the new layout
of release 1.3, and run 13 that of release 1.4 with its crosstalk repair.

===  ======================  ========  ==============  =========  ========  =========  ========  =====  ============  ===============
Run  Record                  Commit    Stage reached   WNS (ns)   TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)    Utilization (%)
===  ======================  ========  ==============  =========  ========  =========  ========  =====  ============  ===============
01   01_first_synthesis      5f1fe3e   synthesis       -1.683     -81.81    n/a        n/a       n/a    857,803       n/a
02   02_first_layout         83f13e3   GDS             +0.308     0         +0.101     0         0      1,119,419     57
03   03_first_signoff        a17ba21   full sign-off   +0.355     0         -0.069     0         0      1,119,419     57.2
04   04_closure              138eeb7   full sign-off   +0.349     0         +0.112     0         0      1,074,745     56.0
05   05_release              5088617   full sign-off   +0.349     0         +0.112     0         0      1,074,745     not recorded
06   06_read_ready           9c56501   full sign-off   +0.265     0         +0.140     4         0      1,066,090     55.8
07   07_views                00bad8e   hand-off        +0.265     0         +0.141     11        0      1,064,340     55.8
08   08_release              4435d5c   release         +0.265     0         +0.141     11        0      1,064,340     55.8
09   09_release              e45b9d1   full sign-off   +0.265     0         +0.145     0         0      1,065,942     55.8
10   10_eco                  5ccc4ab   release         +0.265     0         +0.145     0         0      1,065,942     55.8
11   11_baseline             a053d6f   breakdown       +0.265     0         +0.145     0         0      1,065,942     55.8
12   12_release              f97ec48   full sign-off   +0.266     0         +0.061     0         0      930,862       52.1
13   13_release              558c07f   full sign-off   +0.273     0         +0.087     0         0      927,329       52.0
14   14_release              debc2c8   full sign-off   +0.269     0         +0.086     0         0      928,381       52.1
===  ======================  ========  ==============  =========  ========  =========  ========  =====  ============  ===============

Run 01 is the synthesis at QUEUE_DEPTH 48 with ideal clocks, before any
sizing; its area is that of the standard cells alone. It has no core, so
it has no utilization. The figures of the
sign-off command are also kept in runs/signoff.csv, which the command's
record check compares with every later run.

In runs 06 to 08 the last global route left a few gcell edges over the
adjusted capacity (4 and 11 tracks), each with free tracks left, and
detailed routing ended with no violation. From run 09 on, detailed routing
starts only with no overflow, and the column gives the overflow at that
point.
