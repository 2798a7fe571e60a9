# Astorga-CE

Astorga-CE is the uplink channel estimator of a 100 MHz NR radio unit with 64
antennas. It turns each slot's pilots into per-user MMSE channel estimates from
spatial covariances that it learns over many slots. The design is eight copies
of a hardened partition, `ce_part` (one per group of eight antennas, four SRAMs
each), under a top level, `ce_top`, with an AHB-Lite register port, AXI4-Stream
pilot input and estimate output, a TAP, memory BIST and staggered scan shift.
It is written in SystemVerilog and implemented in the ASAP7 kit with
OpenROAD-flow-scripts at 983.04 MHz.

![The top routed on partition run 19's final views (floorplan f23): eight partitions in two rows, the 18.36 um spine between them, all layers](runs/ce_top/routed_r19.png)

The design is **not signed off**. Partition run 19 holds the current
partition RTL, with the commit-lock mend of commit 0bce981 (a partition
whose port holds a slot's SOS beat refuses FACTOR_START): routed with no
violation and repaired by its late ECO (setup +3.1 ps at SS, hold +6.7 ps
at FF), it has its views, a release (release/ce_part) and a full sign-off
run that passes 27 groups, with record failed on two figures recorded from
run 17 (since written again from run 19) and rtl open under its 'tool:'
row (runs/ce_part/run19.rst; record at commit 7bbb97c, flow of commit
95d7603): it is the partition's last finished layout and lacks none of the
mends. The top's three mends (commits 0d8e10e with efdd385, 47c7221 and
df12d71) are laid out as far as a detailed route that left violations: on
run 19's final views, floorplan f23's global route has no overflow, setup
0.0 ps and hold +10.5 ps after its repair, and its detailed route ended
its rounds with 124 violations, 104 of them shorts at partition pins; that
database is released in release/ce_top, and the top's ECO, GDS, flat
timing and sign-off run have not run on it (runs/ce_top/route_r19.rst,
record at commit 545d86d). **The top's layout is not finished.** Its last
finished layout, d4 on the earlier floorplan with run 13's partitions
(records at commits 9d26075 and f4b3aac), lacks all four mends and fails
its sign-off run. Both levels still miss clock and IR
targets that `signoff/pending` lists with their figures.

The figures below come from the runs that each row names; the commit of each
run is in the run table (runs/runs.csv, runs/README.rst). This README was
last brought up to date on the commit that adds the records of partition
run 19 and of the top's route on its views.

What is closed: the RTL at full size passes the testbench and the mutant bar
at both levels, and three lanes meet their slot time; the partition on the
current RTL (run 19 after its late ECO) passes slack in every mode and
corner, clocks, DRC, LVS, routing, electrical, IR, the gate-level runs and
mutants in its full sign-off run; the partition's size passes the
corrected 192,000 cells and the placed-cell check at 112,464 (at most
118,800), and both die areas pass their goals. On the reworked top
floorplan with its 18.36 um spine, the spine passes its cut rule at every
column and global route has no overflow. What is open: the partition's
'tool:' rtl item and its tree (270.9 ps against 230), the top (no finished layout on this floorplan; the routed d4 on the earlier floorplan fails routing, DRC, LVS, timing, clocks and IR),
the clock budgets at both levels, the top's shift IR share and the
fixed-point accuracy from 15 dB on the workload's load.

The design is about 938,000 placed cells (eight partitions of 112,464 in
run 19 and a top of 38,024 after its tree in f23) against the requirements' estimate of about
206,000: at `LANES = 2`, the smallest count that meets 40,000 cycles, the
filter engines, the inverter and the despreader have datapaths of their own
beside the lanes (doc/specification.rst, Sizes). The specification is in
`doc/` (start with `doc/specification.rst`).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slot time, N_RE 16 (`bench_slot_cycles`), every pilot's covariance updated | 40,000 cycles | 36,724 | `signoff --only bench`, ce_top, workload |
| Slot time, N_RE 64, every pilot's covariance updated | 40,000 cycles | 36,746 | testbench run workload64 (its log) |
| Slot time at one and three lanes, N_RE 16 (64) | about 80,000 and 27,000 cycles | 69,219 at one lane; 26,238 (26,716) at three | `make bench-lanes LANES=1` and `LANES=3`, commit 3373bd0 |
| Testbench runs | all pass, under 40 s together | 12 of 12 at both levels (the bench's limit of runs), about 25 to 31 s together in the runs of this landing; the BIST status bench and the workload at three lanes pass beside them | `make function`, `signoff run`, CI of commit 8d2cd90 |
| Mutants caught, all modules | 26 of 30 | 26 of 30 at ce_top (survivors 3, 5, 21 and 22; tests/cases/README.rst) and 26 of 30 at ce_part, one more equivalent (survivors 18, 19, 21 and 27) | `signoff --only coverage,mutants` on the RTL of commit 73f67e0 (1,421 s at -j 4 for ce_top, 1,172 s at -j 3 for ce_part) |
| Coverage, lines and branches | 90% | ce_top 99.31% and 97.95%, ce_part 99.21% and 98.24% | `signoff --only coverage` on the RTL of commit 73f67e0 |
| Fixed-point loss against float MMSE, 0 to 35 dB | 1 dB | workload's load (16 users two per pilot, four interferers, three-path channels): 7.05 dB at 15 dB, 6.05 dB at 20 dB, 7.42, 7.20 and 8.54 dB at 25, 30 and 35 dB, with pivot clamps (ERR_PIVOT) in about 2% of slots from 15 dB, under 1 dB only up to 10 dB; one user per pilot 10.54 dB and one user alone 3.05 dB at 35 dB (missed) | `python3 model/accuracy.py workload --jobs 3`, doc/accuracy.rst |
| Partition cells | about 108,000 placed (corrected at RTL freeze from 24,000; 192,000 in the limits) | 112,464 placed, 9,289 of them hold buffers (run 19 after its late ECO; at most 118,800 in the check); sign-off's size group passes with 104,170 synthesized | `scripts/check_cells.py`, runs/ce_part/run19.rst |
| Partition setup WNS at placement, SS, every mode | -51 ps or better | +21.2 ps (func, capture, mbist), +3,690.7 ps (shift) | runs/ce_part/timing_rework.rst, run 4 |
| Partition setup WNS after the clock tree, SS | -51 ps or better | +4.9 ps after the tree, +13.1 ps after global route (func, capture, mbist) | runs/ce_part/route.rst, run 11 |
| Partition hold after the clock tree, FF | 0 ps or better | +5.8 ps after the tree, +8.6 ps after global route | runs/ce_part/route.rst, run 11 |
| Partition after detailed route, extracted | 0 ps setup at SS, 0 ps hold at FF | run 19 (current RTL) after its late ECO (8 Vt swaps), sign-off: setup +3.067 ps, hold +6.702 ps, every mode and corner (shift setup +3,664.4 ps at SS, hold +7.2 ps at FF); as routed -38.0 ps setup | runs/ce_part/run19.rst, runs/ce_part/signoff_r19.txt |
| Partition utilization | 52% | 49.9% of a 211.2 x 177.1 um core | `scripts/check_floorplan.py` |
| Partition clock, pin to flop, SS | 230 ps (budget since RTL freeze) | run 19 after its late ECO: 270.9 ps latest, 199.1 ps earliest, 230.0 ps mean; run 15 after its second ECO, with a wide trunk rule: 269.6 ps (missed) | runs/ce_part/run19.rst, runs/ce_part/run15.rst |
| SLVT share | 32% | 20.3% of the partition's cells (run 19 after its late ECO) | `scripts/check_cells.py` |
| Scan chains, partition | 8, balanced within 5% | 8 of 1,934 to 1,935 flops | `make part-scan`, run 9 |
| Scan chains, top | 16 through the partitions, a lockup latch at every phase crossing | 16 of 8,052 to 8,053 flops, 66 latches (the last of each chain a DHLx1), traced again after the tree | doc/scan.rst, `make top-scan`, run c13 |
| Scan shift simulation | every chain loaded, captured, unloaded | partition: 3 patterns through 8 chains of 15,462 flops, no mismatch, on run 19 after its late ECO (Verilator, 389 s; runs 13 to 17 passed too); top: one pattern through 16 chains of 128,662 flops, no mismatch, on the routed top d4 with run 13's routed partition netlists (Verilator, 2,685 s); no run on a top of the reworked floorplan | `scripts/scan_sim.py`, tests/scan/README.rst |
| Top setup WNS at placement, SS | -51 ps or better | +2.97 ps in func on partition run 19's final views (f23, runs/ce_top/route_r19.rst; global route -48.5 ps before its repair, 0.0 ps after it, hold +10.5 ps at FF); +11.11 ps in func (run f23, the core reset through relays, run 17's views after its ECOs, placement parasitics); on the global route's parasitics f23 reads -71.7 ps before its repair and 0.0 ps after it, with the tree extracted (hold -6.9 ps at FF) | flow log 3_5_place_dp, runs/ce_top/route_r19.rst, runs/ce_top/floorplan_f23.rst |
| core_clk insertion to any flop, SS | 595 ps | 747.9 ps to the latest flop at global route f23, with the partition pins at 411.1 to 421.4 ps (f22: 752.8 ps, pins 409.9 to 417.7 ps); 649.5 ps in the estimate of c16 on the earlier floorplan (missed) | `make top-clocks`, runs/ce_top/floorplan_f23.rst |
| core_clk skew over all flops | 100 ps | 201.0 ps at global route f23 (f22: 207.1 ps); 227.9 ps in c16 on the earlier floorplan, leaving out the test clock controller's five core_clk registers, which are clocked ahead of the partition pins on purpose (missed) | `make top-clocks`, runs/ce_top/floorplan_f23.rst, runs/ce_top/floorplan_f13.rst |
| Flat timing across the hierarchy, SS and FF, every mode | 0 ps setup and hold | routed top d4 with run 13's partitions, SS: setup -596.0 ps (func, mbist), -595.6 ps (capture), -93.7 ps (shift); hold -184.9, -197.1 and -1,619.2 ps (shift); FF: setup -171.0 ps (func, mbist), -174.2 ps (capture), 0.0 ps (shift), hold -265.5, -263.2 and -1,283.3 ps (shift) (missed); core_clk over 128,577 flops at SS: insertion 1,251.8 ps, skew 430.0 ps | `make flat-timing`, runs/ce_top/signoff_d4.rst |
| Reset: control outputs known, test_clk stopped | none unknown | none unknown, both levels (synthesized netlists) | `scripts/reset_sim.py` |
| IR drop, partition share 0.5%, top share 2.5% | 0.5% and 2.5% per rail, 3% in sum | partition's final database (run 19 after its late ECO), sign-off: 0.173% VDD, 0.166% VSS; own scenarios with gate-level activity: func 0.248% VDD and 0.245% VSS, shift 0.126% and 0.106% with the activity of a gate-level scan load; top f7 (placed, no tree): func 2.075% and 2.166% (sum 2.411%), shift 2.964% to 3.226%, over the top's share, and the sum up to 3.332% (missed) | runs/ir_scenarios.rst, runs/ir/drop_maps.rst |
| Routing, DRC, LVS, full sign-off run | see doc/specification.rst | partition, run 19 after its late ECO: SIGNOFF FAIL with 27 groups passing (routing, DRC, LVS, electrical, slack, clocks, IR, gate-level runs, mutants among them), record failed on two figures recorded from run 17 (cell area, wire length; written again from run 19 since), rtl open ('tool:'); top d4 (RTL without the four mends): SIGNOFF FAIL, 15 groups pass, routing (7,325 markers), DRC (1,981), LVS (167 shorts) and levels fail, ten groups open under their rows | runs/ce_part/run19.rst, runs/ce_part/signoff_r19.txt, runs/ce_top/signoff_d4.rst |

Figures of the top's runs before its route on partition run 19
(runs/ce_top/route_r19.rst) rest on partition views of earlier partition
databases, and every partition view rests on the SRAMs' typical-only views,
so paths through the SRAMs are estimates.

## Test command

```
make ci
```

It runs the checks of every landing: `signoff lock`, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the partition's flow through
placement, `signoff run --early` on the placed partition and on the top's
synthesized netlist, the floorplan check `scripts/check_floorplan.py`, the
shift-gate and BIST-status benches (`tb/shift_enable_check.py`,
`tb/bist_status_check.py`), memory BIST on the whole top with one RAM
given a stuck cell, once for each of the 32 RAMs (`tb/bist_fail_check.py`),
the workload at three lanes (`make bench-lanes
LANES=3`), and the bad inputs of the project's own checks
(`tests/cases/*_bad`). `.ci/run` installs what these need and calls it.

Other targets: `make function` (testbench at both levels), `make bench-lanes
LANES=n` (the workload runs with every partition at `n` lanes), `make cases`
(vectors from the model), `make model` (vectors and the accuracy study),
`make part-place`, `make part-scan`, `make part-cts`, `make part-groute` and
`make part-views` (partition stages), `make top-place`, `make top-cts` and
`make top-clocks` (top stages). Every stage restarts only when the content of
its inputs changed. `make part-route` and `make top-route` add detailed
routing, fill and GDS, and `make flat-timing` times the routed hierarchy flat.
`make part-final` runs the late ECO on the routed partition
(flow/ce_part/eco_late.tcl and eco_late_apply.tcl: SLVT swaps of drivers
over their slew limit, then Vt swaps where setup still misses on the
extracted route, with a hold floor, every wire left as routed); its database
(build/ce_part/final) is the partition's final one, and `make part-views`
writes its abstract and timing views from it, one corner per OpenROAD run.
The global route repairs with margins of its own (40 ps setup, 15 ps hold,
15% slew, flow/ce_part/backend.mk), so that the routed database needs no
more than those swaps. `make part-eco` (flow/ce_part/eco.tcl: sizing and
buffers for slew, setup and hold, then every signal net routed again) is no
longer in the chain and no build or CI step calls it. It is kept for a
route that the late ECO's swaps cannot close; its last complete run is run
17's ECO, at commit 046b370 (runs/ce_part/run17_eco.rst), and at commit
a288f19 (run 18's second rebuild) it made its repairs and was stopped in its
full re-route. `make part-release` writes the final
database, its netlist, views and scan chains with the digest of the
partition's sources into release/ce_part (scripts/release.py, about 26 MB
compressed), and `make part-restore` unpacks them and extracts the SPEF, DEF
and GDS from the database, failing if its facts or the SPEF's total
capacitance differ from the release's. `make top-release` and `make
top-restore` do the same for the top's routed database before its ECO
(release/ce_top), and `make top-gds TOP_ROUTED=top-restore` runs the top's
ECO and GDS on the restored one.
`make signoff` takes each level's release when it matches the sources. The top's flow takes
the partition's final views (build/ce_part/views) throughout. `make
top-eco` repairs the routed top by script (slew, setup and hold at FF, with
only the edited nets routed again, flow/ce_top/eco.tcl); its database
(build/ce_top/final.odb) is the top's final one. It has run through only
on the kit's gcd design; on the routed top of run 19's views it stops
before its route (runs/ce_top/route_r19.rst). `make top-gds` adds the GDS with the routed
partition's, and `make signoff` runs every level through these, the
project's own checks and `signoff run` at both levels. The partition's
detailed route took 54 minutes on twelve threads in run 19 (2 h 15 min on
a slower machine of the same kind) and peaks near 40 GB, so it must run with nothing beside it but jobs of a few GB: beside a
CI run it was ended by the out-of-memory killer. The top's detailed route took 1 h 28 min on twelve threads on run 19's views (d4: about four hours on eight).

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
| `doc` | specification, interface, arithmetic, accuracy, design review, integration notes |
| `runs` | run records, report excerpts and layout pictures |

## RTL freeze

The RTL is frozen at commit e5898e7. From there an RTL change needs a reason
from a report, a review or a failing test, and its run record or its test
names it. The changes since:

| Commit | Change | Test that fails before it |
|---|---|---|
| f59647b | the top's internal scan enable gated with scan_mode (`rtl/top/ce_clock_control.sv`) | the top's first full sign-off run (runs/ce_top/scan_enable.rst) |
| 03b22bc | the partition's sig and its low flag reset to 4 and raised, as SIGMA2 = 0 gives at a TAKE (`rtl/part/ce_config.sv`) | bench run `commit` (FACTOR_START before any TAKE) |
| 0d8e10e | TAKE_IN_FLIGHT held until every partition has accepted its SOS beat with TAKE (register file, spine, column ports) | bench run `commit` |
| df12d71 | a BIST_START held through a core reset starts no BIST run (`rtl/top/ce_bist_control.sv`) | bench run `bist` (its reset part) |
| 47c7221 | DONE rises two core_clk cycles after the fail flags | `tb/bist_status_check.py` |
| fbda749, 3373bd0 | the filter's rounds span subbands, estimate rows are dealt to the lanes in turn, a shallower RAM arbiter, beat matrices at three lanes, and the updater's window at odd lane counts | `make bench-lanes LANES=3` |
| efdd385 | the TAKE handshakes and done flags registered where they reach the register file (timing only: the lock holds a cycle longer, SLOT_DONE rises a cycle later) | no test fails before it; global route f18 missed setup by 193.3 ps on these paths (runs/ce_top/floorplan_f18.rst) |
| 0bce981 | a partition whose port holds a slot's SOS beat refuses FACTOR_START with ERR_ACCESS, so that beat is never held through a factorization after the commit lock opened (`rtl/part/ce_pilot_in.sv`, `rtl/part/ce_config.sv`) | bench run `commit` (FACTOR swept across a partition's acceptance of its SOS beat) |
| 73f67e0 | the top's core reset through a relay per column and the south strip, then copies beside their logic; `pil_tready` falls after the second core_clk edge of a reset (was the first) | no test fails before it; global route f22 missed setup by 135.0 ps on the reset copies (runs/ce_top/floorplan_f18.rst) |

Partition run 19 (runs/ce_part/run19.rst) holds every partition change in a routed, repaired database with its views, its release and a full sign-off run. The top holds its changes as far as a detailed route with 124 violations left, on run 19's views (runs/ce_top/route_r19.rst); the last finished top layout, d4 (runs/ce_top/route_d4.rst), holds none of the four mends (0d8e10e with efdd385, 47c7221, df12d71 and the partition's 0bce981).
The partition's die is 216.864 x 181.440 um (39,348 um2, run 19) and the
top's 926.640 x 463.320 um (429,331 um2).

## Open items

Every miss stands in `signoff/pending` with its figure; the review cases of
the rework and their status are in doc/design_review.rst. The main ones:

* The top has no finished layout that holds the mends. On partition run
  19's final views its global route (f23) has no overflow and meets setup
  and hold after its repair, with 16 endpoints at lockup latches inside
  the repair's 10 ps setup margin; its detailed route (twelve threads, at
  most five rounds) took 1 h 28 min and left 124 violations, 104 of them
  shorts between top nets and the partitions' obstructions beside their
  pins (runs/ce_top/route_r19.rst); in func on its extracted SPEF it
  misses setup by 7.6 ps at SS and hold by 40.5 ps at FF (partition 3's
  estimate outputs into column 3's merge stage), with 882 pins over their
  slew limit at SS. The top's ECO (flow/ce_top/eco.tcl) stopped on it
  before its route: its unrouting found none of the edited cells' nets, and
  its incremental global route, which does not allow congestion, stopped
  with GRT-0116 (runs/ce_top/eco_r19.txt); both faults of the script are
  still to mend. That routed database is released
  (release/ce_top) and restores with the same facts and extraction, but no
  ECO, GDS, flat timing or top sign-off run holds the mends yet. The steps
  that follow: `make part-restore`, `make top-synth top-gds
  TOP_ROUTED=top-restore`, `make flat-timing` and `signoff run
  signoff/ce_top.toml` (or `make signoff`, which takes both releases),
  once the ECO runs through.
* Partition run 19's full sign-off run (runs/ce_part/run19.rst) failed
  record on two figures recorded from run 17, which `signoff run
  signoff/ce_part.toml --only placement,routing --record` has since written
  from run 19, and has rtl open under its 'tool:' row. Its hold at FF is
  +6.7 ps, against the 4 to 6 ps by which flat timing has read a block's
  hold worse than the block alone; no flat timing of the new top has run.
* The global route's 40 ps setup margin did not hold in run 19: the route
  read 83 ps worse at SS on the filter engine 0 to lane 0 paths, and the
  late ECO's eight Vt swaps closed them to +3.1 ps.
* The clocks: the partition's tree reads 270.9 ps against 230 (run 19);
  the top's partition pins read 411.1 to 421.4 ps against the 330 ps
  share, the latest flop 747.9 ps and the skew 201.0 ps at global route
  f23 (on run 17's views; not measured on run 19's).
* The top's shift IR share (2.964% to 3.226% against 2.5%).
* The fixed-point accuracy, which misses 1 dB from 15 dB on the workload's
  load (7.05 dB at 15 dB, pivot clamps in
  about 2% of slots; doc/accuracy.rst).
* The bench's scan checks see the ports only, not the capture pulses, so a
  pair of pulses that came one cycle late together would pass. In the run
  `scan` at two lanes the outputs move on one core_clk edge of the capture,
  so only the run `testmode` checks the spacing of the pulses. The first
  scan session of the run `scan` does not hold `tap_trst_n` low, which the
  first step of entering scan mode asks for (doc/integration.rst).
* At `LANES = 3` only one output moves in the first shift of the run
  `testmode` (the bridge read in flight, on the shift_clk0 edge), because
  both stream outputs are already at the level they keep; the run checks
  that move against the shift edge, but the phase rests on a single sample
  there. `make bench-lanes` runs the workload alone.
* A failing RAM is taken from its collar to BIST_STATUS by
  `tb/bist_fail_check.py`, one stuck cell at a time in RTL simulation.
  Two failing RAMs at once, coupling faults and address faults have no run.

`make handoff` builds the hand-off views (netlists, SPEF, LEF and Liberty per
corner, SDC, scan chain description, IR results, manifest) into
build/handoff; on today's databases its GDS, SDC, IR and timing steps fail as
runs/handoff/handoff.rst explains. doc/integration.rst gives the chip team's
integration notes.
