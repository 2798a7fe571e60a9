Hand-off views on partition run 14 after the ECO and top d4
============================================================

``make handoff`` builds the release's views of both levels into
``build/handoff`` from the final databases and runs a check on each of them.
Nothing it writes is committed. Every input is a make variable, and the
defaults are today's databases:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Read by
   * - ``HANDOFF_PART_ODB``
     - ``build/ce_part/eco/6_final.odb``
     - netlists and SPEF, views, scan, and the SDC and IR checks
   * - ``HANDOFF_PART_GDS``
     - ``build/ce_part/eco/6_final.gds``
     - gds
   * - ``HANDOFF_TOP_ODB``
     - ``build/ce_top/final.odb``
     - netlists and SPEF, scan, and the SDC and IR checks
   * - ``HANDOFF_TOP_GDS``
     - ``build/ce_top/final.gds`` (from ``make top-gds``)
     - gds
   * - ``HANDOFF_PART_SIGNOFF``, ``HANDOFF_TOP_SIGNOFF``
     - ``build/signoff/ce_part_eco14``, ``build/signoff/ce_top_d4full``
     - sdc
   * - ``HANDOFF_IR``
     - ``build/ir`` (the ``--work`` of scripts/ir_scenarios.py)
     - ir
   * - ``HANDOFF_RCX_RULES``
     - the platform's ``rcx_patterns.rules``
     - netlists and SPEF
   * - ``HANDOFF_COMPARE_PARTITIONS``, ``_JOBS``, ``_TOLERANCE``
     - all eight, 3, 10 ps
     - timing

Each step is also a target of its own (``handoff-netlists``,
``handoff-views``, ``handoff-gds``, ``handoff-sdc``, ``handoff-scan``,
``handoff-ir``, ``handoff-timing``, ``handoff-manifest``). ``make handoff``
runs them all in that order even when one fails, writes the manifest and
then fails if any step failed. The views step needs the partition's SPEF
from the netlists step, the top's scan description needs the partition's,
and the timing step needs the netlists, the SPEF and the three Liberty views.

.. list-table::
   :header-rows: 1

   * - Step
     - Writes
     - Check
   * - netlists
     - ``ce_part/ce_part.v``, ``.spef``, the same for ``ce_top``, from
       ``scripts/handoff/netlist.tcl``
     - none of its own. The pins, scan and timing steps read the result
   * - views
     - ``ce_part/ce_part.lef`` and ``ce_part_{slow,typ,fast}.lib`` from
       ``flow/common/views.tcl``, one session a corner
     - ``check_pins.py``: LEF and Liberty pins against the netlist's ports,
       LEF SIZE against the die, supply pins and obstructions
   * - gds
     - ``ce_part/ce_part.gds``, ``ce_top/ce_top.gds`` (copies)
     - ``check_gds.py``: outlines against the dies, and the ``ce_part`` cell
       inside the top's GDS against the partition's GDS
   * - sdc
     - ``LEVEL/sdc/constraints/...`` as the sign-off configuration lists and
       sources them, and ``LEVEL/sdc/effective/MODE_CORNER.sdc`` as the
       sign-off timer read them
     - ``collect_sdc.py``: the sign-off run judged this database, read these
       mode files and, for the top, these partition views
   * - scan
     - ``ce_part/ce_part_scan.txt``, ``ce_top/ce_top_scan.txt``
       (doc/scan.rst, Hand-off chain description)
     - ``scan_chains.py verify``, then the flow's ``scan_check.py`` of each
       level on its database
   * - ir
     - ``ir/`` with the summary, each level's results, ``figures.txt`` and the
       drop maps
     - ``collect_ir.py``: both levels, every scenario with a figure and a
       worst instance per rail, a drop map each, computed on these databases
   * - timing
     - ``checks/flat/``, ``checks/flat_compare.txt``
     - ``compare_table.py``: Liberty arcs against the same paths timed flat
   * - manifest
     - ``MANIFEST.txt`` (``manifest.py``): size and sha256 of every file, the
       inputs, the commit and each step's result
     - fails on a missing input or an empty folder

ASAP7 has one set of extraction rules (``rcx_patterns.rules``, model index
0), which the partition's route, its ECO and sign-off's parasitics group all
use, so each level has one SPEF for SS, TT and FF. Sign-off writes its
``SS.spef``, ``TT.spef`` and ``FF.spef`` as three copies of the same file
(same size, ``cmp`` finds no difference).

Run on today's databases
------------------------

``make handoff`` on commit 7213016 took 18 min 5 s. The largest process was
a flat timing session at 2.57 GB, and three of them run at once in the
timing step (about 7.5 GB together).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
     - Peak memory
   * - netlists
     - pass
     - 71 s
     - 0.80 GB
   * - views
     - pass
     - 164 s
     - 1.99 GB
   * - gds
     - fail
     - 15 s
     - 1.16 GB
   * - sdc
     - fail
     - 1 s
     -
   * - scan
     - pass
     - 25 s
     - 0.62 GB
   * - ir
     - fail
     - 0 s
     -
   * - timing
     - fail
     - 807 s
     - 2.57 GB a session
   * - manifest
     - pass (89 files)
     - 
     -

