IR drop scenarios, first run on the partition
=============================================

``scripts/ir_scenarios.py`` runs the two static IR scenarios of the
specification (Budgets) at both levels with OpenROAD's psm, one session a
scenario, and holds every rail to its share: 0.5% of the 0.63 V SS supply from
the partition's M6 pins to its cells, 2.5% from the bumps to the partition pins
at the top, and 3% for the two together. The drop is read at cell pins from
psm's voltage file, so a grid node between straps never sets the figure.

Functional power comes from the sustained workload of the top bench
(``+test=workload``, the run that the sign-off power check also uses). The
activity step traces ``dut.u_part0`` in Verilator, finds the busiest window of
1,024 cycles and gives every partition register its own toggle count there. A
register that the netlist renamed takes the mean of its module. The clock then
runs at 1.25 times its rate (813.8 ps), so every toggle costs 1.25 times the
power, and each active SRAM draws 1.25 times its figure (2.0 mW for a 256x64,
3.5 mW for a 256x128). Leakage is not scaled. Shift power has every scan flop
toggling every other cycle with a 2.5 ns clock, which puts one shift cycle's
energy into its column's window, and the SRAMs at their Liberty leakage.

The commands were::

    python3 scripts/ir_scenarios.py activity
    python3 scripts/ir_scenarios.py part --part-odb build/ir/inputs/ce_part_placed.odb --work build/ir_placed
    sh tests/cases/ir_scenarios_bad/run.sh

``ce_part_placed.odb`` is a copy of ``build/ce_part/placed.odb`` of the main
build, written at 11:13 UTC on 2026-12-23 (sha256 00f575eff765e679), before
the scan chains and the tree. The script writes each scenario's power report,
voltage files and ``result.json`` under ``build/ir_placed/ce_part/``, and the
table below is its ``summary.txt``.

Results
-------

.. list-table:: Partition, placed database 00f575eff765e679
   :header-rows: 1

   * - Scenario
     - Power (mW)
     - VDD drop
     - VSS drop
     - Share
     - Verdict
   * - func, 1.25 x workload peak
     - 241.0
     - 41.60 mV, 6.60%
     - 45.42 mV, 7.21%
     - 0.5%
     - fail
   * - shift, one column's window
     - 162.7
     - 25.50 mV, 4.05%
     - 25.14 mV, 3.99%
     - 0.5%
     - fail

In func the power splits into 105 mW of flops, 118 mW of logic, 4.5 mW of
clock gates and buffers, and 13.75 mW of SRAMs. psm prints its own total
(228 mW) with the SRAMs' Liberty power left out, and the script checks that
total against its own sum within 1%, which passed on every rail. The activity step found its peak in window 71 (73.96 to
75.00 us) with 5,954,128 bit toggles against 5,059,053 in the third quartile.
Of 15,478 registers, 9,555 took their own toggles and 5,923 their module's
mean (0.060 a cycle), and 364 input ports were driven from the trace.

The drop is local. The average over all nodes is 1.7 mV, but the two MAC lanes
sit in the south corners beside the SRAMs, and the worst pins of every
scenario are in ``g_lane[0]``::

    FAIL ce_part func VDD: 41.60 mV = 6.603% of 0.63 V (limit 0.5%), 241.0 mW, worst at g_lane\[0\].u_lane/_15863_ (59.3, 32.1) um
    FAIL ce_part func VSS: 45.42 mV = 7.210% of 0.63 V (limit 0.5%), 241.0 mW, worst at g_lane\[0\].u_lane/_15860_ (58.7, 31.9) um

On the earlier placed database of the same build (09:54 UTC, sha256
b9f439b52db00d68, func 226.0 mW and 5.66% on VDD), a map of instance power in
10 um squares showed each lane at about 63 mW, with up to 7 mW in one square
against 0.6 mW on average. The partition's grid is the platform's (M1 and M2
rails 18 nm wide, M5 straps of 0.12 um and M6 of 0.288 um on a 5.4 um pitch),
and it was not sized for that density. Either scenario alone takes the whole
3% budget, so the top's share cannot be met by the partition as placed.

The remedies lie outside this script and were not tried: denser or wider M5
and M6 straps over the lanes, spreading the lanes with a placement density
limit, or a lower functional power. A drop this far over the share also
questions the power figure itself, which comes from activity propagated
through the logic from the register toggles, not from a gate-level
simulation. The sign-off power check simulates the final netlist and will
give the figure to compare.

