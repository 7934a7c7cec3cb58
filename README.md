# rdo_core

rdo_core is the digital core of a 256-strip binary readout chip on IHP SG13G2.
It samples the discriminators at each 40 MHz bunch crossing, holds 512
crossings in four 512x64 SRAMs, keeps 128 triggered events in four 256x32
two-port SRAMs, and sends their clusters to the hub chip over four 8b/10b lanes
with a forwarded clock. A register ring configures it. The block is flat, about
29,000 cells and eight SRAMs in a 4.3 by 0.88 mm strip. Release 1.5 mends the
room count of the packet queues and the order of regional packets behind
full packets, on a new layout with the flow, outline and pins of release 1.4.

![rdo_core after routing](doc/layout.png)

The picture shows the routed block of release 1.5 from run 14.

## Targets and results

The figures were measured on release 1.5 in run 14 (sign-off with
`--record`, project checks and `make handoff` on one build of commit
debc2c8), with release 1.4's from run 13. The crosstalk figures are
the project's estimate (`make crosstalk`), not part of the sign-off.

| Target (specification) | Limit | Release 1.5 | Release 1.4 | Source |
|---|---|---|---|---|
| Crosstalk estimate, setup and hold, func and shift, slow and fast | slack >= 0 | setup +0.005 ns (func slow), hold +0.002 ns (func fast), +0.004 ns (shift fast) | setup +0.029 ns, hold +0.001 ns, +0.003 ns | crosstalk estimate, runs 14 and 13 |
| Crosstalk estimate, lanes against fwd_clk and lane-to-lane skew | +/-0.35 ns, 0.5 ns | -0.080 to +0.089 ns, 0.116 ns slow; -0.040 to +0.033 ns, 0.051 ns fast | -0.084 to +0.075, 0.106 ns slow | crosstalk estimate, runs 14 and 13 |
| Power on the sustained workload (estimate, typical corner) | at most 61.5 mW | 58.9 mW | 58.6 mW | sign-off power and goals |
| Standard-cell area | at most 940,000 um2 | 928,381 um2 | 927,329 um2 | sign-off goals |
| Repair buffers and delay cells | at most 10,000 | 9,199 (77,533 um2) | 9,650 (78,025 um2) | utilization script |
| LEF size and pins | equal to release 1.2 | equal | equal | `make lef-pins-check` |
| Setup, every clock, func and shift, three corners, gating checks included | slack >= 0 | +0.269 ns (lane window, slow); core_clk +1.189 ns; shift +5.50 ns | +0.273 ns; core_clk +1.125 ns | sign-off |
| Hold, every clock, func and shift, three corners | slack >= 0 | +0.086 ns (scan_in[6] to the link ready flag, fast) | +0.087 ns | sign-off |
| core_clk insertion / skew, slow and fast | 2.7 ns / 0.6 ns | 2.224 / 0.457 ns slow, 0.988 / 0.224 ns fast | 2.105 / 0.432, 0.942 / 0.208 ns | clock report |
| link_clk insertion / skew, slow and fast | 3.5 ns / 0.5 ns | 0.430 / 0.014 ns slow, 0.189 / 0.009 ns fast | 0.437 / 0.019, 0.193 / 0.010 ns | clock report |
| Port registers from the mean clock arrival | 500 ps (with macros) | 84 ps | 88 ps | sign-off clocks |
| Clock pin slew, typical | 150 ps | 81 ps | 81 ps | sign-off clocks |
| Each lane against the rising fwd_clk edge at the pins | within +/-0.35 ns | -0.061 to +0.069 ns slow, -0.029 to +0.026 ns fast | -0.065 to +0.065, -0.031 to +0.025 ns | lane skew table |
| Lane-to-lane skew | 0.5 ns | 0.077 ns slow, 0.032 ns fast | 0.077, 0.033 ns | lane skew table |
| Static IR drop per rail (block share of 3%) | 1.5% | 0.062%, fed at the assumed TopMetal2 crossings | 0.060% | sign-off ir |
| Link use on the sustained workload | >= 95% | 100% | same | testbench |
| Regional read to its first link symbol | 9 core + 28 link cycles (425 ns) | 319.6 ns | same | testbench |
| Regional read under load, no other regional read waiting | at most 5,400 ns, a derived bound (specification, section 6) | 4,169.4 ns, largest seen | same | testbench |
| Die area at the RTL freeze | 3,800,000 um2 | 3,791,690 um2 (4,305.12 x 880.74 um, fixed) | same | sign-off goals |
| Outline and starting utilization | about 5:1, 52% | core 4,284.96 x 858.06 um (5.0:1), 52.1% after routing | 52.0% after routing | utilization script |
| Signal layers / supply layers | Metal1-Metal5 / TopMetal1 | as limited, nothing on TopMetal2 | same | sign-off routing and LEF check |
| Cells | at most 62,000 | 29,178 synthesized, 41,034 placed | 29,263, 41,268 | synthesis and sign-off |
| Spare cells | about 1% of the standard-cell area | 74 clusters, 666 cells, 8,996 um2 (0.97%), all free | same plan, 0.97% | floorplan check and utilization script |
| Global routing before detailed routing | no overflow | none, with the clock rule and the shield | none | flow |
| DRC and LVS (kit decks) | no marker, clean | no marker, clean | same | sign-off |
| DRC, the kit's extra rules, once on the layout | no marker | no marker (862 rules, 81 min on four jobs) | no marker (862 rules) | sign-off drc with the extra rules |
| Coverage, lines and branches | 90% | 100% and 100% | same | sign-off |
| Mutants caught, all and control | 85% and 70% | 93% (28 of 30) and 100% (20 of 20) | same | sign-off |
| Timing views against flat timing, func and shift | 30 ps | func +4.7 / +4.0 ps, shift -13.9 / +4.0 ps (slow / fast) | +2.6 / +5.6, -3.6 / +2.5 ps | view check |

