# Ferrara-CCE

Ferrara-CCE is the congestion-control rate engine of one 200G port of an 800G
RDMA NIC. For every acknowledgment it compares the in-band telemetry of up to
five hops with that of the flow's previous acknowledgment, finds the
bottleneck, smooths the flow's utilization and sends a new congestion window,
one acknowledgment every two cycles at 900 MHz. It is hardened in ASAP7 as one
L-shaped macro, `ferrara_cce`, with 512 flow contexts in six 256x128 SRAMs.

The block is signed off: run 16 ended `SIGNOFF PASS` in both modes and at
every corner, with the flow and ECO of commit bd181d6 and the sign-off of
commit 412c2bb, and the project's own checks pass on the same block. Run 16
repaired run 15's routed block again with an ECO kept to the flow's cells;
run 15, a rebuild from an empty build folder with `make signoff`, had failed
on two slew pins behind a weak delay cell that the ECO had used as a wire
buffer (runs/015_rebuild.rst, runs/016_eco_cells.rst). The table below
gives run 16's figures.

![Routed block of run 16 (M4 and M6)](runs/pictures/route_run16.png)

## RTL freeze

The RTL is frozen at commit 0ac23e3; later RTL changes need a reason from a
report, a review or a failing test. At that commit synthesis gives 110,807
standard cells and 22,149.8 um2 of cell area, of which the six SRAM macros
are 8,426.9 um2 (run 11). The 54% starting utilization gives the L outline:

| Figure | Value |
|---|---|
| Bounding box, W x H | 318.60 x 159.30 um (50,753 um2) |
| L die area | 43,647.6 um2 |
| Notch, northeast corner | 111.51 x 63.72 um |
| Starting utilization over the L core | 53.5% (54.4% after placement, runs 13 and 14) |

## Targets and results

Each figure names the run that gave it; the runs are listed in
[runs/runs.rst](runs/runs.rst), and the sign-off's figures of the last full
run are in [runs/signoff.csv](runs/signoff.csv). Run 16 is `make signoff`
of commit bd181d6 on run 15's synthesis, floorplan, placement, tree and
routing databases (same inputs, rebuilt from an empty build folder in run
15), whose ECO and own checks ran in full; its recorded sign-off ran again
at commit 412c2bb, after the pending row of run 15's slew miss was removed.

| Target | Limit | Figure | Run, commit |
|---|---|---|---|
| Throughput | 500 ACKs per 1,000 cycles | 500 | sign-off bench, run 16, 412c2bb |
| Latency, ACK register to update register | at most 48 cycles | 40 | sign-off bench, run 16, 412c2bb |
| Bench, 11 runs against the reference model | all pass | 15 of 15 items pass | sign-off, run 16, 412c2bb |
| Gate-level simulation, synthesized and final netlists | all pass | 22 of 22 | sign-off, run 16, 412c2bb |
| Line and branch coverage | 90% | 99.2% lines, 98.9% branches | sign-off, run 16, 412c2bb |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | sign-off, run 16, 412c2bb |
| Equivalence, RTL and netlist checks, crossings, structure | pass | pass | sign-off, run 16, 412c2bb |
| Core clock setup at 1.111 ns, SS 0.63 V 100 C, extracted | WNS >= 0 | +11.4 ps | sign-off, run 16, 412c2bb |
| Hold, func, every corner | >= 0 | +12.4 ps worst (FF) | sign-off, run 16, 412c2bb |
| Hold, scan shift, every corner | >= 0 | +12.4 ps worst (FF); scan ports met (run 11a: -82.2 ps from scan_in[5], -21.4 ps at scan_out[7]) | sign-off, run 16, 412c2bb |
| Clock insertion, clk, from the west pin | at most 350 ps | 348.6 ps SS, 273.9 TT, 233.9 FF (latest late arrival, 5% derate) | `make clock-report`, run 16 |
| Clock skew over all sinks, SRAM clock pins included | at most 80 ps | 48.5 ps SS, 37.9 TT, 33.1 FF | `make clock-report`, run 16 |
| pclk insertion and skew | 350 ps, 80 ps | 207.9 ps, 23.9 ps at SS | `make clock-report`, run 16 |
| Clock pin slew at TT, tree, propagated clocks (sign-off clocks) | at most 60 ps | 57.42 ps worst of 13,972 pins (run 13: 71.35 ps) | sign-off, run 16, 412c2bb |
| Slew at every corner (Liberty limit) | at most 320 ps | none over; worst 286.0 ps at FF, 274.0 at SS (run 15: 2 pins over at SS, 330.0 ps worst) | sign-off, run 16, 412c2bb; run 15, 7c22993 |
| Buffer at every switching port | all ports | passes | sign-off, run 16, 412c2bb |
| Scan chains | 8, balanced within 5% | 1,746 to 1,747 stages (0.06%), 1 lockup latch; shift simulation of 13,971 stages passes on the final netlist | `make scan-sim`, run 16 |
| Reset X check | no unknown control output | passes | `make xcheck`, run 16 |
| Synthesized cells | about 49,000 (estimate), locked ceiling 98,000 | 110,807 | sign-off size check passes, run 16 |
| SLVT share | at most 32% of cells | 15.3% | `make vt-share`, run 16 |
| Static IR drop | at most 3% per rail | 0.56% VDD, 0.54% VSS | sign-off ir, run 16, 412c2bb |
| Power at the workload | none | 56.0 mW at TT | sign-off power, run 16, 412c2bb |
| Routing | M1 to M7 signals, grid on M8 and M9 | passes | sign-off routing, run 16, 412c2bb |
| DRC | no class beyond a stock block's | no judged marker (run 11a: 179 V1.S.3) | sign-off drc, run 16, 412c2bb |
| LVS | clean | passes (no device extraction: the kit has no LVS deck) | sign-off lvs, run 16, 412c2bb |
| Antennas | repaired | not judged: the kit has no antenna rules | sign-off, run 16 |
| Liberty models against the routed block | within 10 ps | 1,024 figures a corner (func), 1,036 (shift), largest difference 1.3 ps (SS), 1.2 (TT, FF) | `make check-views`, run 16 |
| Stacked copies, seam of two copies | no new DRC marker, contact or supply short | 0 new markers of 64,805, 0 contacts, 0 shorts, nearest shapes 0.981 um (M2) | `make stack-check`, run 16 |
| Continuous integration time | 20 minutes | 13.6 minutes with 8 threads (55c0223), 18.1 with 4 beside a layout run (ef355cb) | CI |