Bad input
---------

``tests/cases/ir_scenarios_bad/strap_cut.tcl`` removes VDD's M5 straps and
every VDD via whose centre lies in the middle third of the partition. On the
copy of the placed database (``build/ce_part/placed.odb`` in this build
folder) it removed 13,191 shapes, and psm stopped on the open grid, which the
script reports as a failure::

    FAIL ce_part shift: OpenROAD stopped (1, [ERROR PSM-0069] Check connectivity failed on VDD.), see build/ir_scenarios_bad/ce_part/shift/openroad.log
    IR FAIL: 1 failed (ce_part shift)
    ir_scenarios_bad: PASS

Since the intact partition already fails its share, a cut that only raised
the drop could not show the check at work, which is why ``run.sh`` asks for
the connectivity error on VDD by name.

Not run
-------

The top level was not run. The rebuild had not yet written the partition's
views or any top database past synthesis, so neither the bump sources nor the
partitions' load at the top were analysed. That part of the script (M8 and M9
at the extraction rules' 8.4 and 8.9 mohm/um, sources read from
``signoff/ce_top.toml`` and checked to lie on each net's M9 straps, partition
power from the partition run, column ``k`` holding partitions ``k`` and
``k+4``) has not been executed once. The partition was not run on its
post-tree or routed database either, and the sign-off command's own ir check
was not run. Signal parasitics are placement estimates at every stage, global
route included.

Run on partition run 13 and top tree c15
----------------------------------------

``python3 scripts/ir_scenarios.py all`` on run 13's partition after global
route (``build/ce_part/groute.odb``) and the top after tree c15
(``build/ce_top/cts.odb``)::

    ce_part  func      VDD      169.0    39.88   6.331      0.5
    ce_part  func      VSS      169.0    42.16   6.693      0.5
    ce_part  shift     VDD      107.7    23.99   3.809      0.5
    ce_part  shift     VSS      107.7    24.98   3.966      0.5

The worst functional node is a cell of ``g_lane[0].u_lane`` at (64.9, 32.7)
um, next to the SRAMs, as on the placed partition.

The top part of the script ran for the first time and stopped in every
scenario. Two faults of the script came out and were fixed:
``set_power_activity`` divides by the shortest clock period, which a
generated clock only has once timing is updated, so func read infinite
switching power and shift stopped on a division of zero by zero (the session
now updates timing first); and ``tomllib`` needs the configuration opened in
binary mode. The third stop is a real fault of the floorplan::

    RuntimeError: VDD: 688 of 688 source points off the M9 straps, first [(10.894, 25.12), (10.894, 29.12), (10.894, 33.12)]

``flow/ce_top/floorplan.py`` writes the bump source points and the M9 strap
offset that pdngen receives (``grid_m9_offset 2.7635``, counted from the
core's corner at 1.08 um), expecting the first VDD strap from 3.84 to 5.44 um.
pdngen laid it from 6.169 to 7.769 um, with the next at 12.419 um, so every
source point sits 2.33 um off its strap. The sign-off command's IR group
reads the same points. The straps of both nets on M8 and M9 show pdngen's
rule: the offset runs from the core's corner to the centre of the first
strap, and the first strap is VSS (VSS centres at 1.08 + 2.7635 + k x 6.25
um, VDD 3.125 um further). floorplan.py now writes the offset on that rule
(0.4385 um on M9 and 0.3525 um on M8 for this die), and its ``--check``
holds every source point of ``signoff/ce_top.toml`` to its own net's M9
straps. On tree c15's floorplan that check failed on both nets (0 of 688 and
0 of 680 points on their straps); on the floorplan rebuilt with the new
offset it passed (688 of 688, 680 of 680). The top's IR has not been run on
a database with the new grid, which needs the top placed and treed again.

Lane grid, crossing sources and gate-level activity (run 14 after the ECO)
--------------------------------------------------------------------------

Until now the partition's runs fed the grid from every node of its M6 pins,
which the top never does. The top reaches a partition only where one of its
M7 straps crosses one of the partition's M6 pins, so the partition's sources
are now a square of strap width on each crossing (``column_straps`` and
``partition_source_files`` in the script). The top's M7 straps moved to a
pitch of 10.368 um (162 tracks, each strap centred on a track, see below),
and the column pitch of 228.096 um is exactly 22 strap pitches, so all eight
partitions see the same pattern: VSS at 1.360 um and VDD at 6.544 um from
the partition's west edge, then every 10.368 um. With the platform's grid
this alone raised func from 39.15 and 37.50 mV to 44.50 and 44.92 mV.

