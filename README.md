# rdo_core

rdo_core is the digital core of a 256-strip binary readout chip on IHP SG13G2.
It samples the discriminators at each 40 MHz bunch crossing, holds 512
crossings in four 512x64 SRAMs, keeps 128 triggered events in four 256x32
two-port SRAMs, and sends their clusters to the hub chip over four 8b/10b lanes
with a forwarded clock. A register ring configures it. The block is flat, about
29,000 cells and eight SRAMs in a 4.3 by 0.88 mm strip. Release 1.4 adds a
crosstalk estimate and its repair, spaced upper clock nets and a shielded
fwd_clk to the function of release 1.3, on a new layout.

![rdo_core after routing](doc/layout.png)

The picture shows the routed block of release 1.4 from run 13.

## Targets and results

The figures were measured on release 1.4 in run 13 (sign-off with
`--record`, project checks and `make handoff` on one build of commit
558c07f), with release 1.3's from run 12. The crosstalk figures are
the project's estimate (`make crosstalk`), not part of the sign-off.

| Target (specification) | Limit | Release 1.4 | Release 1.3 | Source |
|---|---|---|---|---|
| Crosstalk estimate, setup and hold, func and shift, slow and fast | slack >= 0 | setup +0.029 ns (func slow), hold +0.001 ns (func fast), +0.003 ns (shift fast) | setup -1.798 ns, hold -0.253 ns (slow), -0.130 ns (fast) | crosstalk estimate, runs 13 and 12 |
| Crosstalk estimate, lanes against fwd_clk and lane-to-lane skew | +/-0.35 ns, 0.5 ns | -0.084 to +0.075 ns, 0.106 ns slow; -0.042 to +0.028 ns, 0.047 ns fast | -0.074 to +0.082, 0.104 ns slow | crosstalk estimate, runs 13 and 12 |
| Power on the sustained workload (estimate, typical corner) | at most 61.5 mW | 58.6 mW | 60.2 mW | sign-off power and goals |
| Standard-cell area | at most 940,000 um2 | 927,329 um2 | 930,862 um2 | sign-off goals |
| Repair buffers and delay cells | at most 10,000 | 9,650 (78,025 um2) | 8,792 (67,156 um2) | utilization script |
| LEF size and pins | equal to release 1.2 | equal | equal | `make lef-pins-check` |
| Setup, every clock, func and shift, three corners, gating checks included | slack >= 0 | +0.273 ns (lane window, slow); core_clk +1.125 ns; shift +5.95 ns | +0.266 ns; core_clk +0.740 ns | sign-off |
| Hold, every clock, func and shift, three corners | slack >= 0 | +0.087 ns (scan_in[6] to the link ready flag, fast) | +0.061 ns | sign-off |
| core_clk insertion / skew, slow and fast | 2.7 ns / 0.6 ns | 2.105 / 0.432 ns slow, 0.942 / 0.208 ns fast | 2.307 / 0.492, 1.029 / 0.243 ns | clock report |
| link_clk insertion / skew, slow and fast | 3.5 ns / 0.5 ns | 0.437 / 0.019 ns slow, 0.193 / 0.010 ns fast | 0.495 / 0.034, 0.215 / 0.017 ns | clock report |
| Port registers from the mean clock arrival | 500 ps (with macros) | 88 ps | 88 ps | sign-off clocks |
| Clock pin slew, typical | 150 ps | 81 ps | 81 ps | sign-off clocks |
| Each lane against the rising fwd_clk edge at the pins | within +/-0.35 ns | -0.065 to +0.065 ns slow, -0.031 to +0.025 ns fast | -0.064 to +0.081, -0.032 to +0.032 ns | lane skew table |
| Lane-to-lane skew | 0.5 ns | 0.077 ns slow, 0.033 ns fast | 0.080, 0.034 ns | lane skew table |
| Static IR drop per rail (block share of 3%) | 1.5% | 0.060%, fed at the assumed TopMetal2 crossings | 0.079% | sign-off ir |
| Link use on the sustained workload | >= 95% | 100% | same | testbench |
| Regional read to its first link symbol | 9 core + 28 link cycles (425 ns) | 319.6 ns | same | testbench |
| Regional read under load, no other regional read waiting | at most 5,400 ns, a derived bound (specification, section 6) | 4,169.4 ns, largest seen | same | testbench |
| Die area at the RTL freeze | 3,800,000 um2 | 3,791,690 um2 (4,305.12 x 880.74 um, fixed) | same | sign-off goals |
| Outline and starting utilization | about 5:1, 52% | core 4,284.96 x 858.06 um (5.0:1), 52.0% after routing | 52.1% after routing | utilization script |
| Signal layers / supply layers | Metal1-Metal5 / TopMetal1 | as limited, nothing on TopMetal2 | same | sign-off routing and LEF check |
| Cells | at most 62,000 | 29,263 synthesized, 41,268 placed | 29,263, 42,127 | synthesis and sign-off |
| Spare cells | about 1% of the standard-cell area | 74 clusters, 666 cells, 8,996 um2 (0.97%), all free | same plan, 0.97% | floorplan check and utilization script |
| Global routing before detailed routing | no overflow | none, with the clock rule and the shield | none | flow |
| DRC and LVS (kit decks) | no marker, clean | no marker, clean | same | sign-off |
| DRC, the kit's extra rules, once on the layout | no marker | no marker (862 rules, 130 min on four jobs) | no marker | sign-off drc with the extra rules |
| Coverage, lines and branches | 90% | 100% and 100% | same | sign-off |
| Mutants caught, all and control | 85% and 70% | 93% (28 of 30) and 100% (20 of 20) | same | sign-off |
| Timing views against flat timing, func and shift | 30 ps | func +2.6 / +5.6 ps, shift -3.6 / +2.5 ps (slow / fast) | +3.0 / +3.6, +3.0 / +3.2 ps | view check |

