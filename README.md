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
service strip (south), with the link at the east end. Release 1.2 adds the
link state to the STATUS register as a metal-only change of release 1.1, on
its spare cells.

![rdo_core after routing](doc/layout.png)

The picture shows the routed block of release 1.2 (run 10), drawn by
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

Release 1.2 was built from the database of 1.1 by the ECO in
eco/status_link_up/ of commit 6d03170: a patch of the RTL and one of the
testbench, which make applied to a copy in the build folder, and a Tcl stage
that wired six spare cells on the routed 1.1 layout. rtl/, tb/,
constraints/ and flow/ are those of 1.1, so `make` still builds the 1.1
database exactly, and 1.1 stays buildable and signed off from its own commit.
Of the 74 spare clusters, 69 are left wholly free, and 660 of the 666 spare
cells.

### Rebuilding releases 1.1 and 1.2

Each release is rebuilt from its own commit, in a clean clone next to the
locked limits and with an empty build folder. A clone of b8aff8a gives
release 1.1 with `make signoff` and then `make handoff`. A clone of 6d03170
gives release 1.2 with the same two targets: its `make signoff` rebuilds and
signs off the 1.1 layout, then builds the ECO on that database and signs off
the ECO's configuration with the project's checks, and its `make handoff`
writes the views of the ECO layout. The current sources rebuild neither,
because the function of 1.2 is now in the RTL.

## Targets and results