The drop sits in the two MAC lanes beside the SRAMs, where today's map put
up to 3.3 mW in a 5 um square. We tried wider M5 and M6 straps first and
found that the M1/M2 rails and the M2-to-M5 stacks set most of the drop, so
``flow/ce_part/pdn.tcl`` gives the lanes more narrow straps instead:

* M5 straps of 0.12 um, a VDD/VSS pair every 2.7 um over the whole core,
  and a pair every 1.35 um over lane 0 (x = 25.4 to 88.2 um) and lane 1
  (x = 128.0 to 193.5 um). The bands stop short of the 3 um strips along
  the SRAM pin edges.
* M6 pins, a pair every 2.7 um, 0.544 um wide up to y = 88 um (lanes and
  SRAMs) and 0.288 um above.
* Rails, connections and the SRAM grid as the platform's.

Variants on the same copy, func with today's propagated activity and the
earlier 10.8 um strap pattern (VDD and VSS in mV):

.. list-table::
   :header-rows: 1

   * - M5
     - M6
     - func at 158.0 mW
   * - platform (0.12 um, pair every 5.4 um)
     - platform (0.288 um, 5.4 um)
     - 43.15, 45.07
   * - 0.216 um, 2.7 um
     - 0.288 um, 2.7 um
     - 13.65, 14.97
   * - 0.216 um, 2.7 um
     - 0.544 um, 2.7 um
     - 12.32, 12.82
   * - 0.12 um, 1.35 um in the lanes, 5.4 um elsewhere
     - 0.544 um, 2.7 um in the south
     - 9.81, 11.82
   * - as committed
     - as committed
     - 9.81, 11.86 (shift 7.07, 8.91)

Each net's worst pin moved by under 0.4 mV between the phases of columns 0,
1 and 2 of the old pattern.

Tracks
~~~~~~

``scripts/ir_scenarios.py regrid`` strips a copy of the partition of its
wires and supply pins, builds the grid from a PDN script and reports the
share of each layer's track length inside the core that the supply shapes
take, each shape widened by the layer's spacing, and the number of tracks
that a shape cuts at least once. The same script on the floorplan stage's
``2_3_floorplan_tapcell.odb`` gave the same figures, so the grid does not
depend on the placement. pdngen warns 21 times (PDN-0195) that it drops the
stacks of one VDD strap at x = 89.5 um on rails cut short by cov_ram0's
halo.

.. list-table:: Tracks taken by the grid (share of length, tracks cut)
   :header-rows: 1

   * - Layer
     - Tracks
     - Platform grid
     - Lane grid
     - Global route use, run 14
   * - M2
     - 4,593
     - 12.45%, 657
     - 12.45%, 657
     - 41.4%
   * - M3
     - 5,892
     - 0.61%, 320
     - 2.07%, 1,024
     - 34.4%
   * - M4
     - 3,690
     - 0.90%, 1,521
     - 2.97%, 1,521
     - 24.2%
   * - M5
     - 4,419
     - 6.33%, 280
     - 22.69%, 1,004
     - 8.8%
   * - M6
     - 2,768
     - 14.31%, 396
     - 37.64%, 1,042
     - 12.1%

The new metal is mostly on M5 and M6, which global route used least
(``5_1_groute.log``). The cost that counts is on M3, where about 700 more
tracks are cut every 0.54 um by stack pads, most of them inside the lane
bands.

Gate-level activity
~~~~~~~~~~~~~~~~~~~

``scripts/gate_activity.py`` writes the routed netlist from
``eco/6_final.odb`` without its physical cells, inlines the kit's cell models
with Yosys (every wire kept, so that every net keeps its name) and puts it in
place of ``u_part0`` in the top bench, the other seven partitions staying
RTL. The window is the busiest one of the activity step, window 71 of 1,024
cycles (73,958.144 to 74,999.808 ns). One run traces ``u_part0`` over the
window and stops at its end (95 s), and a second run goes to the end of the
workload (124 s)::

    FIGURE slot_cycles 32156
    BENCH PASS
    gate_activity: 1199750 bits, 177502668 toggles in 1024 cycles (73958.144 to 74999.808 ns)

``ir_scenarios.py part --gate-activity`` then gives every driven net its
toggles and its time at 1, found by the net's name or by a pin on it, and
stops if fewer than 90% of the driven nets are named. All 109,061 were.

