# Ferrara-CCE

Ferrara-CCE is the congestion-control rate engine of one 200G port of an 800G
RDMA NIC. For every acknowledgment it compares the in-band telemetry of up to
five hops with that of the flow's previous acknowledgment, finds the
bottleneck, smooths the flow's utilization and sends a new congestion window,
one acknowledgment every two cycles at 900 MHz. It is hardened in ASAP7 as one
L-shaped macro, `ferrara_cce`, with 512 flow contexts in six 256x128 SRAMs.

Release 1.2 of the block is signed off by run 21 (runs/021_release_1_2.rst).
It sizes the ECO's clock gates for the clock pin slew sought for release
1.1, and corrects the interface specification's commit-gap and boot figures.
`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` ran on 2026-12-25 in a
fresh clone with an empty build folder and built every stage at 8 threads,
in 3 hours 16 minutes. It began at commit 602a8a3, and the clone moved to
commit 9760bc7 during global routing; the two differ only in the ECO's clock
gate threshold and the interface specification, which no earlier stage
reads. Up to the ECO it repeated run 20's figures exactly. It ended
`SIGNOFF PASS ferrara_cce: 28 passed` (not applicable: frozen, antenna,
rebuilt, levels, faults, record), with every own check passing. The table
below gives its figures. Release 1.2 reaches the 55 ps of clock pin slew
sought, but not the 320 ps of clock insertion (open items below).

![Routed block of run 21 (M4 and M6)](runs/pictures/route_run21.png)

## RTL freeze

The RTL is frozen at commit 0ac23e3; later RTL changes need a reason from a
report, a review or a failing test. At that commit synthesis gave 110,807
standard cells and 22,149.8 um2 of cell area, of which the six SRAM macros
are 8,426.9 um2 (run 11). The one change since, the drop-count handshake
under a core reset (commit 7ea0a70, after the testbench run `drop_reset`
and the own check `make drop-check` failed on it), gives 111,064 standard
cells and 22,181.0 um2 (runs 20 and 21). The outline stays that of the freeze. The 54%
starting utilization gives the L outline:

| Figure | Value |
|---|---|
| Bounding box, W x H | 318.60 x 159.30 um (50,753 um2) |
| L die area | 43,647.6 um2 |
| Notch, northeast corner | 111.51 x 63.72 um |
| Starting utilization over the L core | 53.5% (54.4% after placement, runs 13 and 14) |

## Targets and results

Each figure names the run that gave it; the runs are listed in
[runs/runs.rst](runs/runs.rst), and the sign-off's figures of the last full
run are in [runs/signoff.csv](runs/signoff.csv). Run 21 is the build
described above; every figure below comes from its `make signoff`, its
sign-off and own checks, at commit 9760bc7 for the ECO and later stages.
`signoff run --release` then passed on the same build (section Release 1.2),
and its report replaced the first run's, so the sign-off figures that the
first run's console did not print (hold at TT and SS, port register skew,
worst slew and load, coverage, IR drop, routed nets) are read from the
release run's report of the same build.