## Releases

A release is named by its commit. The commits after efee7d2 add the verdicts of its release run and touch the documents only.

| Release | Commit | Run record | Verdict | Masks changed |
|---|---|---|---|---|
| 1.0 | 4435d5c | [runs/08_release.rst](runs/08_release.rst) | SIGNOFF PASS, 30 checks; release bars passed with nothing open; hand-off passed | all (first layout) |
| 1.1 | b8aff8a | [runs/09_release.rst](runs/09_release.rst) | SIGNOFF PASS, 30 checks; release bars passed with nothing open; hand-off passed; the kit's extra DRC rules clean once | all (new layout) |
| 1.2 | 6d03170 | [runs/10_eco.rst](runs/10_eco.rst) | SIGNOFF PASS for 1.1 (30 checks) and for the ECO (31 checks, record included), project checks passed on both layouts; release bars of the ECO passed with nothing open; hand-off passed with the LEF of 1.1 | Metal1 to Metal5 and Via1 to Via4; base layers, TopVia1 and TopMetal1 unchanged |
| 1.3 | 624754e | [runs/12_release.rst](runs/12_release.rst) | SIGNOFF PASS, 30 checks (goals and record included), project checks passed; release bars passed with nothing open; hand-off passed with the LEF pins and size of 1.2; the kit's extra DRC rules clean once | all (new layout, same outline and pins) |
| 1.4 | 2f55f7b | [runs/13_release.rst](runs/13_release.rst) | SIGNOFF PASS, 30 checks (goals and record included), project checks passed with the crosstalk estimate; release bars passed with nothing open; hand-off passed with the LEF pins and size of 1.2; the kit's extra DRC rules clean once | all (new layout, same outline and pins) |
| 1.5 | efee7d2 | [runs/14_release.rst](runs/14_release.rst) | SIGNOFF PASS, 30 checks (goals and record included), project checks passed with the crosstalk estimate; release bars passed with nothing open; hand-off passed with the LEF pins and size of 1.2; the kit's extra DRC rules clean once | all (new layout, same outline and pins) |

## State