.. list-table:: Partition power in the window, func (mW)
   :header-rows: 1

   * - Part
     - At 1.25 times the clock
     - At the clock
     - Sign-off
   * - Cells
     - 38.35
     - 31.2
     - 19.5
   * - SRAMs by Liberty
     - 13.75
     - 11.1
     - 22.1
   * - Total
     - 52.1
     - 42.3
     - 41.6

The scenario counts the SRAMs at their fixed figures, which also come to
13.75 mW, so the scenario's power is 52.1 mW against 158.0 mW propagated
from the register toggles. At the clock's own rate the window draws 42.3 mW,
1.02 times sign-off's 41.6 mW (``power_mw`` of
``build/signoff/ce_part_eco14/report.json``, the mean over the whole workload
with every partition at gate level). The cells draw 1.6 times sign-off's cell
power, as a busy window should, and the SRAMs half of sign-off's macro power.
The dynamic power at the clock's rate is taken as the figure at 1.25 times
the rate divided by 1.25.

Results
~~~~~~~

All on copies of run 14 after the ECO (``eco/6_final.odb``, sha256
5cae84eabcf1cc58), with the sources on the top's crossings. The lane grid's
copy is ``regrid`` of it with ``flow/ce_part/pdn.tcl`` (sha256
59f9617b17e6524a)::

    PASS ce_part func VDD: 1.48 mV = 0.235% of 0.63 V (limit 0.5%), 52.1 mW, worst at u_pilot_in/port_data\[255\]$_DFFE_PP_ (109.1, 178.5) um
    PASS ce_part func VSS: 1.66 mV = 0.264% of 0.63 V (limit 0.5%), 52.1 mW, worst at clkbuf_4_11_0_clk (173.3, 68.6) um
    FAIL ce_part shift VDD: 6.81 mV = 1.081% of 0.63 V (limit 0.5%), 103.7 mW, worst at u_inverter/u_pivot/_13110_ (101.1, 56.4) um
    FAIL ce_part shift VSS: 8.20 mV = 1.301% of 0.63 V (limit 0.5%), 103.7 mW, worst at g_lane\[1\].u_lane/_18346_ (190.6, 52.9) um

.. list-table:: Partition, worst cell pin per rail (VDD, VSS)
   :header-rows: 1

   * - Scenario
     - Power
     - Platform grid
     - Lane grid
   * - func, propagated
     - 158.0 mW
     - 7.06%, 7.13%
     - 1.51%, 1.70%
   * - func, gate-level window
     - 52.1 mW
     - 0.62%, 0.72%
     - 0.235%, 0.264%
   * - shift
     - 103.7 mW
     - 4.25%, 4.82%
     - 1.08%, 1.30%

With the gate-level window the functional scenario meets its share on the
lane grid and misses it on the platform's. Shift still misses by a factor
of 2.6 on VSS. Its power is the scenario's own rule (every flop toggling
every other shift cycle, propagated through the logic), which has not been
compared with a gate-level shift run.

The activity step, run again on this RTL, found the same window (5,954,128
bit toggles against a third quartile of 5,059,053), and the gate-level bench
printed the same event times as the RTL bench to the picosecond.

Top
~~~

``flow/ce_top/pdn.tcl`` now lays each net's M7 straps every 10.368 um with
every strap centred on an M7 track, so a strap takes exactly nine tracks and
the estimate wires over the south row keep the tracks between the straps
whole. The straps keep that pitch over every partition, the estimate bands
included. On the top after its tree (``build/ce_top/cts.odb``, sha256
051e7a4ce18633d7, regridded by the same ``regrid`` step) the straps take
11.10% of M7's track length (1,602 of 14,418 tracks) against 11.70% (1,689)
on the old 10.8 um pitch, whose off-track straps each took ten or eleven
tracks. Every crossing of a strap with a partition pin has its via, as
before (693 on VDD over ``u_part0``).

psm joins a block's current to one node of each supply pin, so at the top
each partition drew its whole current through the middle of its M6 pins,
and every worst pin of the earlier top runs was a partition terminal. The
script now builds, in a copy of the database, a load instance on every
crossing of a top M7 strap with a partition's M6 pin (693 on VDD and 660 on
VSS for each partition of this database) and gives each an equal share of
its partition's power, while the partition itself draws nothing. psm's own
total matched the script's within 1% in every session. The equal shares
ignore that a partition draws most of its current in the south half.

