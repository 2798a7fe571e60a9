# Astorga-CE

Astorga-CE is the uplink channel estimator of a 100 MHz NR radio unit with 64
antennas. It turns each slot's pilots into per-user MMSE channel estimates from
spatial covariances that it learns over many slots. The design is eight copies
of a hardened partition, `ce_part` (one per group of eight antennas, four SRAMs
each), under a top level, `ce_top`, with an AHB-Lite register port, AXI4-Stream
pilot input and estimate output, a TAP, memory BIST and staggered scan shift.
It is written in SystemVerilog and implemented in the ASAP7 kit with
OpenROAD-flow-scripts at 983.04 MHz.

![Partition routed, run 11: cell density with the SRAMs in blue along the south edge](runs/ce_part/routed_run11.png)

The design is **not signed off**. The whole RTL at full size passes the
testbench at both levels. The partition is routed to GDS with no routing
violation (run 11), meets setup at SS on its extracted parasitics (+9.7 ps)
and misses hold at FF by 15.8 ps on the scan inputs' first hops. The top is
placed on the partition's tree views with setup met in every mode (run p9),
has its scan chains and clock tree (run c14: -43.6 ps setup, -17.6 ps hold
at SS, insertion 728.1 ps). The global router held back 57% of M7 over a
partition until the top's route made the partition a plain cell for it; the
route then ends with 27,301 units of overflow where the spine channel spills
over (run g6, against 107,598 in g4; runs/ce_top/groute_capacity.rst). Its
detailed route d3 ended with 8,060 violations after eight rounds, mostly M6
shorts with the partitions where top wires cross them near the channel. The
top's database and GDS exist, but no flat timing, IR run or full sign-off
run has been made on them yet.
The specification is in `doc/` (start with `doc/specification.rst`).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slot time, N_RE 16 (`bench_slot_cycles`) | 40,000 cycles | 32,163 | `signoff --only bench`, ce_top, workload |
| Slot time, N_RE 64 | 40,000 cycles | 32,149 | testbench run workload64 (its log) |
| Testbench runs | all pass, under 40 s together | 11 of 11 at both levels, 48 s together at ce_top (over the bound) | `make function` |
| Mutants caught, all modules | 26 of 30 | 25 of 30 at ce_top (missed; the five survivors are explained in tests/cases/README.rst), 26 of 30 at ce_part (one more proved equivalent) | `signoff --only mutants` in the CI run of this landing |
| Coverage, lines and branches | 90% | ce_top 99.37% and 98.00%, ce_part 99.30% and 98.35% | `signoff --only coverage` in CI |
| Fixed-point loss against float MMSE, 0 to 35 dB | 1 dB | 3.05 dB alone, 10.54 dB loaded at 35 dB (missed) | `model/accuracy.py`, doc/accuracy.rst |
| Partition cells | about 24,000 placed | 115,098 routed, 7,680 of them hold buffers (run 11; 115,685 in run 10) (missed) | runs/ce_part/route.rst, run 11, `scripts/check_cells.py` |
| Partition setup WNS at placement, SS, every mode | -51 ps or better | +21.2 ps (func, capture, mbist), +3,690.7 ps (shift) | runs/ce_part/timing_rework.rst, run 4 |
| Partition setup WNS after the clock tree, SS | -51 ps or better | +4.9 ps after the tree, +13.1 ps after global route (func, capture, mbist) | runs/ce_part/route.rst, run 11 |
| Partition hold after the clock tree, FF | 0 ps or better | +5.8 ps after the tree, +8.6 ps after global route | runs/ce_part/route.rst, run 11 |
| Partition after detailed route, extracted | 0 ps setup at SS, 0 ps hold at FF | setup +9.7 ps; hold -15.8 ps on scan_in hops into the chains' first flops (TNS -42.9 ps), shift hold -3.4 ps (missed, no ECO run); 0 routing violations | runs/ce_part/route.rst, run 11 |
| Partition utilization | 52% | 49.9% of a 211.2 x 177.1 um core | `scripts/check_floorplan.py` |
| Partition clock, pin to flop, SS | 250 ps (budget) | 343.2 ps latest and 52.2 ps skew routed (run 11; 360.3 and 65.6 ps in run 10) (missed) | runs/ce_part/route.rst, run 11 |
| SLVT share | 32% | 23.1% of the partition's cells routed (run 11) | `scripts/check_cells.py` |
| Scan chains, partition | 8, balanced within 5% | 8 of 1,934 to 1,935 flops | `make part-scan`, run 9 |
| Scan chains, top | 16 through the partitions, a lockup latch at every phase crossing | 16 of 8,052 to 8,053 flops, 66 latches (the last of each chain a DHLx1), traced again after the tree | doc/scan.rst, `make top-scan`, run c13 |
| Scan shift simulation | every chain loaded, captured, unloaded | partition: 15,478 flops, no mismatch on the tree's database; top: 16 chains of 128,846 flops, one pattern, no mismatch, on the post-tree netlists of run c13 (Verilator, 63 minutes); routed netlists not simulated | `scripts/scan_sim.py`, tests/scan/README.rst |
| Top setup WNS at placement, SS | -51 ps or better | +0.4 ps in func, capture and mbist, +515.7 ps in shift, on the partition's tree views with ideal clocks at the tree's latency | `make top-modes`, run p9 (runs/ce_top/groute_structure.rst) |
| core_clk insertion to any flop, SS | 595 ps | 728.1 ps after the top's tree, clock wires estimated on M6 and M7 (run c14; 758.5 ps in c13) (missed) | `make top-clocks`, runs/ce_top/groute_structure.rst |
| core_clk skew over all flops | 100 ps | 229.1 ps over every flop but the test clock controller's five core_clk registers, which are clocked 108 ps ahead of the partition pins on purpose; 468.3 ps with them (run c14; 261.1 ps in c13) (missed) | `make top-clocks`, runs/ce_top/groute_structure.rst |
| Reset: control outputs known, test_clk stopped | none unknown | none unknown, both levels (synthesized netlists) | `scripts/reset_sim.py` |
| IR drop, partition share 0.5% | 0.5% per rail | func 6.33% VDD, 6.69% VSS; shift 3.81%, 3.97%, on run 13's partition after global route (missed); top stopped: its bump source points lie off the M9 straps | runs/ir_scenarios.rst, `scripts/ir_scenarios.py` |
| Routing, DRC, LVS, full sign-off run | see doc/specification.rst | partition routed to GDS with 0 routing violations (run 11); its full sign-off run gave SIGNOFF FAIL: 22 groups pass, DRC, LVS, gate-level runs and mutants among them, slack (hold -11.4 ps), slew, IR (0.565% VDD), rtl and size open, clocks failed only on a stale pending row (now removed); top: global route ends with 4,341 units of overflow (run g8; 27,301 in g6), detailed route d3 on g6 ended with 8,060 violations (M6 shorts with the partitions near the channel), GDS written; a partial sign-off run (slack, clocks) on it read setup -447.6 ps and hold -1,525.6 ps, with the H-tree routed at single width | runs/ce_part/signoff.rst, runs/ce_top/groute_capacity.rst, runs/signoff.csv |