Closed:

- Release 1.5 (efee7d2) passed sign-off (30 checks), project checks with the crosstalk estimate, hand-off and release bars in a clean clone, and CI (run 14).
- A packet queue starts a packet only with 34 free entries counted with the word in flight, so no packet is lost at QUEUE_DEPTH 35 to 48 (`make bench-queue-depth`, run 14).
- A waiting regional read is started ahead of every waiting full read, and its packet is sent ahead of every full packet whose start word is not yet in link_fifo (test=priority, run 14).
- The reasons of the ring crossing bounds state that the last field bit launches with its toggle and that the bound must stay below two periods of the receiving clock.
- The crosstalk estimate passes in func and shift at slow and fast (run 14), and with coupling off it equals the plain reading to the picosecond (run 13).
- Every core_clk and link_clk net above the leaf level carries the double-spacing rule (`make clock-rules`), and fwd_clk is shielded to the die edge.
- Releases 1.1 to 1.4 are rebuilt and signed off from their own commits ([doc/build.rst](doc/build.rst)).

Open or not checked:

- The crosstalk figures are an estimate of the layout tool's coupling model, which moves no clock edge, so what the clock rule gains shows only as coupled capacitance (run 13).
- Glitch noise is not checked: no installed tool reports it on the routed block, and the kit's Liberty has no noise data ([doc/integration.rst](doc/integration.rst), section 13).
- Couplings to the chip's wires over and beside the block are not in the estimate or the hand-off SPEF.
- The estimate's figures end at +0.005 ns (setup, func slow), +0.002 ns (hold, func fast) and +0.004 ns (hold, shift fast), since the ECO mends them with no margin (run 14).
- Power is an estimate, from the kit's SRAM views and activity without delays (run 14).
- 567 hold cells stay on the SRAM data inputs, which need up to 1 ns of hold at slow, as the SRAM clocks may run ahead by only about 0.45 ns (run 14).
- The scan_en and core reset trees (1,146 and 890 buffers, run 14) are sized by the fanout limit of 8.
- The triplicated strip mask of config_regs stays ungated by design.
- A link reset loses every packet held whole in link_fifo (Interface, section 9), as `make link-reset` checks.
- Under load a regional read waits for the full packet whose start word is in link_fifo and the words ahead of it, so its latency is bounded by 5,400 ns in place of 425 ns (Specification, section 6). The largest seen is 4,169 ns (run 14).
- A regional read taken while the builder builds a full packet waits for that build, and the link can idle meanwhile once link_fifo runs dry (by reasoning, run 14). The sustained workload still keeps the link 100% busy.
- Three mutants survive, as no input reaches an output through them ([tb/pending](tb/pending)). A mutant of the room flag's in-flight term would also survive the sign-off bench, which builds QUEUE_DEPTH 34 only, and is caught by `make bench-queue-depth` (run 14).
- The density rules were not run, and metal fill is left to the chip.
- IR drop assumes TopMetal2 straps every 100 um per net ([doc/integration.rst](doc/integration.rst)).

## Use

| Target | What it does |
|---|---|
| `make ci` | the test command of CI, counting steps passed and failed |
| `make function` | the sign-off's function checks, coverage and mutants |
| `make flow` | the layout flow to GDS, views and picture |
| `make signoff` | the flow, the sign-off command and the project's checks |
| `make handoff` | the views of the layout, after the LEF pin check |
| `make project-checks` | the project's own checks |
| `make crosstalk` | the crosstalk estimate, not part of the sign-off |
| `make clock-rules` | the routing rule of every clock net above the leaf level |

## Tools

The project needs the machine's `signoff` command, and only SIGNOFF PASS
signs the block off. The team's four tools and the steps they run are listed in
[tools/README.rst](tools/README.rst). OpenROAD, KLayout, Verilator and rumur do
the rest, on the IHP SG13G2 PDK under `$PDK_ROOT`.

## Building

[doc/build.rst](doc/build.rst) gives the rebuild of earlier releases, every
make target and the folders.
