# Ferrara-CCE

Ferrara-CCE is the congestion-control rate engine of one 200G port of an 800G
RDMA NIC. For every acknowledgment it compares the in-band telemetry of up to
five hops with that of the flow's previous acknowledgment, finds the
bottleneck, smooths the flow's utilization and sends a new congestion window,
one acknowledgment every two cycles at 900 MHz. It is hardened in ASAP7 as one
L-shaped macro, `ferrara_cce`, with 512 flow contexts in six 256x128 SRAMs.

The design is **not signed off**. It is placed at full size, with setup
within 2 ps of the 1.111 ns period at the slow corner, but without scan
flip-flops in the main flow yet, and has not been through the clock tree,
routing or the full sign-off run.

![Placement of run 4](runs/pictures/place_run3.png)

## Targets and results

Each figure names the run that gave it. The runs are listed in
[runs/runs.rst](runs/runs.rst).

| Target | Limit | Figure | Run, commit |
|---|---|---|---|
| Throughput | 500 ACKs per 1,000 cycles | 500 | bench `test=workload`, 85da1c8 |
| Latency, ACK register to update register | at most 48 cycles | 40 | bench, 85da1c8 |
| Bench, 11 runs against the reference model | all pass | all pass | `make function`, 85da1c8 |
| Line and branch coverage | 90% | 99.2% lines, 98.9% branches | `make function`, 85da1c8 |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | `make function`, 85da1c8 |
| Core clock at SS, 0.63 V, 100 C | 1.111 ns, WNS >= 0 | WNS -1.9 ps, TNS -1.9 ps after placement | run 4, d5b7b28 |
| Hold at SS and FF | >= 0 | -22.3 ps at FF after placement, ideal clock; hold repair belongs to the tree stage, not yet run | run 4, d5b7b28 |
| Synthesized cells | about 49,000 (estimate) | 110,813 | run 4, d5b7b28 |
| Starting utilization | 54% | 53.5% outline, 51.4% placed | run 4, d5b7b28 |
| SLVT share | at most 32% of cells | 16.1% after placement | run 4, d5b7b28 |
| Port budgets, uncertainty, derates in the SDC | as specified | early sign-off passes | run 4, d5b7b28 |
| Scan chains | 8, balanced within 5% | 1,671 to 1,672 stages, shift simulation passes, on a netlist stitched outside the main flow; in the flow the placer stalled on the scan enable | 58bc269; run 6, 4ec2a27 |
| Reset X check | no unknown control output | passes | `make xcheck`, 85da1c8 |
| Clock insertion and skew | 350 ps, 80 ps | 435.8 ps and 70.6 ps at SS (miss), 266.0 and 40.1 at FF, trial tree on placement parasitics | run 5, 4ec2a27 |
| Static IR drop | at most 3% per rail | not measured | no routed block yet |
| Liberty models against the routed block | within 10 ps | not built | no routed block yet |
| DRC, LVS, antennas | clean | not run | no routed block yet |

The cell count is more than twice the estimate because ASAP7's speed-mapped
arithmetic uses many small cells, and the five lanes with their dividers hold
62% of them. It is also above the locked ceiling of 98,000 synthesized cells,
while within the 1.5 times that the sign-off's size check allows. The planned
size in the specification was corrected from run 1. The region guides hold
weakly, so the area under the notch is still nearly empty (review row R12).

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
| `make check-floorplan` | the placed design against the floorplan targets |
| `make early` | `signoff run --early` on the placed database |

Each stage runs again only when the content of its inputs changes.

## Own checks

The project's own scripts cover what `signoff` does not measure. Each was
seen to fail once on a bad input, as listed below.

| Script | Checks | Seen to fail on |
|---|---|---|
| `scripts/check_floorplan.py` | utilization over the L, empty notch, pins, macros, layers | a database with one macro turned to R0 |
| `scripts/scan_shift_sim.py` | every chain shifts, balance within 5% | a netlist with one scan input moved to the next stage |
| `scripts/xcheck_reset.py` | no unknown control output after reset | RTL with one valid bit's reset removed |
| `scripts/clock_report.tcl` | insertion and skew at SS, TT and FF | a 40 ps limit, and the run 5 tree at SS |
| `scripts/vt_share.tcl` | SLVT share at most 32% | a copy with half the cells swapped to SLVT |
| `scripts/check_views.tcl` | Liberty arcs against the routed block | a 2 ps tolerance on a small test block |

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
