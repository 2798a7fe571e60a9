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