The netlists and SPEF that the handoff writes from the databases equal the
flow's ``6_final.v`` and ``6_final.spef`` of both levels, apart from the
SPEF's date line, and the views equal ``build/ce_part/views`` byte for byte.
The pin check reads::

    pin check: LEF build/handoff/ce_part/ce_part.lef: SIZE 216.432 x 181.44 um, 703 signal pins on M4 16, M5 687, supply VDD (POWER, on M6), VSS (GROUND, on M6), obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 RVTN RVTP SLVTN SLVTP
    pin check: Liberty build/handoff/ce_part/ce_part_slow.lib: library ce_part_slow, 703 signal pins, supply pins VDD VSS listed as inputs
    pin check: PASS, LEF and 3 Liberty views against 703 netlist ports

The scan descriptions hold the same order, parities and 66 latches as the
flow's chain files, and both tracers pass on them::

    scan check: 15455 of 15455 scan flops in 8 chains, lengths 1932 1932 1932 1932 1931 1932 1932 1932, spread 0.05%
    scan check: 5006 of 5006 top scan flops, 16 retiming flops and 64 partition chains in 16 chains, 66 lockup latches, lengths 8042 8042 8042 8042 8042 8042 8041 8041 8041 8041 8041 8041 8041 8041 8041 8041, spread 0.012%

Top GDS and sign-off on run 13's partition
------------------------------------------

d4's GDS holds run 13's partition, not run 14's after the ECO::

    gds check: build/handoff/ce_top/ce_top.gds: 8 ce_part instances; its ce_part cell has 1190405 shapes on 14 layers and 1569199 instances, the partition's GDS 1145219 on 14 layers and 1512805
    gds check: build/handoff/ce_top/ce_top.gds: ce_part layer 20/0 has 560671 shapes, the partition's GDS 544174

Run against ``build/ce_part/run13/6_final.gds`` instead, the same check
passes (1,190,405 shapes and 1,569,199 instances on both sides). d4's merge
log names ``build/ce_part/results/asap7/ce_part/base/6_final.gds``, which
was written again after the merge. Likewise the top's sign-off run read run
13's views::

    sdc: the sign-off run read build/ce_part/run13/views/ce_part_slow.lib, not the ce_part_slow.lib handed off

