# rdo_core

rdo_core is the digital core of a 256-strip binary readout chip on IHP SG13G2.
It samples the front end's discriminators once per 40 MHz bunch crossing,
keeps 512 crossings in a latency pipeline of four 512x64 SRAMs, copies each
triggered crossing into an event buffer of four 256x32 two-port SRAMs that
holds 128 events, finds clusters on request in four slices, and sends them to
the module's hub chip as tagged packets over four 8b/10b lanes with a
forwarded clock. Configuration arrives on a daisy-chained register ring. The
block is one flat level of about 43,000 cells and eight SRAMs, hardened as a
long strip of 4.3 by 0.88 mm between the analog front end (north) and the
service strip (south), with the link at the east end.

![rdo_core after routing](doc/layout.png)

The picture shows the routed block of release 1.0 (run 08), drawn by
flow/picture.tcl and reduced by `make doc/layout.png`: the hit pins along
the north edge, the latency pipeline macros below them, the central band,
the event buffer macros facing it from the south, and the link at the east
end.

## Targets and results

Release 1.0 is commit 4435d5c, tagged `1.0`. The table below gives each
target of the specification against the figure measured in run 08, the
release run: `make signoff` from a clean checkout of that commit, then
`make handoff` and `signoff run signoff/rdo_core.toml --release`. The
figures come from the sign-off command and from the project's own checks.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, func, slow/typ/fast, 5% OCV, 0.25 ns uncertainty | 8.333 ns, slack >= 0 | worst +1.200 ns (latency pipeline SRAM to its pin register, slow) | sign-off, run 08 |
| Setup, every clock, func and shift, three corners | slack >= 0 | worst +0.265 ns (lane window against fwd_clk, slow) | sign-off, run 08 |
| Hold, every clock, func and shift, three corners | slack >= 0 | worst +0.141 ns (fast) | sign-off, run 08 |
| core_clk insertion / skew, slow and fast | 2.7 ns / 0.6 ns | 1.727 / 0.522 ns slow, 0.766 / 0.256 ns fast | clock report, run 08 |
| link_clk insertion / skew, slow and fast | 3.5 ns / 0.5 ns | 0.444 / 0.013 ns slow, 0.195 / 0.009 ns fast | clock report, run 08 |
| Port registers from the mean clock arrival | 500 ps (with macros) | 73 ps | sign-off clocks, run 08 |
| Clock pin slew, typical | 150 ps | 63 ps | sign-off clocks, run 08 |
| Each lane against the rising fwd_clk edge at the pins | within +/-0.35 ns | -0.064 to +0.081 ns slow, -0.032 to +0.032 ns fast | lane skew table, run 08 |
| Lane-to-lane skew | 0.5 ns | 0.080 ns slow, 0.034 ns fast | lane skew table, run 08 |
| Static IR drop per rail (block share of 3%) | 1.5% | 0.057%, fed at the assumed TopMetal2 crossings | sign-off ir, run 08 |
| Link use on the sustained workload | >= 95% | 100% | testbench, run 08 |
| Regional read to its first link symbol | 9 core + 28 link cycles (425 ns) | 319.6 ns | testbench, run 08 |
| Regional read with the full-read queue and low packet queue full | recorded, no target | 4,169.4 ns | testbench, run 08 |
| Die area at the RTL freeze | 3,800,000 um2 | 3,791,690 um2 (4,305.12 x 880.74 um, fixed) | sign-off goals, run 08 |
| Outline and starting utilization | about 5:1, 52% | core 4,284.96 x 858.06 um (5.0:1), 51.8% at the floorplan, 55.8% after routing | utilization script, run 08 |
| Signal layers / supply layers | Metal1-Metal5 / TopMetal1 | as limited, nothing on TopMetal2 | sign-off routing and LEF check, run 08 |
| Cells | about 31,000 (estimate), at most 62,000 | 43,202 synthesized | synthesis, run 08 |
| DRC and LVS (kit decks) | no marker, clean | no marker, clean | sign-off, run 08 |
| Coverage, lines and branches | 90% | 100% and 100% | sign-off, run 08 |
| Mutants caught, all and control | 85% and 70% | 90% and 100% | sign-off, run 08 |
| Timing views against flat timing | 30 ps | 9.0 ps slow, 3.0 ps fast | view check, run 08 |
| Power on the sustained workload (estimate, typical corner) | none | 92.8 mW | sign-off power, run 08 |