The table below gives each target of the specification against the figure
measured on the layout of release 1.2 in run 10: the sign-off command on the
ECO's configuration, then `make handoff`, from the same build as `make
signoff`. The figures come from the sign-off command and from the project's
own checks on the ECO layout. Where release 1.2 changes nothing, they equal
those of release 1.1 in run 09.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, func, slow/typ/fast, 5% OCV, 0.25 ns uncertainty | 8.333 ns, slack >= 0 | worst +1.264 ns (latency pipeline SRAM to its pin register, slow) | sign-off, run 10 |
| Setup, every clock, func and shift (shift and capture), three corners | slack >= 0 | worst +0.265 ns (lane window against fwd_clk, slow); shift mode +5.93 ns | sign-off, run 10 |
| Hold, every clock, func and shift (shift and capture), three corners | slack >= 0 | worst +0.145 ns (fast, both modes) | sign-off, run 10 |
| STATUS bit 9, new paths into its read data register | slack >= 0 | setup +2.377 ns (slow), hold +0.508 ns (fast); link_up through four spare repeaters +3.384 ns | sign-off and ECO path report, run 10 |
| Metal-only change: cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | sign-off frozen, run 10 |
| Metal-only change: nets rerouted | 16 (the touched nets) | 16 | sign-off frozen, run 10 |
| Metal-only change: LEF of the block | equal to 1.1 | equal, byte for byte | hand-off, run 10 |
| core_clk insertion / skew, slow and fast | 2.7 ns / 0.6 ns | 1.765 / 0.578 ns slow, 0.789 / 0.292 ns fast | clock report, run 10 |
| link_clk insertion / skew, slow and fast | 3.5 ns / 0.5 ns | 0.483 / 0.013 ns slow, 0.211 / 0.010 ns fast | clock report, run 10 |
| Port registers from the mean clock arrival | 500 ps (with macros) | 71 ps | sign-off clocks, run 10 |
| Clock pin slew, typical | 150 ps | 66 ps | sign-off clocks, run 10 |
| Each lane against the rising fwd_clk edge at the pins | within +/-0.35 ns | -0.064 to +0.082 ns slow, -0.032 to +0.032 ns fast | lane skew table, run 10 |
| Lane-to-lane skew | 0.5 ns | 0.080 ns slow, 0.034 ns fast | lane skew table, run 10 |
| Static IR drop per rail (block share of 3%) | 1.5% | 0.054%, fed at the assumed TopMetal2 crossings | sign-off ir, run 10 |
| Link use on the sustained workload | >= 95% | 100% | testbench, run 10 |
| Regional read to its first link symbol | 9 core + 28 link cycles (425 ns) | 319.6 ns | testbench, run 10 |
| Regional read with the full-read queue and low packet queue full | recorded, no target | 4,169.4 ns | testbench, run 10 |
| Die area at the RTL freeze | 3,800,000 um2 | 3,791,690 um2 (4,305.12 x 880.74 um, fixed) | sign-off goals, run 10 |
| Outline and starting utilization | about 5:1, 52% | core 4,284.96 x 858.06 um (5.0:1), 51.8% at the floorplan, 55.8% after routing | utilization script, run 10 |
| Signal layers / supply layers | Metal1-Metal5 / TopMetal1 | as limited, nothing on TopMetal2 | sign-off routing and LEF check, run 10 |
| Cells | about 31,000 (estimate), at most 62,000 | 43,202 synthesized for the layout (43,077 for the patched RTL), 57,604 placed | synthesis and sign-off, run 10 |
| Spare cells | about 1% of the standard-cell area | 74 clusters, 666 cells (1.16% of the placed cells), 8,996 um2 (0.84% of the cell area); 6 used by release 1.2 | floorplan check and utilization script, run 10 |
| Global routing before detailed routing | no overflow | none | flow, run 09 |
| DRC and LVS (kit decks) | no marker, clean | no marker, clean | sign-off, run 10 |
| DRC, the kit's extra rules, once | no marker | no marker (272 extra rules, 155 min, on the 1.1 layout) | sign-off drc with the extra rules, run 09 |
| Coverage, lines and branches | 90% | 100% and 100% | sign-off, run 10 |
| Mutants caught, all and control | 85% and 70% | 90% and 100% | sign-off, run 10 |
| Timing views against flat timing, func and shift | 30 ps | func +8.9 / +14.1 ps, shift -10.9 / +3.2 ps (slow / fast) | view check, run 10 |
| Power on the sustained workload (estimate, typical corner) | none | 92.3 mW | sign-off power, run 10 |

The record of run 10 is [runs/10_eco.rst](runs/10_eco.rst), with the
equation of the change, the spares used, the masks that changed and a table
against run 09. The sign-off figures of both configurations are kept in
[runs/signoff.csv](runs/signoff.csv), which the command's record check
compares with every later run. The power figure rests on the kit's SRAM
views and on activity without cell delays, so it is an estimate.

## State

Release 1.2 is the metal-only ECO of release 1.1 that adds link up to STATUS.
It is commit 6d03170. From a clean checkout of it next to the locked
limits, `make signoff` gave SIGNOFF PASS for 1.1 and for the ECO's
configuration (signoff/rdo_core_eco.toml of that commit), with the project's
checks passing on both layouts, `make handoff` passed with the LEF of 1.1, and `signoff
run --release` on the ECO's configuration passed with nothing open (run 10).
No cell is added, removed, moved or resized, and the 16 touched nets are
rerouted. Release 1.1 stays signed off from its own commit
b8aff8a, and `make` still builds its database exactly. The RTL of 1.1 was
frozen at commit 037aec8, and its one later change (commit ee1f0dd, review
cases S4, R17 and R18) came before 1.0. The change of 1.2 was a patch of that
RTL in eco/status_link_up/ of commit 6d03170.

What stays open, or was not checked:

- Metal5 and Via4 change in release 1.2 by two Via4 stacks and 35 um of
  Metal5 on link_up's new branch, because the router reroutes a net in full
  once its layers are bounded, and link_up carries Metal5 wire
  ([runs/10_eco.rst](runs/10_eco.rst)). Nine masks change in all.
- After a link reset, a whole packet already in link_fifo is sent and the
  partly moved packet behind it is dropped, which the interface (section 9)
  does not state. The bench matches lost packets only at the head of the
  queue. Both wait to be tightened.
- The mutant draw of release 1.2 placed no mutant in the new logic, and a
  lost reset of the core side's copy of the link flag cannot be seen at the
  ports.
- The synthesized cell count is 43,202, about 39% over the plan's estimate,
  because of the tag table and the packet queues in flip-flops
  ([runs/01_first_synthesis.rst](runs/01_first_synthesis.rst)). QUEUE_DEPTH
  is 34, the smallest depth that holds one largest packet.
- Three mutants of the full draw survive because no input reaches an output
  through them; each is listed with its reason in [tb/pending](tb/pending).
- The kit's density rules were not run, and metal fill is left to the chip.
- The IR drop figure assumes the chip's TopMetal2 straps every 100 um for
  each net ([doc/integration.rst](doc/integration.rst)).
- The flow's SPEF has 3.4% more capacitance than sign-off's extraction
  (median over nets), and the flow times setup pessimistically, so the SRAM
  clock pins are held earlier than sign-off needs.
- The core_clk skew at slow is 0.578 ns, 22 ps inside its limit of 0.6 ns
  (0.522 ns in 1.0), since the strip mask votes moved into the hit band.
- A regional read waits for a full packet already on the link, so under load
  its latency is not bounded by the 425 ns target (4,169 ns measured with a
  largest full packet in progress).
- 13,785 repair buffers and delay cells (121,532 um2) remain, half of them
  fanout trees of the timing-driven placement; run 09 breaks them down by
  cause and region as the baseline for a later recovery of area and power.
- One round of repair on the routed design reroutes its nets with 2 gcell
  edges over the adjusted capacity, each with free tracks; detailed routing
  ends with no violation.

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
| `make handoff` | the views of the layout in `build/flow/`, after `make lef-pins-check`: GDS, checked LEF, Liberty of both modes, netlist, SPEF and stand-alone constraints for each corner, skew table and pin table in `build/handoff/`, with a manifest |
| `make lef-pins-check` | the size and pin shapes of `build/flow/6_final.lef` against those of release 1.2 ([doc/rdo_core_pins_1.2.txt](doc/rdo_core_pins_1.2.txt)), which chip integration requires |
| `make views`, `make view-check`, `make handoff-sdc` | the timing views, their check against flat timing, and the hand-off constraints |
| `make pin-table` | the pin table of the integration notes, from the LEF |
| `make bench`, `make bench-sim`, `make bench-upset` | the testbench in Verilator and in the simulator, and the upset test |
| `make project-checks` | triplicated register count, reset and scan shift simulations, clock report, lane skew table, utilization |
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
| tests/cases/ | the bad inputs that each of the project's checks is seen to fail on |
| tools/ | everything that names the team's tools |