What is open, and why:

- **Rebuild of the present commit**: run 16 reran the ECO and everything
  after it; the stages before it are run 15's, which rebuilt them from an
  empty build folder with the same inputs. A full `make signoff` from an
  empty build folder at the present commit has not been run (about four
  hours on 8 threads, from the stage times of runs 15 and 16). A Vt swap after the ECO (run 15b) cleared run
  15's slew miss but broke the final database; its cause was not found, and
  the stage was withdrawn.
- **Narrow margins**: the clock insertion at SS meets 350 ps by 1.4 ps
  (run 16; 4.3 ps in run 14), and the worst clock pin slew at TT meets 60 ps
  by 2.6 ps.
- **Timing views**: each corner and mode has a late and an early Liberty
  model, and the early one must be read as the minimum library (integration
  notes). The shift-mode models are written without the mode's case
  analysis, since OpenSTA passes no clock through a clock gate whose SE pin
  is held at 1, so they also carry arcs for the scan controls.
- The cell count is more than twice the estimate because ASAP7's
  speed-mapped arithmetic uses many small cells, and the five lanes with
  their dividers hold 62% of them. It is above the locked ceiling of 98,000
  synthesized cells, within the 1.5 times that the sign-off's size check
  allows. The planned size in the specification was corrected from run 1.
- The region guides hold weakly, so the area under the notch is still
  lightly used (review row R12).
- Stacked copies: DRC, contacts, supply nets and spacing at the seam pass on
  run 16's GDS (`make stack-check`, nearest shapes 0.981 um apart on M2);
  LVS of a pair was not run, since the kit has no LVS deck (review row R18).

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
| `make early` | `signoff run --early` on the placed database |
| `make finish` | clock tree, routing, fill, final report and GDS |
| `make eco` | timing, slew and scan shift hold repair on the routed block, final report and GDS (flow variant `eco`) |
| `make views` | late and early Liberty models of both modes at SS, TT and FF, SPEF, LEF, netlist and the SDC of each mode of the final block |
| `make check-views` | the models against the routed block |
| `make clock-report` | insertion delay and skew at SS, TT and FF on the views' parasitics |
| `make vt-share`, `make scan-sim` | SLVT share, scan shift simulation on the final netlist |
| `make stack-check` | DRC, contacts and spacing at the seam of two stacked copies of the final GDS |
| `make signoff` | every stage from a clean checkout, the full `signoff run`, and the own checks; run 13 took about three and a half hours on 8 threads; run 16, from the ECO on, two hours |

Each stage runs again only when the content of its inputs changes.

## Own checks

The project's own scripts cover what `signoff` does not measure. Each was
seen to fail once on a bad input, as listed below.

| Script | Checks | Seen to fail on |
|---|---|---|
| `scripts/check_floorplan.py` | utilization over the L, empty notch, pins, macros, layers, scan chains | a database with one macro turned to R0; a database with one scan input cut |
| `scripts/scan_shift_sim.py` | every chain shifts, balance within 5% | a netlist with one scan input moved to the next stage |
| `scripts/xcheck_reset.py` | no unknown control output after reset | RTL with one valid bit's reset removed |
| `scripts/clock_report.tcl` | insertion and skew at SS, TT and FF | a 40 ps limit, and the run 5 tree at SS |
| `scripts/vt_share.tcl` | SLVT share at most 32% | a copy with half the cells swapped to SLVT |
| `scripts/check_views.tcl` | late and early Liberty models of each mode against the routed block | a 2 ps tolerance on a small test block; an early model with one arc raised by 15 ps, and one with that arc removed; a shift-mode early model with the hold arc of `scan_in[2]` raised by 15 ps (run 14's block at TT) |
| `scripts/stack_check.py` | DRC, contacts, supply shorts and spacing at the seam of two stacked copies | the upper copy lowered by one row (0.27 um) and by five rows (1.35 um) |
| `flow/repair_sdc.tcl` | writes the flow's repair constraints, and stops if a line it changes is missing | functional constraints without the scan_out hold false path |
| `scripts/path_excerpts.py` | writes the worst path of each sign-off timing report | a missing timing folder |
| open clock pin check in `flow/cts.tcl` | no clock pin left open by the tree | the six SRAM clock pins before they are hung on the tree |
| cell list guard in `flow/eco.tcl` | the ECO's barred cells and the delay cells freed for hold repair are both found in the libraries | a barred list of one pattern that matches no cell (`ECO_DONT_USE='NOSUCHCELL*'`, the guard's lines run on the libraries alone) |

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
