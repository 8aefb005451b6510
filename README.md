# Ferrara-CCE

Ferrara-CCE is the congestion-control rate engine of one 200G port of an 800G
RDMA NIC. For every acknowledgment it compares the in-band telemetry of up to
five hops with that of the flow's previous acknowledgment, finds the
bottleneck, smooths the flow's utilization and sends a new congestion window,
one acknowledgment every two cycles at 900 MHz. It is hardened in ASAP7 as one
L-shaped macro, `ferrara_cce`, with 512 flow contexts in six 256x128 SRAMs.

The design is **not signed off**. It has been carried at full size from RTL
to a routed, streamed block with scan chains, a designed clock tree and an
ECO stage, and the full sign-off run has reached a verdict on it in both
modes: run 11 is the routed block of the flow, and run 11a the same block
after the ECO stage. The last full sign-off run (run 11a) passes 25 checks
and fails three: DRC (one rule, from the supply grid's via stacks), slack
(scan shift hold on three paths) and electrical (slew on 36 pins). They
stand in `signoff/pending` with their figures, and in the table below; the
full run was not repeated with that list in place.

![Routed block of run 11a (M4 and M6)](runs/pictures/route_run11a.png)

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
| Starting utilization over the L core | 53.5% (54.2% after placement) |

## Targets and results

Each figure names the run that gave it; the runs are listed in
[runs/runs.rst](runs/runs.rst), and the sign-off's figures of the last full
run are in [runs/signoff.csv](runs/signoff.csv). Run 11 is the flow of commit
ac5fe1b, with the sign-off run of a08d516 (same flow inputs). Run 11a is
`make eco` of commit b4a9c48 on that block, with its sign-off run; its own
checks ran the scripts of commit 60794df.

| Target | Limit | Figure | Run, commit |
|---|---|---|---|
| Throughput | 500 ACKs per 1,000 cycles | 500 | sign-off bench, run 11a, b4a9c48 |
| Latency, ACK register to update register | at most 48 cycles | 40 | sign-off bench, run 11a, b4a9c48 |
| Bench, 11 runs against the reference model | all pass | 15 of 15 items pass | sign-off, run 11a, b4a9c48 |
| Gate-level simulation, synthesized and final netlists | all pass | 22 of 22 | sign-off, run 11a, b4a9c48 |
| Line and branch coverage | 90% | 99.2% lines, 98.9% branches | sign-off, run 11a, b4a9c48 |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | sign-off, run 11a, b4a9c48 |
| Equivalence, RTL and netlist checks, crossings, structure | pass | pass | sign-off, run 11a, b4a9c48 |
| Core clock setup at 1.111 ns, SS 0.63 V 100 C, extracted | WNS >= 0 | +4.9 ps (run 11: -0.78 ps on 1 endpoint) | sign-off, run 11a, b4a9c48 |
| Hold, func, every corner | >= 0 | +7.6 ps worst (FF) | sign-off, run 11a, b4a9c48 |
| Hold, scan shift, every corner | >= 0 | -82.2 ps from scan_in[5] (2 endpoints at SS), -21.4 ps at scan_out[7] (miss; run 11: 8 endpoints, -168.6 ps) | sign-off, run 11a, b4a9c48 |
| Clock insertion, clk, from the west pin | at most 350 ps | 345.5 ps SS, 271.6 TT, 232.3 FF (latest late arrival, 5% derate) | `make clock-report`, run 11a |
| Clock skew over all sinks, SRAM clock pins included | at most 80 ps | 42.6 ps SS, 35.6 TT, 32.0 FF | `make clock-report`, run 11a |
| pclk insertion and skew | 350 ps, 80 ps | 196.7 ps, 16.3 ps at SS | `make clock-report`, run 11a |
| Clock pin slew at TT, tree, propagated clocks (sign-off clocks) | at most 60 ps | passes (run 11: 65.7 ps on 78 pins) | sign-off, run 11a, b4a9c48 |
| Slew at every corner (Liberty limit) | at most 320 ps | 373 ps at SS, 36 pins over (miss) | sign-off, run 11a, b4a9c48 |
| Buffer at every switching port | all ports | passes (run 11: 6 scan inputs without) | sign-off, run 11a, b4a9c48 |
| Scan chains | 8, balanced within 5% | 1,746 to 1,747 stages (0.06%), 1 lockup latch; shift simulation passes on the final netlist | `make scan-sim`, run 11a |
| Reset X check | no unknown control output | passes | `make xcheck`, run 11 |
| Synthesized cells | about 49,000 (estimate), locked ceiling 98,000 | 110,807 | sign-off size check passes, run 11a |
| SLVT share | at most 32% of cells | 15.4% | `make vt-share`, run 11a |
| Static IR drop | at most 3% per rail | passes | sign-off ir, run 11a, b4a9c48 |
| Power at the workload | none | 55.8 mW | sign-off power, run 11a, b4a9c48 |
| Routing | M1 to M7 signals, grid on M8 and M9 | passes | sign-off routing, run 11a, b4a9c48 |
| DRC | no class beyond a stock block's | 179 V1.S.3 markers in 103 of 512 windows (miss) | sign-off drc, run 11a, b4a9c48 |
| LVS | clean | passes (no device extraction: the kit has no LVS deck) | sign-off lvs, run 11a, b4a9c48 |
| Antennas | repaired | not judged: the kit has no antenna rules | sign-off, run 11a |
| Liberty models against the routed block | within 10 ps | 70 (SS), 44 (TT), 28 (FF) figures off (miss) | `make check-views`, run 11a |
| Continuous integration time | 20 minutes | 17 minutes with 6 threads (ac5fe1b), 22 with 3 (b4a9c48) | CI |

What is open, and why:

- **DRC V1.S.3**: the supply grid stacks vias from the M1 rails straight to
  the M5 straps, and their V1 cuts stand within the 30 nm corner spacing of
  the router's V1 cuts. The fix is the kit's own arrangement (rails on M1
  and M2, connected M1-M2 and M2-M5); it needs a new floorplan and a full
  run, which was started (run 12) and stopped for memory.
- **Scan shift hold**: the flow repairs against the functional constraints,
  which carry no hold check on the scan ports; the ECO adds the shift
  mode's, and left two scan_in paths and the output hold of scan_out[7].
- **Slew**: 36 pins over 320 ps after the ECO, whose slew repair ran on
  wire load models.
- **Liberty models**: the output hold figures of the models lie 10 to 23 ps
  above the block's, and the models have hold arcs to scan_out that the
  block's constraints do not time. The models' setup arcs agree with the
  block once the block is timed without the SDC's maximum delays, which no
  model holds; the hand-off SDC carries those bounds.
- **Clock insertion** meets 350 ps at SS by 4.5 ps only.
- The cell count is more than twice the estimate because ASAP7's
  speed-mapped arithmetic uses many small cells, and the five lanes with
  their dividers hold 62% of them. It is above the locked ceiling of 98,000
  synthesized cells, within the 1.5 times that the sign-off's size check
  allows. The planned size in the specification was corrected from run 1.
- The region guides hold weakly, so the area under the notch is still
  lightly used (review row R12).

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
| `make views` | Liberty models at SS, TT and FF, SPEF, LEF, netlist and SDC of the final block |
| `make check-views` | the models against the routed block |
| `make clock-report` | insertion delay and skew at SS, TT and FF on the views' parasitics |
| `make vt-share`, `make scan-sim` | SLVT share, scan shift simulation on the final netlist |
| `make signoff` | every stage from a clean checkout, the full `signoff run`, and the own checks; runs 11 and 11a took about three hours on 7 to 12 threads |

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
| `scripts/check_views.tcl` | Liberty arcs against the routed block | a 2 ps tolerance on a small test block |
| `scripts/stack_check.py` | DRC, contacts, supply shorts and spacing at the seam of two stacked copies | the upper copy lowered by one row (0.27 um) and by five rows (1.35 um) |
| `scripts/path_excerpts.py` | writes the worst path of each sign-off timing report | a missing timing folder |
| open clock pin check in `flow/cts.tcl` | no clock pin left open by the tree | the six SRAM clock pins before they are hung on the tree |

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