Figures of the top's runs rest on partition views written from the
partition's database after its clock tree, with placement parasitics and the
SRAMs' typical-only views, so they are estimates.

## Test command

```
make ci
```

It runs the checks of every landing: `signoff lock`, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the partition's flow through
placement, `signoff run --early` on the placed partition and on the top's
synthesized netlist, the floorplan check `scripts/check_floorplan.py`, and the
bad inputs of the project's own checks (`tests/cases/*_bad`). `.ci/run`
installs what these need and calls it.

Other targets: `make function` (testbench at both levels), `make cases`
(vectors from the model), `make model` (vectors and the accuracy study),
`make part-place`, `make part-scan`, `make part-cts`, `make part-groute` and
`make part-views` (partition stages), `make top-place`, `make top-cts` and
`make top-clocks` (top stages). Every stage restarts only when the content of
its inputs changed. `make part-route` and `make top-route` add detailed
routing, fill and GDS, and `make flat-timing` times the routed hierarchy flat.
`make top-gds` adds the GDS with the routed partition's, and `make signoff`
runs every level through these, the project's own checks and `signoff run` at
both levels. The partition's detailed route takes about three hours on eight
threads and peaks at 35.9 GB (run 10), so it needs a machine with little else
running. `make top-route` has reached the top's detailed route but not its end, and `make flat-timing` has not run yet.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and OpenROAD-flow-scripts with its ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/part`, `rtl/top`, `rtl/common` | partition, top, and SRAM, clock and synchronizer wrappers |
| `tb` | self-checking top-level testbench |
| `model` | bit-exact Python model, vector generator, accuracy study |
| `tests/cases` | vectors generated by the model, and a bad input for the floorplan check |
| `constraints` | SDC of each mode (func, capture, mbist, shift) at both levels |
| `flow` | ORFS configurations, hooks and floorplan generators |
| `signoff` | sign-off configurations, the specification's limits and the open items |
| `designs` | design files of both levels |
| `doc` | specification, interface, arithmetic, accuracy, design review |
| `runs` | run records, report excerpts and layout pictures |

## Open items

Every miss stands in `signoff/pending` with its figure. The main ones are the
partition's size (about four times the planned cell count, which also makes
the top 921 x 461 um instead of about 600 x 300 um and its clock trunk too long
for the insertion budget), the partition's hold on its scan inputs (no ECO
has been run), the top's clock insertion and skew, the top's global-route
overflow, the mutant bar, and the fixed-point accuracy above 25 dB, for which
`doc/accuracy.rst` gives three rule changes. The partition's first
full sign-off run of this landing (run 11) passes DRC, LVS and the
gate-level checks and mutants, and is open on slack, slew, IR, rtl and size
(runs/ce_part/signoff.rst, figures in runs/signoff.csv). The top is not yet through detailed route.
