# rdo_core

rdo_core is the digital core of a 256-strip binary readout chip on IHP SG13G2.
It samples the front end's discriminators once per 40 MHz bunch crossing,
keeps 512 crossings in a latency pipeline of four 512x64 SRAMs, copies each
triggered crossing into an event buffer of four 256x32 two-port SRAMs that
holds 128 events, finds clusters on request in four slices, and sends them to
the module's hub chip as tagged packets over four 8b/10b lanes with a
forwarded clock. Configuration arrives on a daisy-chained register ring. The
block is one flat level of about 44,000 cells and eight SRAMs, hardened as a
long strip of 4.4 by 0.88 mm between the analog front end (north) and the
service strip (south), with the link at the east end.

![rdo_core after routing](doc/layout.png)

The picture shows the routed block of run 05 (drawn by flow/picture.tcl and
reduced by `make doc/layout.png`): the hit pins along the north edge, the latency pipeline macros
below them, the central band, the event buffer macros facing it from the
south, and the link at the east end.

## Targets and results

The table below gives each target of the specification against the figure
measured in run 05, `make signoff` from a clean checkout of commit 5088617,
by the sign-off command
(`signoff run signoff/rdo_core.toml`) and by the project's own checks.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, func, slow/typ/fast, 5% OCV, 0.25 ns uncertainty | 8.333 ns, slack >= 0 | worst +1.19 ns (latency pipeline SRAM to its pin register, slow) | sign-off, run 05 |
| Setup, every clock, func and shift, three corners | slack >= 0 | worst +0.349 ns (lane window against fwd_clk, fast) | sign-off, run 05 |
| Hold, every clock, func and shift, three corners | slack >= 0 | worst +0.112 ns (shift, fast) | sign-off, run 05 |
| core_clk insertion / skew, slow and fast | 2.7 ns / 0.6 ns | 1.75 / 0.49 ns slow, 0.72 / 0.20 ns fast | clock report, run 05 |
| link_clk insertion / skew, slow and fast | 3.5 ns / 0.5 ns | 0.53 / 0.011 ns slow, 0.22 / 0.004 ns fast | clock report, run 05 |
| Port registers from the mean clock arrival | 500 ps (with macros) | 75 ps | sign-off clocks, run 05 |
| Clock pin slew, typical | 150 ps | 64 ps | sign-off clocks, run 05 |
| Each lane against the rising fwd_clk edge at the pins | within +/-0.35 ns | -0.158 to -0.003 ns slow, -0.072 to -0.004 ns fast | lane skew table, run 05 |
| Lane-to-lane skew | 0.5 ns | 0.156 ns slow, 0.068 ns fast | lane skew table, run 05 |
| Static IR drop per rail (block share of 3%) | 1.5% | 0.055%, fed at the assumed TopMetal2 crossings | sign-off ir, run 05 |
| Link use on the sustained workload | >= 95% | 100% | testbench, run 05 |
| Regional read to its first link symbol | 9 core + 28 link cycles (425 ns) | 319.6 ns | testbench, run 05 |
| Outline and starting utilization | about 5:1, 52% | core 4,284.96 x 858.06 um (5.0:1), sized at 52%, 56% after routing | sign-off placement, run 05 |
| Signal layers / supply layers | Metal1-Metal5 / TopMetal1 | as limited, no signal wire above Metal5 | sign-off routing, run 05 |
| Cells | about 31,000 (estimate), at most 62,000 | 43,843 synthesized | synthesis, run 05 |
| DRC and LVS (kit decks) | no marker, clean | no marker, clean | sign-off, run 05 |
| Coverage, lines and branches | 90% | 100% and 100% | sign-off, run 05 |
| Mutants caught, all and control | 85% and 70% | 90% and 90% | sign-off, run 05 |
| Power on the sustained workload (estimate, typical corner) | none | 92.9 mW | sign-off power, run 05 |

Run 05 ended SIGNOFF PASS with 30 checks passed, and the project's checks
passed on the same layout; its record is
[runs/05_release.rst](runs/05_release.rst). Run 04, the first full sign-off
that passed, gave the same figures, which are kept in
[runs/signoff.csv](runs/signoff.csv). The power
figure rests on the kit's SRAM views and on activity without cell delays, so
it is an estimate.

## State

The block is signed off: `make signoff` from a clean checkout (run 05) gave
SIGNOFF PASS in both modes at the slow, typical and fast corners, and the
project's own checks passed on the same layout. The RTL is frozen at commit 037aec8; a later RTL change
needs a reason from a report, a review or a failing test, named in its commit
message.

What stays open, or was not checked:

- One rd_ready serves both kinds of read, so a regional read is not accepted
  while the full-read request queue is full (review case S4 in
  [doc/design_review.rst](doc/design_review.rst)). A second ready output
  changes the port list, which needs the service strip's agreement.
- The synthesized cell count is 43,843, about 41% over the plan's estimate,
  because of the tag table and the packet queues in flip-flops
  ([runs/01_first_synthesis.rst](runs/01_first_synthesis.rst)). QUEUE_DEPTH
  is 34, the smallest depth that holds one largest packet.
- Three mutants of the full draw survive because no input reaches an output
  through them; each is listed with its reason in [tb/pending](tb/pending).
- The kit's extra DRC rules and the density rules were not run: the sign-off
  command leaves them out above 10,000 cells.
- The IR drop figure assumes the chip's TopMetal2 straps every 100 um for
  each net ([doc/integration.rst](doc/integration.rst)).
- The flow times setup pessimistically (the router's sign-off prediction slows
  late paths by 15% for the clock gate), so the SRAM clock pins are held
  earlier than sign-off needs.

## Use

The test command of CI is `make ci`: the function checks of the sign-off
command with coverage and mutants, the flow through global placement, the equivalence of
the placed netlist with the RTL, the early sign-off check on the placed DEF,
and the floorplan check. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner, `build/synth/rdo_core.v` |
| `make flow` | the layout flow to GDS, views and picture in `build/flow/` |
| `make signoff` | the flow, the whole sign-off command and the project's checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, constraints and skew table in `build/handoff/` |
| `make bench`, `make bench-sim`, `make bench-upset` | the testbench in Verilator and in the simulator, and the upset test |
| `make project-checks` | triplicated register count, reset and scan shift simulations, clock report, lane skew table, utilization |
| `make model` | the Murphi models of the slot protocol (needs the Debian package rumur) |
| `make eco` | the scripted ECO stage on the routed database |

`build/` should be a link to a folder outside the checkout. Every result is
rebuilt from committed files, and a stage runs again only when the content of
its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the block off. Synthesis, placement and routing,
simulation and equivalence checking use the team's tools, whose names,
versions, commands and settings are kept in [tools/](tools/README.rst).
OpenROAD draws the pictures, KLayout merges the GDS, Verilator runs the
testbench for the sign-off command, and rumur runs the protocol models. The
PDK is IHP SG13G2 as installed under `$PDK_ROOT`, with the stock flow's
platform files under `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| model/ | the reference model and the Murphi models |
| tb/ | the testbench, the upset test and the reset and scan simulations |
| constraints/ | the constraints of the functional and scan shift modes |
| flow/ | the layout flow, one Tcl script per stage, and its make include |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, review table and integration notes |
| runs/ | the table of runs and a record of each run that decided something |
| tests/cases/ | the bad inputs that each of the project's checks is seen to fail on |
| tools/ | everything that names the team's tools |