The partition's power came from the lane grid's runs above (func 52.1 mW
from the gate-level window, shift 103.7 mW), the top's own registers from
the activity step's mean (0.098 toggles a cycle)::

    PASS ce_top func VDD: 10.35 mV = 1.643% of 0.63 V (limit 2.5%), 438.4 mW, worst at clkbuf_0_fabric_clk (238.4, 149.8) um, 3.37 mV at the partitions' pins
    PASS ce_top func VSS: 11.84 mV = 1.879% of 0.63 V (limit 2.5%), 438.4 mW, worst at htree_buf37 (463.1, 266.2) um, 3.11 mV at the partitions' pins
    FAIL total shift0 VSS: top 2.243% + partition 1.301% = 3.544% (limit 3.0%)

.. list-table:: Top, worst pin per rail (VDD, VSS), and the sum with the partition
   :header-rows: 1

   * - Scenario
     - Power
     - Top
     - Top plus partition
   * - func
     - 438.4 mW
     - 1.643%, 1.879%
     - 1.877%, 2.143%
   * - shift0
     - 272.2 mW
     - 2.058%, 2.243%
     - 3.139%, 3.544%
   * - shift1
     - 272.2 mW
     - 1.847%, 1.981%
     - 2.928%, 3.282%
   * - shift2
     - 272.2 mW
     - 1.793%, 1.944%
     - 2.873%, 3.245%
   * - shift3
     - 272.2 mW
     - 1.480%, 1.737%
     - 2.560%, 3.038%

Every top scenario meets the top's 2.5% share, and the worst pins are now
the top's own cells in the spine channel and beside it. The earlier top run
(tree c16, old grid, one node a pin, partitions at run 13's propagated
169.0 mW) read 57.49 and 45.60 mV in func, all at partition terminals. On
this database with the loads spread and the same 169.0 mW partitions, func
read 15.47 and 15.65 mV (``build/ir_top/test``, func only). Func meets the
3% sum.
Shift misses it in five of eight rail and column cases, by up to 0.54
points, and the partition's shift drop is most of the excess.

Bad inputs
~~~~~~~~~~

Both new checks were seen to fail on real faults before the runs above.
The first gate-level trace held nothing of the partition, because a
file-based ``tracing_off`` on the bench hid every module below it, and the
next two named too few nets, once because Verilator leaves nets named like
``_01234_`` out of a trace without ``--trace-underscore`` and once because
Yosys merged a buffer's output into its input::

    gate_activity: FAIL /work/wt_ir/build/ir/gate/window.vcd: no timescale or no signal under ce_top_tb.dut.u_part0
    FAIL ce_part func: ... RuntimeError: gate activity names 77457 of 109061 driven nets, 90% needed
    FAIL ce_part func: ... RuntimeError: gate activity names 82407 of 109061 driven nets, 90% needed

A missing trace and the first 100 MB of the final one (``head -c``), read
with ``--trace``, fail as well::

    gate_activity: FAIL no trace /work/wt_ir/build/gate_bad/none.vcd
    gate_activity: FAIL /work/wt_ir/build/gate_bad/truncated.vcd: the trace ends at 74145.906 ns, before the window's end at 74999.808 ns

