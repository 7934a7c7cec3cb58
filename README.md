# rdo_core

rdo_core is the digital core of a 256-strip binary readout chip on IHP SG13G2.
It samples the front end's discriminators once per 40 MHz bunch crossing,
keeps 512 crossings in a latency pipeline of four 512x64 SRAMs, copies each
triggered crossing into an event buffer of four 256x32 two-port SRAMs that
holds 128 events, finds clusters on request in four slices, and sends them to
the module's hub chip as tagged packets over four 8b/10b lanes with a
forwarded clock. Configuration arrives on a daisy-chained register ring. The
block is one flat level of about 29,000 synthesized cells and eight SRAMs,
hardened as a long strip of 4.3 by 0.88 mm between the analog front end
(north) and the service strip (south), with the link at the east end.
Release 1.3 clocks the register banks that load in few cycles through clock
gates, on a new layout of the function of release 1.2.

![rdo_core after routing](doc/layout.png)

The picture shows the routed block of release 1.3 (run 12), drawn by
flow/picture.tcl and reduced by `make doc/layout.png`: the hit pins along
the north edge, the latency pipeline macros below them, the central band,
the event buffer macros facing it from the south, and the link at the east
end.

## Releases

Each release is named by its commit. Tags are not kept in the repository.

| Release | Commit | Run record | Verdict | Masks changed |
|---|---|---|---|---|
| 1.0 | 4435d5c | [runs/08_release.rst](runs/08_release.rst) | SIGNOFF PASS, 30 checks; release bars passed with nothing open; hand-off passed | all (first layout) |
| 1.1 | b8aff8a | [runs/09_release.rst](runs/09_release.rst) | SIGNOFF PASS, 30 checks; release bars passed with nothing open; hand-off passed; the kit's extra DRC rules clean once | all (new layout) |
| 1.2 | 6d03170 | [runs/10_eco.rst](runs/10_eco.rst) | SIGNOFF PASS for 1.1 (30 checks) and for the ECO (31 checks, record included), project checks passed on both layouts; release bars of the ECO passed with nothing open; hand-off passed with the LEF of 1.1 | Metal1 to Metal5 and Via1 to Via4; base layers, TopVia1 and TopMetal1 unchanged |
| 1.3 | 624754e | [runs/12_release.rst](runs/12_release.rst) | SIGNOFF PASS, 30 checks (goals and record included), project checks passed; release bars passed with nothing open; hand-off passed with the LEF pins and size of 1.2; the kit's extra DRC rules clean once | all (new layout, same outline and pins) |

Release 1.3 is a new layout: every mask changes, and the outline and the
LEF pins equal those of release 1.2 (`make lef-pins-check`). Release 1.2 was
built from the database of 1.1 by a metal-only ECO on six spare cells, whose
RTL patch is now part of rtl/. Its method stays in eco/ for the spare cells
of the current layout ([eco/README.rst](eco/README.rst)).

### Rebuilding earlier releases

Each release is rebuilt from its own commit, in a clean clone next to the
locked limits and with an empty build folder. A clone of b8aff8a gives
release 1.1 with `make signoff` and then `make handoff`. A clone of 6d03170
gives release 1.2 with the same two targets: its `make signoff` rebuilds and
signs off the 1.1 layout, then builds the ECO on that database and signs off
the ECO's configuration with the project's checks, and its `make handoff`
writes the views of the ECO layout. The current sources rebuild neither,
because the function of 1.2 is now in the RTL.

## Targets and results