| Target | Limit | Figure | Run, commit |
|---|---|---|---|
| Throughput | 500 ACKs per 1,000 cycles | 500 | sign-off bench, run 21, 9760bc7 |
| Latency, ACK register to update register | at most 48 cycles | 40 | sign-off bench, run 21, 9760bc7 |
| Bench, 12 runs against the reference model | all pass | 16 of 16 items pass | sign-off, run 21, 9760bc7 |
| Gate-level simulation, synthesized and final netlists | all pass | 24 of 24 | sign-off, run 21, 9760bc7 |
| Line and branch coverage | 90% | 99.2% lines, 98.9% branches | sign-off, run 21, 9760bc7 |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | sign-off, run 21, 9760bc7 |
| Equivalence, RTL and netlist checks, crossings, structure | pass | pass | sign-off, run 21, 9760bc7 |
| Drop count across core resets | read 0 during a reset, count unchanged under its sample | passes, 1,600 resets | `make drop-check`, run 21 |
| Core clock setup at 1.111 ns, SS 0.63 V 100 C, extracted | WNS >= 0 | +16.2 ps | sign-off, run 21, 9760bc7 |
| Hold, func and scan shift, every corner | >= 0 | +12.1 ps worst (FF, both modes); +20.2 ps at TT, +29.6 ps at SS | sign-off, run 21, 9760bc7 |
| Clock insertion, clk, from the west pin | at most 350 ps | 331.9 ps SS, 262.0 TT, 225.0 FF (latest late arrival, 5% derate); release 1.1 sought 320 ps at SS | `make clock-report`, run 21 |
| Clock skew over all sinks, SRAM clock pins included | at most 80 ps | 42.8 ps SS, 35.7 TT, 32.6 FF | `make clock-report`, run 21 |
| Port register skew, clk | at most 55.6 ps | 17.3 ps at SS | sign-off, run 21, 9760bc7 |
| pclk insertion and skew | 350 ps, 80 ps | 205.0 ps, 26.1 ps at SS | `make clock-report`, run 21 |
| Clock pin slew at TT | at most 60 ps | 54.35 ps (run 20: 59.24 ps), under the 55 ps sought for release 1.1 | `make clock-report`, run 21 |
| Clock insertion path, stages at SS | record | pin to root 66.3 ps, tree 166.4, leaf 54.0, clock gate 43.3, sink wire 2.0 | `make clock-report`, run 21 |
| Slew, capacitance and fanout at every corner | Liberty limits | none over; worst slew 281.9 ps at SS and 241.4 ps at FF (limit 320 ps), worst load 18.53 fF (limit 23.04 fF) | sign-off, run 21, 9760bc7 |
| Buffer at every switching port | all ports | passes | sign-off, run 21, 9760bc7 |
| Scan chains | 8, balanced within 5% | 8 chains, 13,972 stages; shift simulation of 3,510 cycles passes on the final netlist | `make scan-sim`, run 21 |
| Reset X check | no unknown control output | passes | `make xcheck`, run 21 |
| Synthesized cells | about 49,000 (estimate), planned 98,000, size check at 1.5 times | 111,064 (104,679 without buffers and ties) | sign-off size check passes, run 21 |
| SLVT share | at most 32% of cells | 15.4% of 125,936 | `make vt-share`, run 21 |
| Static IR drop | at most 3% per rail | 0.59% VDD, 0.59% VSS | sign-off ir, run 21, 9760bc7 |
| Power at the workload | none | 55.9 mW at TT | sign-off power, run 21, 9760bc7 |
| Routing | M1 to M7 signals, grid on M8 and M9 | passes: 0 of 126,945 signal nets open, 0 shorts, 607,768 um of wire | sign-off routing, run 21, 9760bc7 |
| DRC | no class beyond a stock block's | passes | sign-off drc, run 21, 9760bc7 |
| LVS | clean | passes (no device extraction: the kit has no LVS deck) | sign-off lvs, run 21, 9760bc7 |
| Antennas | repaired | not judged: the kit has no antenna rules | sign-off, run 21 |
| Liberty models against the routed block | within 10 ps | 1,024 figures a corner (func), 1,036 (shift), largest difference 0.7 ps | `make check-views`, run 21 |
| Stacked copies, seam of two copies | no new DRC marker, contact or supply short | 0 new markers of 64,248, 0 contacts, 0 shorts, nearest shapes 0.945 um (M2) | `make stack-check`, run 21 |
| Outline, fixed at RTL freeze | die area 50,745 to 50,760 um2 | 50,753 um2 (318.60 x 159.30 um) | sign-off goals, run 21, 9760bc7 |
| Cell density by floorplan region | record | 46.4% over all rows after placement, 32.3% under the notch; 51.1% and 37.5% on the final block | `make region-density`, `make region-density-final`, run 21 |
| Continuous integration time | 20 minutes | 16.0 minutes with 4 threads in a fresh clone with an empty HOME, beside run 21's 8-thread flow (9760bc7); 22.0 minutes with 12 threads alone at 84c91de, every step about 1.5 times slower than in the first run, synthesis included, so the 20 minutes are not held on every run | CI |