## Releases

A release is named by its commit. The commits after 2f55f7b touch the documents and move one option of the ECO's hold repair into the tool hooks, with a DEF equal byte for byte to that of release 1.4.

| Release | Commit | Run record | Verdict | Masks changed |
|---|---|---|---|---|
| 1.0 | 4435d5c | [runs/08_release.rst](runs/08_release.rst) | SIGNOFF PASS, 30 checks; release bars passed with nothing open; hand-off passed | all (first layout) |
| 1.1 | b8aff8a | [runs/09_release.rst](runs/09_release.rst) | SIGNOFF PASS, 30 checks; release bars passed with nothing open; hand-off passed; the kit's extra DRC rules clean once | all (new layout) |
| 1.2 | 6d03170 | [runs/10_eco.rst](runs/10_eco.rst) | SIGNOFF PASS for 1.1 (30 checks) and for the ECO (31 checks, record included), project checks passed on both layouts; release bars of the ECO passed with nothing open; hand-off passed with the LEF of 1.1 | Metal1 to Metal5 and Via1 to Via4; base layers, TopVia1 and TopMetal1 unchanged |
| 1.3 | 624754e | [runs/12_release.rst](runs/12_release.rst) | SIGNOFF PASS, 30 checks (goals and record included), project checks passed; release bars passed with nothing open; hand-off passed with the LEF pins and size of 1.2; the kit's extra DRC rules clean once | all (new layout, same outline and pins) |
| 1.4 | 2f55f7b | [runs/13_release.rst](runs/13_release.rst) | SIGNOFF PASS, 30 checks (goals and record included), project checks passed with the crosstalk estimate; release bars passed with nothing open; hand-off passed with the LEF pins and size of 1.2; the kit's extra DRC rules clean once | all (new layout, same outline and pins) |

## State

Closed:

- Release 1.4 (2f55f7b) passed sign-off (30 checks), project checks with the crosstalk estimate, hand-off and release bars in a clean clone, and CI (run 13).
- The crosstalk estimate passes in func and shift at slow and fast, and with coupling off it equals the plain reading to the picosecond in 120 figures (run 13).
- Every core_clk and link_clk net above the leaf level carries the double-spacing rule (`make clock-rules`), and fwd_clk is shielded to the die edge.
- Releases 1.1, 1.2 and 1.3 stay buildable and signed off from their own commits ([doc/build.rst](doc/build.rst)).

Open or not checked:

- The crosstalk figures are an estimate of the layout tool's coupling model, which moves no clock edge, so what the clock rule gains shows only as coupled capacitance (run 13).
- Glitch noise is not checked: no installed tool reports it on the routed block, and the kit's Liberty has no noise data ([doc/integration.rst](doc/integration.rst), section 13).
- Couplings to the chip's wires over and beside the block are not in the estimate or the hand-off SPEF.
- The estimate's hold figures end at +0.001 ns (func fast) and +0.003 ns (shift fast), since the ECO mends hold with no margin (run 13).
- Power is an estimate, from the kit's SRAM views and activity without delays (run 13).
- 591 hold cells stay on the SRAM data inputs, which need up to 1 ns of hold at slow, as the SRAM clocks may run ahead by only about 0.4 ns (run 13).
- The scan_en and core reset trees (1,237 and 797 buffers, run 13) are sized by the fanout limit of 8.
- The triplicated strip mask of config_regs stays ungated by design.
- A link reset loses every packet held whole in link_fifo (Interface, section 9), as `make link-reset` checks.
- Under load a regional read waits for the full packet whose start word is in link_fifo and the words ahead of it, so its latency is bounded by 5,400 ns in place of 425 ns (Specification, section 6). The largest seen is 4,169 ns (run 13).
- Three mutants survive, as no input reaches an output through them ([tb/pending](tb/pending)).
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