The table below gives each target of the specification, and the four
targets of release 1.3, against the figure measured on the layout of release
1.3 in run 12: the sign-off command, the project's own checks and `make
handoff` on one build. Release 1.2's figure (run 10) is given where 1.3
changes it.

| Target (specification) | Limit | Release 1.3 | Release 1.2 | Source |
|---|---|---|---|---|
| Power on the sustained workload (estimate, typical corner) | at most 78.0 mW (15% below 1.2) | 60.2 mW | 92.3 mW | sign-off power and goals, run 12 |
| Standard-cell area | at most 959,000 um2 (10% below 1.2) | 930,862 um2 | 1,065,942 um2 | sign-off goals, run 12 |
| Repair buffers and delay cells | at most 10,000 | 8,792 (67,156 um2) | 13,785 (121,532 um2) | utilization script, run 12 |
| LEF size and pins | equal to release 1.2 | equal | | `make lef-pins-check`, run 12 |
| core_clk setup, func, slow/typ/fast, 5% OCV, 0.25 ns uncertainty | 8.333 ns, slack >= 0 | worst +0.740 ns (low queue read pointer to the arbiter's write word, slow) | +1.264 ns | sign-off, run 12 |
| Setup, every clock, func and shift (shift and capture), three corners, gating checks included | slack >= 0 | worst +0.266 ns (lane window against fwd_clk, slow); shift +5.89 ns | +0.265 ns | sign-off, run 12 |
| Hold, every clock, func and shift, three corners, gating checks included | slack >= 0 | worst +0.061 ns (scan_in[7] to the ring reset synchronizer, fast) | +0.145 ns | sign-off, run 12 |
| core_clk insertion / skew, slow and fast | 2.7 ns / 0.6 ns | 2.307 / 0.492 ns slow, 1.029 / 0.243 ns fast | 1.765 / 0.578, 0.789 / 0.292 ns | clock report, run 12 |
| link_clk insertion / skew, slow and fast | 3.5 ns / 0.5 ns | 0.495 / 0.034 ns slow, 0.215 / 0.017 ns fast | 0.483 / 0.013, 0.211 / 0.010 ns | clock report, run 12 |
| Port registers from the mean clock arrival | 500 ps (with macros) | 88 ps | 71 ps | sign-off clocks, run 12 |
| Clock pin slew, typical | 150 ps | 81 ps | 66 ps | sign-off clocks, run 12 |
| Each lane against the rising fwd_clk edge at the pins | within +/-0.35 ns | -0.064 to +0.081 ns slow, -0.032 to +0.032 ns fast | same | lane skew table, run 12 |
| Lane-to-lane skew | 0.5 ns | 0.080 ns slow, 0.034 ns fast | same | lane skew table, run 12 |
| Static IR drop per rail (block share of 3%) | 1.5% | 0.079%, fed at the assumed TopMetal2 crossings | 0.054% | sign-off ir, run 12 |
| Link use on the sustained workload | >= 95% | 100% | same | testbench, run 12 |
| Regional read to its first link symbol | 9 core + 28 link cycles (425 ns) | 319.6 ns | same | testbench, run 12 |
| Regional read with the full-read queue and low packet queue full | recorded, no target | 4,169.4 ns | same | testbench, run 12 |
| Die area at the RTL freeze | 3,800,000 um2 | 3,791,690 um2 (4,305.12 x 880.74 um, fixed) | same | sign-off goals, run 12 |
| Outline and starting utilization | about 5:1, 52% | core 4,284.96 x 858.06 um (5.0:1), 51.2% at placement, 52.1% after routing | 55.8% after routing | utilization script, run 12 |
| Signal layers / supply layers | Metal1-Metal5 / TopMetal1 | as limited, nothing on TopMetal2 | same | sign-off routing and LEF check, run 12 |
| Cells | about 31,000 (estimate), at most 62,000 | 29,263 synthesized, 42,127 placed | 43,202, 57,604 | synthesis and sign-off, run 12 |
| Spare cells | about 1% of the standard-cell area | 74 clusters, 666 cells, 8,996 um2 (0.97% of the cell area), all free | 6 used by 1.2 | floorplan check and utilization script, run 12 |
| Global routing before detailed routing | no overflow | none | none | flow, run 12 |
| DRC and LVS (kit decks) | no marker, clean | no marker, clean | same | sign-off, run 12 |
| DRC, the kit's extra rules, once on the layout | no marker | no marker (862 rules, 272 of them extra, 139 min on four jobs) | clean on 1.1 (run 09) | sign-off drc with the extra rules, run 12 |
| Coverage, lines and branches | 90% | 100% and 100% | same | sign-off, run 12 |
| Mutants caught, all and control | 85% and 70% | 93% (28 of 30) and 100% (20 of 20) | 90% and 100% | sign-off, run 12 |
| Timing views against flat timing, func and shift | 30 ps | func +3.0 / +3.6 ps, shift +3.0 / +3.2 ps (slow / fast) | +14.1 ps | view check, run 12 |

The record of run 12 is [runs/12_release.rst](runs/12_release.rst), with the
gates and gated flops by unit, the clock tree by branch, the repair cells and
power by class before and after, and the worst paths of each mode and
corner. The baseline of release 1.2 is [runs/11_baseline.rst](runs/11_baseline.rst).
The sign-off figures are kept in [runs/signoff.csv](runs/signoff.csv), which
the command's record check compares with every later run. The power figure
rests on the kit's SRAM views and on activity without cell delays, so it is
an estimate.

## State

Release 1.3 is commit 624754e. From a clean clone of it next to the locked
limits, `make signoff` gave SIGNOFF PASS with 30 checks passed, the goals
and the record check included, and the project's checks passed; `make
handoff` passed with the LEF pins and size of release 1.2, and `signoff run
--release` passed with nothing open (run 12). The clone built the working
tree's layout byte for byte in the DEF. Its figures were recorded with
`--record` at commit f97ec48. Releases 1.1 and 1.2 stay buildable and signed
off from their own commits. Commits after 624754e touch the README, the run
record, the integration notes and a comment of the sign-off settings only.

What stays open, or was not checked:

- 523 hold cells stay on the SRAM data inputs, whose hold needs up to 1 ns
  at slow, because the SRAM clocks can lead the registers by no more than
  about 0.45 ns within the skew limit. The scan_en and core reset trees
  (1,143 and 648 buffers) stay at the size that the fanout limit of 8 sets.
- A link reset loses every packet held whole in link_fifo as well as the one
  on the lanes and the one partly moved, as Interface, section 9 now states;
  the hub learns of those only by the reads that stay unanswered.
  `make link-reset` checks every loss against that statement, with the link
  path wired as in rdo_core rather than the whole core.
- The synthesized cell count is 29,263 and no longer over the plan's
  estimate; the triplicated strip mask of config_regs (8.1 mW) stays
  ungated by design and is the largest unit outside the SRAMs.
- Three mutants of the full draw survive because no input reaches an output
  through them; each is listed with its reason in [tb/pending](tb/pending).
- The kit's density rules were not run, and metal fill is left to the chip.
- The IR drop figure assumes the chip's TopMetal2 straps every 100 um for
  each net ([doc/integration.rst](doc/integration.rst)).
- A regional read waits for a full packet already on the link, so under load
  its latency is not bounded by the 425 ns target (4,169 ns measured with a
  largest full packet in progress).
- Hold at sign-off is +0.061 ns, against +0.145 ns in release 1.2, since the
  flow's hold margin away from the SRAM inputs is now 0.05 ns.
- The flow gives each tied pin its own tie cell (1,852 cells, 13,441 um2),
  most of them on the SRAMs' tied BIST and mask pins; sharing ties among
  neighbouring pins was not tried.
- The flow's SPEF had 3.4% more capacitance than sign-off's extraction in
  run 07. It was not measured again; in run 12 the flow's routed timing
  equals the sign-off's.
- The sources of 1.2 built with the flow of 1.1 stopped before detailed
  routing on one gcell edge over capacity, so the baseline of run 11 is the
  layout of release 1.2 itself.

## Use

The test command of CI is `make ci`. It runs the function checks of the
sign-off command with coverage and mutants, the link reset bench, the flow
through global
placement, the equivalence of the placed netlist with the RTL, the early
sign-off check on the placed DEF and the floorplan check, each in turn, and
prints how many passed and failed. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner, `build/synth/rdo_core.v` |
| `make flow` | the layout flow to GDS, views and picture in `build/flow/` |
| `make signoff` | the flow, the whole sign-off command and the project's checks |
| `make handoff` | the views of the layout in `build/flow/`, after `make lef-pins-check`: GDS, checked LEF, Liberty of both modes, netlist, SPEF and stand-alone constraints for each corner, skew table and pin table in `build/handoff/`, with a manifest |
| `make lef-pins-check` | the size and pin shapes of `build/flow/6_final.lef` against those of release 1.2 ([doc/rdo_core_pins_1.2.txt](doc/rdo_core_pins_1.2.txt)), which chip integration requires |
| `make views`, `make view-check`, `make handoff-sdc` | the timing views, their check against flat timing, and the hand-off constraints |
| `make pin-table` | the pin table of the integration notes, from the LEF |
| `make bench`, `make bench-sim`, `make bench-upset` | the testbench in Verilator and in the simulator, and the upset test |
| `make project-checks` | triplicated register count, reset and scan shift simulations, clock report, lane skew table, utilization |
| `make breakdown` | power by group and unit from the sign-off power check, repair cells by cause, fanout trees and hold cells of the layout in `build/flow/`, in `build/checks/breakdown/` |
| `make link-reset`, `make link-reset-case` | the bench that checks every packet lost in a link reset against Interface, section 9, and its bad-input case |
| `make model` | the Murphi models of the slot protocol (needs the Debian package rumur) |
| `make eco` | the scripted timing-repair ECO stage on the routed database |
| `make eco-layout ECO=NAME` | the metal-only ECO `eco/NAME/metal_eco.tcl` on the spare cells of the layout in `build/flow/`, with its GDS and picture, in `build/eco/NAME/flow/` ([eco/README.rst](eco/README.rst)) |
| `make eco-spares` | the free spare cells of the layout in `build/flow/` by cluster and kind, and the nets of STATUS bit 9 found by truth table with the nearest free spares |
| `make handoff-folder` | the hand-off of the layout that FLOW_RESULTS names (`build/flow/` by default), without the LEF pin check |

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
| constraints/ | the constraints of the functional and scan test modes |
| flow/ | the layout flow, one Tcl script per stage, and its make include |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| eco/ | the procedures of metal-only ECOs on spare cells, the spare query and their make include |
| doc/ | specification, interface, review table and integration notes |
| runs/ | the table of runs and a record of each run that decided something |
| tests/ | the link reset bench, and in cases/ the bad inputs that each of the project's checks is seen to fail on |
| tools/ | everything that names the team's tools |