What is open, and why:

- **Clock insertion sought for release 1.1** (pending row
  `clock_insertion_320ps` in signoff/pending): 331.9 ps at SS against the
  320 ps sought (run 21; run 20: 333.6 ps; release 1.0: 348.6 ps). The
  clock pin slew sought with it, 55 ps at TT, is met since run 21 (54.35
  ps), by the ECO's sizing of the clock gates. Three trees missed 320 ps.
  Run 20's tree (trunk without its repeater at the root, 338.1 ps on
  placement estimates) routed and is the tree of runs 20 and 21. Trees with
  gate clusters of 14 within 35 um and BUFx16f levels read 317.9 ps (trial
  G) and 326.8 ps (trial H) on placement estimates in run 19, and 318.9 ps
  (trial H) on run 20's placement, but none finished global routing: G and
  C stopped on congestion (GRT-0232) after over 4,000 hold buffers, and H's
  last route in run 20 had not ended after 55 minutes, after 5,078 hold
  buffers. What limits them is hold at the ACK input registers and the SRAM
  pins, whose clocks move against the input ports' reference and the
  launching registers when the gate tree gets faster
  (runs/019_tree_trials.rst, runs/020_release_1_1.rst). Sizing the clock
  gates on the routed block does not reach it either: with every gate whose
  registers arrive after 314 ps made an ICGx3, run 20's block read 328.6 ps,
  and the register tree's balance chain, which the tree stage lengthens to
  match the gated registers, then set the latest arrival
  (runs/021_release_1_2.rst). A next tree would have to give the ACK input
  registers their own early branch and shorten that chain together.
- **Floorplan**: the region guides hold weakly, and the area under the notch
  is lightly used (32.3% cell density after placement in runs 20 and 21, against
  46.4% over all rows). A placement trial at a density of 0.54 (run 18) filled it to 44%
  but raised the clock insertion by 9.9 ps on estimates, beyond the limit,
  so it was not routed. The specification's floorplan section describes the
  placement as built, and review row R12 is closed on run 18.
- **Run 15b**: a Vt swap after the ECO cleared run 15's slew miss but broke
  the final GDS (22 wires missing, thousands of DRC markers). Its cause was
  not found. The stage was withdrawn and nothing ships with it; the slew
  fix went into the ECO instead (runs/015_rebuild.rst).
- **Timing views**: each corner and mode has a late and an early Liberty
  model, and the early one must be read as the minimum library (integration
  notes). The shift-mode models are written without the mode's case
  analysis, since OpenSTA passes no clock through a clock gate whose SE pin
  is held at 1, so they also carry arcs for the scan controls.
- The cell count is more than twice the estimate because ASAP7's
  speed-mapped arithmetic uses many small cells, and the five lanes with
  their dividers hold 62% of them. It is above the planned 98,000
  synthesized cells, within the 1.5 times that the sign-off's size check
  allows. The planned size in the specification was corrected from run 1.
- Stacked copies: DRC, contacts, supply nets and spacing at the seam pass on
  run 21's GDS (`make stack-check`, 0 new markers of 64,248, nearest shapes 0.945 um apart on M2);
  LVS of a pair was not run, since the kit has no LVS deck (review row R18).
  Antennas are not judged, since the kit has no antenna rules.
- Two mutant survivors stay listed with their reasoning (Ferrara-CCE
  Verification).
- No ECO script or metal patch of an earlier release fell out of use:
  `flow/eco.tcl` runs in every build, and run 21 needed no other change to
  its layout.