These are not in ``tests/cases`` yet. ``tests/cases/ir_scenarios_bad/run.sh``
still passes with the crossing sources (``PSM-0069`` on VDD, run on the main
build's ``placed.odb``). The load spreading at the top stops
when a partition pin has no strap crossing, which no run has shown.

Not run
~~~~~~~

The partition has not been rebuilt with the lane grid. Its figures come from
regridded copies of the routed run 14, whose cells sit where the platform's
grid let them, and no router has seen the new straps. Signal parasitics for
power are placement estimates. The top's figures come from a top built on
the old partition view (M6 pins every 5.4 um), so its load points follow the
old pins. The top's own cells still take a vectorless rate, since no
gate-level run of the top's netlist was made. Shift has no gate-level run at
either level. Sign-off's own IR group was not run on any of these copies.

Partition run 15
----------------

Run 15 is the first partition built with the lane grid. On its routed
database (6_final.odb, before the ECO), with the gate-level activity of its
own netlist over window 71 (``scripts/gate_activity.py``, 1,198,443 bits and
176,234,740 toggles in 1,024 cycles) and sources at the top's M7 crossings::

    PASS ce_part func VDD: 1.56 mV = 0.248% of 0.63 V (limit 0.5%), 51.3 mW, worst at clkbuf_0_clk (109.0, 178.5) um
    PASS ce_part func VSS: 1.54 mV = 0.245% of 0.63 V (limit 0.5%), 51.3 mW, worst at clkbuf_0_clk (109.0, 178.2) um
    FAIL ce_part shift VDD: 6.25 mV = 0.993% of 0.63 V (limit 0.5%), 103.7 mW, worst at u_inverter/u_pivot/_13354_ (201.4, 127.7) um
    FAIL ce_part shift VSS: 6.39 mV = 1.015% of 0.63 V (limit 0.5%), 103.7 mW, worst at u_inverter/u_pivot/_13460_ (203.2, 127.4) um

The functional worst instance is the tree's root buffer at the clock pin, on
the spine edge, where the M6 pins of the narrow band above y = 88 um end.
The shift scenario's worst lies in the pivot unit, above the lane bands.
The first gate-level build on this database stopped because the bench's
include folder was missing from the build (the testmode run's include file),
and a second because the disk was full; the third ran.

Shift activity from a gate-level scan load (run 15)
----------------------------------------------------

The shift scenario's power came from a rule: every scan flop toggles every
other shift cycle (``SHIFT_TOGGLE`` = 0.5), and the logic behind the flops
takes what the power analysis propagates from there. ``scripts/gate_activity.py
--shift`` now measures the same load in a gate-level simulation of the
partition's routed netlist::

    python3 scripts/gate_activity.py --shift --odb build/ir/inputs/ce_part_r15_routed.odb \
        --chains build/ir/inputs/ce_part_r15_chains.txt --work build/ir/shift_r15

The inputs are copies of run 15's routed ``6_final.odb`` (sha256
0c5ba76b87a05f8d) and of its chain file ``build/ce_part/scan/ce_part_chains.txt``.
The netlist is set up as ``scripts/scan_sim.py`` sets it up for Verilator: the
netlist written from the database without its physical cells, the kit's cell
models cut down to their function and inlined by Yosys. Only the partition's
own nets are kept this time (410,198 wires against 1,181,000 with every cell
wire kept), which halves the netlist. A flop's state register then becomes an
alias of its QN net, which the bench cannot also write, so the state writes of
the reference run are taken out of the generated include. The run uses the
scan mode of ``tests/scan/ce_part_scan_tb.v`` as it stands: a 100 MHz shift,
functional inputs held, ``scan_mode`` high and the SRAM outputs held at 0. The
four patterns are the bench's 0101 and 0011 along each chain and two random
ones (seed 1).

The window is the whole load of pattern 3, 1,932 shift cycles from 58,051.108
to 77,371.108 ns, in which random data comes in while the capture of random
pattern 2 goes out. Before the trace is read, the state after every load must
equal its pattern, and all four did. The Verilator build took 801 s, the
simulation 15 s, and reading the 1.27 GB trace about 17 minutes.

.. list-table:: Shift on routed run 15, the rule against the gate-level load
   :header-rows: 1

   * - Quantity
     - Rule
     - Gate-level load
   * - Scan flops (15,455), toggles per shift cycle
     - 0.5
     - 0.5275 (0.4715 to 0.6222 a flop, 0.4966 to 0.5490 a cycle)
   * - Logic nets (91,124), mean toggles per shift cycle
     - propagated
     - 0.410
   * - Sequential power
     - 11.1 mW
     - 11.9 mW
   * - Combinational power
     - 88.1 mW
     - 16.2 mW
   * - Clock power
     - 4.2 mW
     - 5.8 mW
   * - Scenario power (SRAMs at leakage)
     - 103.7 mW
     - 34.4 mW
   * - VDD drop
     - 6.25 mV, 0.993%
     - 0.79 mV, 0.126%
   * - VSS drop
     - 6.39 mV, 1.015%
     - 0.67 mV, 0.106%

The flops toggle 1.055 times as often as the rule says. The flop rate falls
along the load from 0.548 in its first cycles to 0.497 in its last, as the
captured response leaves the chains and random data fills them, and the
busiest 256 cycles (the first) carry 1.034 times the load's mean toggles. The
logic is where the rule was wrong. Propagating 0.5 from every register output
gave 88.1 mW of combinational power, and the simulated load gives 16.2 mW, 0.18
times as much. The functional scenario showed the same kind of gap on run 14
(158.0 mW propagated, 52.1 mW from the gate-level window). All 1,846 clock
nets toggle twice a cycle in the simulation, the gated ones included, which
is more than the propagation gave them.

The shift scenario at the partition now takes the measured toggles and time
at 1 of every net (``--shift-activity``, the gate_activity.json of the run
above). Its window is the load of pattern 3 and its flop ratio to the rule is
1.055. The rule stays in the script for a run without a trace. At the top,
its own scan flops take the measured 0.5275 instead of 0.5, and their logic
takes what propagates, since the top has no gate-level shift run.

The measurement has limits. The simulation has zero delay, so it has no
glitches, and the real logic will toggle more than it shows. One seed and one
captured response were simulated. The scenario takes the load's mean, and its
busiest 256 cycles run 3.4% above that.

Partition run 15 and top f7 with the measured shift
----------------------------------------------------

The partition ran on its routed database as above, func with the workload's
gate-level window and shift with the gate-level load. The top ran on a copy
of the placed database of f7 (runs/ce_top/floorplan_rework.rst), written at
01:16 UTC on 2026-12-26 (sha256 1093518aa8d2b3db), with the partition's power
from these runs and the slow Liberty view of run 15's placement that f7 was
placed with::

    python3 scripts/ir_scenarios.py part --scenario func --part-odb build/ir/inputs/ce_part_r15_routed.odb \
        --gate-activity build/ir/gate_r15/gate_activity.json --work build/ir/final_r15
    python3 scripts/ir_scenarios.py part --scenario shift --part-odb build/ir/inputs/ce_part_r15_routed.odb \
        --shift-activity build/ir/shift_r15/gate_activity.json --work build/ir/final_r15
    python3 scripts/ir_scenarios.py top --jobs 2 --part-results build/ir/final_r15/ce_part.json \
        --shift-activity build/ir/shift_r15/gate_activity.json --top-odb build/ir/inputs/ce_top_f7_placed.odb \
        --part-liberty build/ir/inputs/ce_part_f7_slow.lib --work build/ir/final_r15
    python3 scripts/ir_scenarios.py top --top-scenario shift0 --top-scenario shift1 --top-scenario shift2 \
        (the same options, without --jobs)

``gate_r15/gate_activity.json`` is the workload window traced on the same
routed netlist (1,198,443 bits, 176,234,740 toggles). The stitched database
of f7, written 39 s after the placed one, could not be analysed. psm stopped on
VDD in every scenario (``PSM-0069``) because 39 cells of the stitching step
touch no rail (``PSM-0039``), 25 scan-enable repeaters and 14 scan-chain
repeaters, all in the spine channel between y = 257.1 and 265.0 um, in four groups
along it.
The placed database has no scan repeaters and no clock tree, so the tree's
buffers draw nothing at the top in these runs.

The first top shift sessions read 7.1% and 7.4% in shift0. ``set_power_activity``
counts toggles per period of the shortest clock, and the shift constraints
keep core_clk (1017.25 ps) running, so every rate at the top was taken per
1.017 ns instead of per 2.5 ns window, 2.46 times too high. The top's shift
session now sets core_clk to the window, as the partition's session does with
its own clock. Func does not depend on the change. The shift figures below
come from the sessions that started after it, shift3 of the first top
command and shift0 to shift2 of the second.

.. list-table:: Worst cell pin per rail (VDD, VSS) and the sum with the partition
   :header-rows: 1

   * - Level and scenario
     - Power
     - Drop
     - Top plus partition
   * - ce_part func
     - 51.3 mW
     - 1.56 mV, 0.248%; 1.54 mV, 0.245%
     -
   * - ce_part shift
     - 34.4 mW
     - 0.79 mV, 0.126%; 0.67 mV, 0.106%
     -
   * - ce_top func
     - 451.0 mW
     - 13.07 mV, 2.075%; 13.64 mV, 2.166%
     - 2.323%, 2.411%
   * - ce_top shift0
     - 150.5 mW
     - 19.74 mV, 3.133%; 20.24 mV, 3.212%
     - 3.259%, 3.318%
   * - ce_top shift1
     - 150.5 mW
     - 18.68 mV, 2.965%; 20.33 mV, 3.226%
     - 3.091%, 3.332%
   * - ce_top shift2
     - 150.5 mW
     - 18.68 mV, 2.964%; 19.99 mV, 3.173%
     - 3.090%, 3.279%
   * - ce_top shift3
     - 150.5 mW
     - 18.68 mV, 2.964%; 20.20 mV, 3.206%
     - 3.090%, 3.311%

The partition now meets its 0.5% share in both scenarios, and shift is no
longer the larger one. Its worst pin in both is the tree's root buffer at the
clock pin. The top meets its 2.5% share in func and the 3% sum with 2.411% on
VSS. It misses its share in every shift window, by up to 0.73 points, and the
sum by up to 0.33 points. The partition's part of the sum fell from about 1%
to 0.1%, so the top's own cells now set it. Of the 150.5 mW in shift0, the
two partitions of column 0 draw 68.8 mW, the six idle ones 15.6 mW and the
top's own cells 66.1 mW, 52.8 mW of that in flops. The worst pins lie at the
die's west edge in the input stage of the pilot spine
(``u_pilot_spine.u_input.entry_q``, x = 10 um, y = 247 to 274 um), at the
east edge on the output buffers (``output828`` at 923.6, 56.7 um) and in the
spine channel of column 1. The top's own flops toggle at the shift rate in all
four windows, although they shift in window 0 only, so windows 1 to 3 are
pessimistic by the same cells. The placed database has no clock tree, whose
buffers would add to both scenarios.

Drop maps and the hand-off
--------------------------

Every scenario now draws a map of each rail as ``VDD.png`` and ``VSS.png``
beside its voltage file, and ``runs/ir/drop_maps.rst`` holds those of the runs
above. ``python3 scripts/ir_scenarios.py maps --work FOLDER`` draws a folder's
maps again from its results, and with ``--check`` it only holds every
scenario of both levels to a map per rail that is newer than the rail's
voltage file. ``make handoff-ir`` runs that check and then
``scripts/handoff/collect_ir.py``, which copies the maps with the per-rail
figures and worst instances into ``build/handoff/ir``, and fails if either
fails. On the folder of the runs above::

    make handoff-ir HANDOFF_IR=build/ir/final_r15 HANDOFF_PART_ODB=build/ir/inputs/ce_part_r15_routed.odb \
        HANDOFF_TOP_ODB=build/ir/inputs/ce_top_f7_placed.odb

it passed, with 14 maps and 14 rail figures (``ir: PASS, 14 rail figures``).
The collection does not judge the figures, which is the IR scenarios' own
job. With the default databases, which are not in this build folder, it
fails on the missing ``build/ce_part/eco/6_final.odb``.

Bad inputs
----------

A copy of the folder with the VSS map of ``ce_top`` shift2 removed and the
VDD voltage file of ``ce_part`` func touched after its map fails the target::

    FAIL ce_part func VDD map: build/ir/final_r15_bad/ce_part/func/VDD.png is older than its voltage file
    FAIL ce_top shift2 VSS map: no build/ir/final_r15_bad/ce_top/shift2/VSS.png
    IR FAIL: 2 failed (ce_part func VDD map, ce_top shift2 VSS map)
    ir: PASS, 14 rail figures from build/ir/final_r15_bad

``collect_ir.py`` alone passed that copy, since it asks for one map per
scenario.

The gate-level shift run was given the chain file with positions 100 and 101
of chain 2 swapped (``build/ir/inputs_bad``), which the loads then showed::

    gate_activity: FAIL pattern 1: 2 of 15455 flops loaded wrong, see /work/wt_ir/build/ir/shift_bad/shift_states.txt

Pattern 0 passed there, because the two flops' parities differ as well. The
check that the flops' output nets are in the trace failed once on a real
fault, in the first reading of the trace, when the flops were looked up by
their QN pins, which the trimmed netlist no longer names::

    gate_activity: FAIL 0 of 15455 scan flops' QN found in the trace

None of these is in ``tests/cases`` yet. ``tests/cases/ir_scenarios_bad/run.sh``
still passes with the changed script, run on the copy of run 15's routed
database (``PSM-0069`` on VDD after the strap cut).

Not run
-------

The partition's ECO of run 15 wrote ``eco/6_final.odb`` at 03:51 UTC, and its
``eco.rpt`` reads no detailed-route violation. This record holds the IR runs
to an ECO database written after 04:30 UTC, so the ECO's figures and maps
are not in it. The top ran
on f7's placement, before its scan stitching and without a clock tree, and
f7's stitched database does not pass psm's connectivity check. The top's
own cells have no gate-level shift run, and their logic takes what
propagates from the measured flop rate. The shift measurement covers one
seed and one captured response with zero delays. The figures of the earlier
top sections were not recomputed with the shift clock change. Sign-off's own
IR group was not run on any of these databases.