Both clear only once the top is routed and merged again on run 14's views
(``make top-gds`` and the top's sign-off). The partition's sign-off run
judged the database handed off and read the four mode files as committed.

IR results
----------

``build/ir`` was computed on the partition's ``groute.odb`` and the top's
``cts.odb``, and no run of scripts/ir_scenarios.py writes a drop map yet::

    ir: ce_part func: computed on /work/main/build/ce_part/groute.odb (d65ce5b44ba08916), not on build/ce_part/eco/6_final.odb (5cae84eabcf1cc58)
    ir: ce_part func: no drop map (*.png) in build/ir/ce_part/func

``build/ir_part_eco14`` matches the partition's database but has no top
results. The collection expects the maps as ``LEVEL/SCENARIO/*.png`` in the
IR folder.

Since then scripts/ir_scenarios.py draws a map per rail of every scenario,
and ``handoff-ir`` first checks that each map exists and is newer than its
voltage file. On ``build/ir/final_r15`` (routed run 15 and the top's f7
placement, both databases named) it passed; with one rail's map removed and
another made stale it failed on the map check (runs/ir/drop_maps.rst). With
its default databases it still fails, since no final top database exists.

Liberty against flat timing
---------------------------

Timing all eight partitions flat in one OpenSTA session, as
scripts/flat_timing.tcl does, passed 12 GB after seven minutes and was
stopped at 13.6 GB. The timing step therefore times one partition flat per
session (its netlist as ``ce_part_flat`` with its own SPEF) and the other
seven on the Liberty view of the same corner, in func mode. For each
partition and each bus the Liberty session picks the worst setup and hold
path through the bus, and the flat session times the same path again
(through the same bit, from the same top flop or to the same top flop). The
clock-to-output is the arc from the partition's clk pin to the bus pin. The
setup and hold are the checks at the pin as the top times them, so they
include the 30 ps and 8 ps uncertainties of clocks.sdc. Worst Liberty arc of
the eight partitions, the flat figure of that path, and the spread of the
difference over the eight (``checks/flat_compare.txt``, ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Quantity
     - Liberty
     - Flat
     - Liberty - flat
   * - SS
     - est_tdata clock to output, late
     - 368.0
     - 411.5
     - -45.9 to -24.5
   * - SS
     - est_tdata clock to output, early
     - 288.3
     - 277.6
     - 9.2 to 12.0
   * - SS
     - pil_tdata setup
     - -23.1
     - -4.0
     - -64.0 to -14.5
   * - SS
     - pil_tdata hold
     - 95.7
     - 142.0
     - -48.4 to -4.1
   * - TT
     - est_tdata clock to output, late
     - 281.5
     - 308.3
     - -26.8 to -15.8
   * - TT
     - est_tdata clock to output, early
     - 227.8
     - 219.0
     - 7.2 to 9.3
   * - TT
     - pil_tdata setup
     - -43.4
     - -27.7
     - -40.6 to -12.1
   * - TT
     - pil_tdata hold
     - 92.6
     - 121.1
     - -28.5 to -1.0
   * - FF
     - est_tdata clock to output, late
     - 235.4
     - 256.4
     - -21.0 to -12.6
   * - FF
     - est_tdata clock to output, early
     - 193.3
     - 185.7
     - 6.5 to 8.0
   * - FF
     - pil_tdata setup
     - -56.3
     - -42.9
     - -24.6 to -10.3
   * - FF
     - pil_tdata hold
     - 92.2
     - 115.1
     - -23.0 to -3.5

Every difference points the same way: the views are optimistic. Their
clock-to-output is short and their setup and hold small, and at FF the hold
the top sees at pil_tdata is up to 23 ps short. 73 paths are optimistic by
more than the 10 ps tolerance, so the step fails. The likely cause is the
clock edge at the partitions' clk pins. On the worst SS path the column
mux drives ``u_part6/clk`` with a 533.5 ps transition::

      9.4  533.5   88.8  702.2 ^ u_clock_control.u_column_mux2.u_mux/Y (AO222x2_ASAP7_75t_SL)
           533.5    1.6  703.8 ^ u_part6/clk (ce_part)

views.sdc has no driving cell and no input transition, so the views were
characterised with an ideal edge on clk, and write_timing_model indexes the
clock-to-output tables by output load alone and writes the setup and hold
checks as single values. The slow edge on the partition's first clock
buffers is in the flat figures but in no arc. A ``set_input_transition`` on
clk in views.sdc at the top's transition, or a stronger column mux, would
close most of it. We have not tried either.

Checks seen to fail
-------------------

``openroad -python -exit scripts/handoff/break_copies.py build/handoff
build/ce_part/eco/6_final.odb build/handoff/work/demo`` writes broken copies
of the partition's views and database, and each check then fails on them:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it reported
   * - check_pins.py
     - LEF with ``pil_tdata[7]`` renamed ``pil_tdata[300]``, fast Liberty with
       ``est_tlast`` turned into an input
     - ``LEF: 1 netlist ports missing, such as ['pil_tdata[7]']``, ``Liberty
       ce_part_fast: 1 pins with another direction``, FAIL, exit 1
   * - flow/common/scan_check.py on the description
     - description with positions 100 and 101 of chain 2 swapped
     - ``chain 2: traced 1932 flops against 1932 in the file, first
       difference at position 100``, exit 1
   * - scan_chains.py write
     - database copy with the SI of chain 5's position 500 moved to the QN
       net of position 498
     - ``chain 5: 2 scan loads after u_config/active_seed\[6\]...``, 1,433
       scan flops in no chain, exit 1. The flow's tracer fails on the same
       copy.
   * - scan_chains.py verify
     - the partition's description without its last line, and the top's
       description against the swapped partition description
     - ``chain 7: length 1932 against 1931 positions``, and ``chain 2:
       positions 313 to 2244 differ from u_part0 chain 2``, exit 1
   * - collect_sdc.py
     - sign-off run ``ce_part_r14full``, which judged run 14 before the ECO
     - ``the sign-off run lists no build/ce_part/eco/6_final.odb``, exit 1
   * - check_gds.py
     - today's top GDS against run 14's partition (above)
     - FAIL. It passes against run 13's GDS
   * - collect_ir.py
     - ``HANDOFF_IR=build/ir_part_eco14``
     - ``ce_top: no results``, no drop maps, exit 1
   * - handoff-timing
     - ``HANDOFF_TOP=build/handoff/work/missing``
     - ``compare: FAIL, no build/handoff/work/missing/ce_top.v`` before any
       session starts

``scan_chains.py verify`` alone passes the swapped description, because the
file stays consistent in itself. The flow's tracer is what catches it.

Not built or not checked
------------------------

- The final top does not exist yet, so every top view, the merged GDS and the
  comparison come from d4 with run 13's partition in its GDS.
- The IR collection has passed only on named databases (routed run 15
  and f7's placement), not on the final ones of both levels.
- The Liberty views list VDD and VSS as plain input pins (write_timing_model
  writes every port). The pin check notes this and does not fail on it.
- The sign-off report holds hashes of the mode files alone, so the files
  they source (common.sdc, clocks.sdc, ports.sdc, crossings.sdc) are copied
  but not held against the run. The top's ports.sdc also sources
  ``/opt/signoff/sdc.tcl``, which is not handed off. The effective SDC files
  have those values resolved.
- The GDS check compares shape counts per layer and instance counts of the
  partition cell, not geometry.
- The timing comparison covers func mode and the two data buses only.