- The lock of the testbench was lifted after release 1.0. Run 21's clone lay
  beside the working checkout, and its `lock` check passed (3 of 3 items).

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `.ci/run` calls it |
| `make function` | lock, design, bench, coverage and mutants by `signoff` |
| `make xcheck` | four-state reset run in Icarus |
| `make place` | synthesis, floorplan and placement under `build/flow` |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make region-density` | cell density of each floorplan region and each unit's share in its guide, on the placed database (`region-density-final` on the final block) |
| `make early` | `signoff run --early` on the placed database |
| `make finish` | clock tree, routing, fill, final report and GDS |
| `make eco` | timing, slew and scan shift hold repair on the routed block, final report and GDS (flow variant `eco`) |
| `make views` | late and early Liberty models of both modes at SS, TT and FF, SPEF, LEF, netlist and the SDC of each mode of the final block |
| `make handoff` | the hand-off folder `build/handoff` from the views: LEF, GDS, netlist, models, SPEF, SDC, pin table, specification and model (section Hand-off) |
| `make check-views` | the models against the routed block |
| `make clock-report` | insertion delay and skew at SS, TT and FF on the views' parasitics |
| `make vt-share`, `make scan-sim` | SLVT share, scan shift simulation on the final netlist |
| `make stack-check` | DRC, contacts and spacing at the seam of two stacked copies of the final GDS |
| `make drop-check` | the drop count crossing across 1,600 core resets, with probes inside the block (Verilator) |
| `make signoff` | every stage from a clean checkout, then the full `signoff run` and the own checks side by side; from an empty build folder at 8 threads run 21 took 2 hours 26 minutes to the end of the ECO, and 50 minutes more for the views, the sign-off and the own checks |

Each stage runs again only when the content of its inputs changes.

## Release 1.2

Release 1.2 is this commit. Its stage inputs (RTL, constraints, flow scripts
and settings, the ECO and the views' script) are those of commit 9760bc7,
with which run 21's `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` ended
`SIGNOFF PASS ferrara_cce: 28 passed` (not applicable: frozen, antenna,
rebuilt, levels, faults, record), every own check passing. `signoff run
signoff/ferrara_cce.toml --release -j 12` then ran on the same build at
commit 6fb539b, which adds the recorded figures, and ended `SIGNOFF PASS
ferrara_cce: 29 passed` (not applicable: frozen, antenna, rebuilt, levels,
faults) in 42 minutes (runs/021/signoff_release.txt). `make check-views`
ran inside run 21's `make signoff`, and `make handoff` wrote the hand-off
folder from run 21's views at commit 84c91de, which holds this release's
documents. Later commits change documents and records only. Against
release 1.1 it changes:

- the ECO's clock gate sizing: a gate copy whose output slew at SS exceeds
  72 ps, down from 80, is made an ICGx3, which brings the clock pin slew at
  TT from 59.24 to 54.35 ps;
- the commit gap and the first `ack_ready` after a core reset in the
  interface specification (sections 4 and 6), derived again for clocks on
  either side of their exact ratio and either outcome of each synchronizer,
  with what "at the rated clocks" covers (section 1) and how edges are
  counted from a reset pin's change (section 6);
- the integration notes' figures, now those of run 21.

Release 1.1 was signed off by run 20 at commit 67afc8b
(runs/020_release_1_1.rst), and release 1.0 by run 17 at commit 7513dba
(runs/017_clean_signoff.rst). The pending row of signoff/pending stays open
(above).

## Hand-off

`make handoff` writes `build/handoff` from the views of the final block,
after `make signoff` (nothing it writes is committed). It holds the LEF
(the L on the OVERLAP layer, obstructions following the L, the notch
free), the GDS, the final netlist, late and early Liberty models of both
modes at SS, TT and FF, the SPEF of each corner, the SDC of each mode, the
pin table `ferrara_cce_pins.csv` (checked against `flow/pins.csv`), a
`BUILD` file with the commit and stage hashes, and `SHA256SUMS`. The
[Integration notes](doc/integration.rst) describe each file and how the
chip uses it.

The specification and the interface specification go with the views in
`doc/` of the folder. The reference model (`model/cce_model.py`), its
vector writer (`model/make_cases.py`), the testbench and the vectors of its
twelve runs (`model/tests/cases`) are in `model/`. A chip-level test runs the
model's vectors against the block's netlist by compiling
`ferrara_cce_tb.v` with `ferrara_cce.v`, the SRAM and clock gate models in
`model/models` and `model/cells`, and the kit's standard-cell models, and
running it from `model/` with `+test=<run>`. It compares every update with
the model's and ends with `BENCH PASS` or `BENCH FAIL` (integration notes,
section 10).

## Own checks

The project's own scripts cover what `signoff` does not measure. Each was
seen to fail once on a bad input, as listed below.

| Script | Checks | Seen to fail on |
|---|---|---|
| `scripts/check_floorplan.py` | utilization over the L, empty notch, pins, macros, layers, scan chains | a database with one macro turned to R0; a database with one scan input cut |
| `scripts/scan_shift_sim.py` | every chain shifts, balance within 5% | a netlist with one scan input moved to the next stage |
| `scripts/xcheck_reset.py` | no unknown control output after reset | RTL with one valid bit's reset removed |
| `scripts/clock_report.tcl` | insertion and skew at SS, TT and FF, and the stages of the latest and earliest insertion paths | a 40 ps limit, and the run 5 tree at SS; constraints that define `clk` on the first trunk buffer (path not from the port), and a second clock on the `clk` port 1 ps later (stages do not add up to the insertion) |
| `scripts/region_density.tcl` | cell density by floorplan region, regions tiling every row once, no cell outside them | a missing database; a cell moved into the notch; a row added in the notch; the notch taken at 45% of the height |
| `scripts/pin_table.py` | the hand-off pin table: every LEF signal pin on the edge, layer and offset of `flow/pins.csv`, the L on OVERLAP, no pin or strap in the notch | a LEF with `ack_flow[0]` moved up one pitch |
| `scripts/vt_share.tcl` | SLVT share at most 32% | a copy with half the cells swapped to SLVT |
| `scripts/check_views.tcl` | late and early Liberty models of each mode against the routed block | a 2 ps tolerance on a small test block; an early model with one arc raised by 15 ps, and one with that arc removed; a shift-mode early model with the hold arc of `scan_in[2]` raised by 15 ps (run 14's block at TT) |
| `scripts/stack_check.py` | DRC, contacts, supply shorts and spacing at the seam of two stacked copies | the upper copy lowered by one row (0.27 um) and by five rows (1.35 um) |
| `flow/repair_sdc.tcl` | writes the flow's repair constraints, and stops if a line it changes is missing | functional constraints without the scan_out hold false path |
| `scripts/path_excerpts.py` | writes the worst path of each sign-off timing report | a missing timing folder |
| open clock pin check in `flow/cts.tcl` | no clock pin left open by the tree | the six SRAM clock pins before they are hung on the tree |
| cell list guard in `flow/eco.tcl` | the ECO's barred cells and the delay cells freed for hold repair are both found in the libraries | a barred list of one pattern that matches no cell (`ECO_DONT_USE='NOSUCHCELL*'`, the guard's lines run on the libraries alone) |
| `tb/drop_handshake_tb.v` (`make drop-check`) | over 1,600 core resets placed across the drop handshake, the core's drop count unchanged since the previous `pclk` edge at every edge at which the register file samples it, DROP_COUNT 0 during each reset and new drops counted from 0 | release 1.0's RTL (342 of the 1,600 resets change the count under a sample, 76 of them within 1.2 ns of the edge, and 1,031 read the count from before the reset while the reset holds) |

## Documents

- [Specification](doc/specification.rst): formats, pipeline, memories,
  floorplan and clocking.
- [Interface](doc/interface.rst): ports, registers and the outcome of every
  collision.
- [Design review](doc/design_review.rst): findings and the runs that cover
  them.
- [Verification](doc/verification.rst): testbench runs, surviving mutants and
  known gaps.
- [Integration notes](doc/integration.rst).