Run 08 ended SIGNOFF PASS with 30 checks passed, the lock and record checks
included, and `signoff run --release` on the same layout also gave SIGNOFF
PASS with nothing open. The project's checks and `make handoff` passed; the
record is [runs/08_release.rst](runs/08_release.rst). Its figures equal
those of run 07 ([runs/07_views.rst](runs/07_views.rst)), which wrote
[runs/signoff.csv](runs/signoff.csv). Run 06
([runs/06_read_ready.rst](runs/06_read_ready.rst)) gives the figures that
moved against run 05 with the read port change. The power figure rests on
the kit's SRAM views and on activity without cell delays, so it is an
estimate.

## State

The block is signed off and released as 1.0: `make signoff` from a clean
checkout of commit 4435d5c gave SIGNOFF PASS in both modes at the slow,
typical and fast corners, the release bars passed, and the project's own
checks and the hand-off checks passed on the same layout. The RTL was frozen at commit 037aec8.
One change followed, for review cases S4, R17 and R18 (commit ee1f0dd): one
ready per read kind, a full read's tag entry cleared at its lookup, and an
elaboration check on QUEUE_DEPTH. The outline is fixed by its coordinates
since then.

What stays open, or was not checked:

- The synthesized cell count is 43,202, about 39% over the plan's estimate,
  because of the tag table and the packet queues in flip-flops
  ([runs/01_first_synthesis.rst](runs/01_first_synthesis.rst)). QUEUE_DEPTH
  is 34, the smallest depth that holds one largest packet.
- Three mutants of the full draw survive because no input reaches an output
  through them; each is listed with its reason in [tb/pending](tb/pending).
- The kit's extra DRC rules and the density rules were not run: the sign-off
  command leaves them out above 10,000 cells.
- The IR drop figure assumes the chip's TopMetal2 straps every 100 um for
  each net ([doc/integration.rst](doc/integration.rst)).
- The flow's SPEF has 3.4% more capacitance than sign-off's extraction
  (median over nets), and the flow times setup pessimistically, so the SRAM
  clock pins are held earlier than sign-off needs. The core_clk skew of
  0.522 ns at slow includes those early SRAM clocks.
- A regional read waits for a full packet already on the link, so under load
  its latency is not bounded by the 425 ns target (4,169 ns measured with a
  largest full packet in progress).
- The shift views are compared with flat timing only by hand, not by
  `make handoff`.
- The scan pins are moved to their chain ends after stitching, and
  scan_out[7] lands inside the read port's pin group, 0.96 um from
  rd_tag[1] ([doc/integration.rst](doc/integration.rst), section 3).
- The testbench's reference model frees a full read's slot three cycles
  earlier than the block when the read also waits for a second copy of its
  tag (case C8 of the specification's model checking). No case runs that with
  every slot held, where the difference would change an answer.
- The capture cycle of scan test (test_mode 1, scan_en 0) is not timed.

## Use

The test command of CI is `make ci`. It runs the function checks of the
sign-off command with coverage and mutants, the flow through global
placement, the equivalence of the placed netlist with the RTL, the early
sign-off check on the placed DEF and the floorplan check, each in turn, and
prints how many passed and failed. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner, `build/synth/rdo_core.v` |
| `make flow` | the layout flow to GDS, views and picture in `build/flow/` |
| `make signoff` | the flow, the whole sign-off command and the project's checks |
| `make handoff` | GDS, checked LEF, Liberty of both modes, netlist, SPEF and stand-alone constraints for each corner, skew table and pin table in `build/handoff/`, with a manifest |
| `make views`, `make view-check`, `make handoff-sdc` | the timing views, their check against flat timing, and the hand-off constraints |
| `make pin-table` | the pin table of the integration notes, from the LEF |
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
