# Astorga-CE

Astorga-CE is the uplink channel estimator of a 100 MHz NR radio unit with 64
antennas. It turns each slot's pilots into per-user MMSE channel estimates from
spatial covariances that it learns over many slots. The design is eight copies
of a hardened partition, `ce_part` (one per group of eight antennas, four SRAMs
each), under a top level, `ce_top`, with an AHB-Lite register port, AXI4-Stream
pilot input and estimate output, a TAP, memory BIST and staggered scan shift.
It is written in SystemVerilog and implemented in the ASAP7 kit with
OpenROAD-flow-scripts at 983.04 MHz.

![Partition routed, run 14: cell density with the SRAMs in blue along the south edge](runs/ce_part/routed_run14.png)

The design is **not signed off**. The whole RTL at full size passes the
testbench at both levels, and the RTL is frozen (one change since, from a
sign-off report). The partition (run 14, reworked clock tree, then a scripted
ECO on the routed database) is routed to GDS with no routing violation; its
full sign-off run passes timing in every mode at every corner, clocks, IR,
DRC, LVS, the gate-level runs and the mutants, and misses only the cell-count
bar, 8 slew pins at SS (up to 339 ps against 320) and the rtl group's
register pairing (a 'tool:' item). The top is routed on the partition's
routed views (run d4) with 5,809 routing violations left where the spine
channel's horizontal demand spills over the partitions; its full sign-off
run fails routing, DRC and LVS there and misses timing, clocks and IR
(runs/ce_top/signoff_d4.rst).
The specification is in `doc/` (start with `doc/specification.rst`).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slot time, N_RE 16 (`bench_slot_cycles`) | 40,000 cycles | 32,163 | `signoff --only bench`, ce_top, workload |
| Slot time, N_RE 64 | 40,000 cycles | 32,149 | testbench run workload64 (its log) |
| Testbench runs | all pass, under 40 s together | 11 of 11 at both levels; the CI run of this landing gave no note of runs over 40 s at ce_top, and the partition's sign-off run of run 13, on a loaded machine, read 41 s (over the bound) | `make function`, `signoff run` |
| Mutants caught, all modules | 26 of 30 | 25 of 30 at ce_top (missed; the five survivors are explained in tests/cases/README.rst; the same 25 on the RTL of commit f59647b), 26 of 30 at ce_part (one more proved equivalent) | `signoff --only mutants` in the CI run of this landing |
| Coverage, lines and branches | 90% | ce_top 99.37% and 98.00%, ce_part 99.30% and 98.35% | `signoff --only coverage` in CI |
| Fixed-point loss against float MMSE, 0 to 35 dB | 1 dB | 3.05 dB alone, 10.54 dB loaded at 35 dB (missed) | `model/accuracy.py`, doc/accuracy.rst |
| Partition cells | about 24,000 placed | 108,397 routed, 5,013 of them hold buffers (run 14; 116,096 in run 13) (missed) | runs/ce_part/route.rst, run 14, `scripts/check_cells.py` |
| Partition setup WNS at placement, SS, every mode | -51 ps or better | +21.2 ps (func, capture, mbist), +3,690.7 ps (shift) | runs/ce_part/timing_rework.rst, run 4 |
| Partition setup WNS after the clock tree, SS | -51 ps or better | +4.9 ps after the tree, +13.1 ps after global route (func, capture, mbist) | runs/ce_part/route.rst, run 11 |
| Partition hold after the clock tree, FF | 0 ps or better | +5.8 ps after the tree, +8.6 ps after global route | runs/ce_part/route.rst, run 11 |
| Partition after detailed route, extracted | 0 ps setup at SS, 0 ps hold at FF | run 14 after the ECO, sign-off: setup +8.3 ps at SS, hold +4.8 ps, every mode and corner; run 14 before it: setup -16.7 ps on 1 endpoint; run 13: setup -13.0 ps, hold -0.6 ps; 0 routing violations in all | runs/ce_part/signoff_r14.rst, runs/ce_part/signoff.rst |
| Partition utilization | 52% | 49.9% of a 211.2 x 177.1 um core | `scripts/check_floorplan.py` |
| Partition clock, pin to flop, SS | 250 ps (budget) | 254.2 ps latest, 186.2 ps earliest, 218.3 ps mean, routed run 14 after the ECO (flow's extracted timing; sign-off reads a 218.0 ps mean, 32.7 ps skew and 38.2 ps clock-pin slew at TT) (missed by 4.2 ps); 356.6 ps latest in run 13 | build/ce_part/reports/eco, runs/ce_part/signoff_r14.rst |
| SLVT share | 32% | 19.7% of the partition's cells routed (run 14; 22.1% in run 13) | `scripts/check_cells.py` |
| Scan chains, partition | 8, balanced within 5% | 8 of 1,934 to 1,935 flops | `make part-scan`, run 9 |
| Scan chains, top | 16 through the partitions, a lockup latch at every phase crossing | 16 of 8,052 to 8,053 flops, 66 latches (the last of each chain a DHLx1), traced again after the tree | doc/scan.rst, `make top-scan`, run c13 |
| Scan shift simulation | every chain loaded, captured, unloaded | partition: 3 patterns through 8 chains of 15,455 flops, no mismatch, on run 14 after the ECO (Verilator, 271 s; run 13 passed too); top: one pattern through 16 chains of 128,662 flops, no mismatch, on the routed top d4 with run 13's routed partition netlists (Verilator, 2,685 s) | `scripts/scan_sim.py`, tests/scan/README.rst |
| Top setup WNS at placement, SS | -51 ps or better | +0.4 ps in func, capture and mbist, +515.7 ps in shift, on the partition's tree views with ideal clocks at the tree's latency | `make top-modes`, run p9 (runs/ce_top/groute_structure.rst) |
| core_clk insertion to any flop, SS | 595 ps | 649.5 ps after the top's tree, clock wires estimated on M6 and M7, with the H-tree at four times the width (run c16; 746.7 ps in c15) (missed) | `make top-clocks`, runs/ce_top/tree_grid_c16.rst |
| core_clk skew over all flops | 100 ps | 227.9 ps over every flop but the test clock controller's five core_clk registers, which are clocked ahead of the partition pins on purpose (run c16; 245.8 ps in c15) (missed) | `make top-clocks`, runs/ce_top/tree_grid_c16.rst |
| Flat timing across the hierarchy, SS and FF, every mode | 0 ps setup and hold | routed top d4 with run 13's partitions, SS: setup -596.0 ps (func, mbist), -595.6 ps (capture), -93.7 ps (shift); hold -184.9, -197.1 and -1,619.2 ps (shift); FF: setup -171.0 ps (func, mbist), -174.2 ps (capture), 0.0 ps (shift), hold -265.5, -263.2 and -1,283.3 ps (shift) (missed); core_clk over 128,577 flops at SS: insertion 1,251.8 ps, skew 430.0 ps | `make flat-timing`, runs/ce_top/signoff_d4.rst |
| Reset: control outputs known, test_clk stopped | none unknown | none unknown, both levels (synthesized netlists) | `scripts/reset_sim.py` |
| IR drop, partition share 0.5%, top share 2.5% | 0.5% and 2.5% per rail | sign-off's static drop: partition 0.457% VSS and 0.454% VDD (run 14 after the ECO, passes), top d4 2.73% VDD (VSS passes); own scenarios: partition func 6.21% VDD, 5.95% VSS (158.0 mW); shift 3.77%, 4.11% (103.7 mW), on run 14 after the ECO; top (tree c16): func 9.13% VDD, 7.24% VSS at the partitions' pin terminals, 2.91% and 2.97% at the top's own cells; shift up to 5.82% VDD and 4.37% VSS (missed) | runs/ir_scenarios.rst, runs/ce_top/tree_grid_c16.rst, `scripts/ir_scenarios.py` |
| Routing, DRC, LVS, full sign-off run | see doc/specification.rst | partition, run 14 after the ECO: SIGNOFF FAIL with 24 groups passing (DRC, LVS, routing, clocks, IR 0.457%, slack, gate-level runs, mutants among them), size, rtl and electrical (8 slew pins at SS) open, slack failing only on its stale row (removed); top d4: SIGNOFF FAIL, 15 groups pass, routing (7,325 markers), DRC (1,981), LVS (167 shorts) and levels fail, ten groups open under their rows | runs/ce_part/signoff_r14.rst, runs/ce_top/signoff_d4.rst, runs/signoff.csv |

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
`make part-eco` repairs the routed partition in place by script (slew, setup
and hold; its database is the partition's final one). `make top-gds` adds
the GDS with the routed partition's, and `make signoff`
runs every level through these, the project's own checks and `signoff run` at
both levels. The partition's detailed route takes about three hours on eight
threads and peaks at 35.9 GB (run 10), so it needs a machine with little else
running. The top's detailed route takes about four hours on eight threads (run d4).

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

## RTL freeze

The RTL is frozen at commit e5898e7. From there an RTL change needs a reason
from a report, a review or a failing test, and its run record names it. One
change since: commit f59647b gates the top's internal scan enable with
scan_mode (`rtl/top/ce_clock_control.sv`), from the top's first full sign-off
run (runs/ce_top/scan_enable.rst); `designs/` is unchanged. The partition's die is
216.432 x 181.440 um (39,269 um2) and the top's 924.912 x 462.240 um
(427,531 um2).

## Open items

Every miss stands in `signoff/pending` with its figure. The main ones are the
partition's size (about four times the planned cell count, which also makes
the top about 925 x 462 um instead of about 600 x 300 um and its clock trunk
long for the insertion budget) and the top: its spine channel carries about
550 horizontal nets along its whole length against some 560 tracks
(runs/ce_top/spine_cut.rst), so the global route overflows and detailed route
d4 left shorts with the partitions; its routed clock tree reads far longer
than its estimate (1,252 ps insertion and 430 ps skew in flat timing against
645 and 225 estimated); and its IR share, the mutant bar at the top, and the
fixed-point accuracy above 25 dB, for which `doc/accuracy.rst` gives three
rule changes. Two top layout probes were withdrawn this round: M8 for
signals (no overflow, but against the specification's M2 to M7,
runs/ce_top/groute_m8_probe.rst) and placement regions for the spine stages
(eight times the overflow, runs/ce_top/spine_cut.rst). The RTL change of
commit f59647b is not yet in a routed top: d4's figures are those of the RTL
before it.
