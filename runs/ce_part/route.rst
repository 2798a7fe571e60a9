Partition tree repair, scan enable and detailed route
=====================================================

Run 7 took the RTL of run 6 through placement, scan and the tree with a
bounded setup repair after the tree (``CTS_REPAIR_ITERATIONS = 300`` in
``flow/ce_part/backend.mk``). Run 4 had no repair there and ended the tree
at -66.5 ps.

.. list-table:: Run 7, SS setup and FF hold with placement parasitics
   :header-rows: 1

   * - Stage
     - func, capture, mbist WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - shift WNS (ps)
   * - placed
     - -41.7
     - -2,215
     - -7.8
     - +3,662.8
   * - tree, 300 repair iterations
     - -42.4
     - -461.6
     - +6.8
     - +3,559.8

The chains held 15,478 flops in 8 chains of 1,934 to 1,935 (0.05% spread).
The latest flop saw the clock 344.4 ps after ``clk`` at SS with 29.6 ps of
skew, and hold repair added 7,807 buffers.

Scan enable in the flow's constraints
-------------------------------------

The repair after the tree hardly moved the worst path of the modes. Its log
showed why: the flow's SDC (``constraints/ce_part/flow.sdc``) leaves
``scan_en`` free, with the port budget on ``core_clk``, so the 15,000 SE pins
of the scan flops were endpoints at the functional clock. They started at
-280 ps, 12,571 of them failing, and the repair spent its iterations there,
ending them at -84.6 ps. No sign-off mode times these paths, because every
mode holds ``scan_en`` by case analysis (0 in func, capture and mbist, 1 in
shift).

The flow's SDC now takes the input delay off ``scan_en``. Its net is still
buffered for slew, load and fanout by ``repair_design``, and the scan-in paths
keep their hold repair, since the enable stays free.

Detailed route on run 5
-----------------------

Detailed routing of the run 5 global route (114,328 cells, 113,887 nets, 1.08
million guides, 700 clock nets with the tree's rule, gcells of 0.57 um on a
378 x 318 grid) ran out of memory in the first iteration:

.. list-table:: Resident memory of ``detailed_route``, iteration 0
   :header-rows: 1

   * - Threads
     - At 10%
     - At 20%
     - Outcome
   * - 8
     - 12 GB
     - 22.5 GB
     - killed at 25.7 GB, about 25%
   * - 4
     - 11.5 GB
     - 21.8 GB
     - stopped

The thread count made no difference, and neither did leaving out the maze
log (``-output_maze``). Other runs shared the 47 GB machine at the time.
The closing notes of the sign-off command give 19 GB for a flat block of
59,000 cells, so about twice that is to be expected here, against the
partition's planned 24,000 cells.

Run 9, scan enable without a budget
-----------------------------------

Run 9 is the same RTL and flow with ``scan_en`` left out of the flow SDC's
port budgets (``scan_en_free`` in ``constraints/ce_part/common.sdc``). A first
try with ``unset_input_delay`` worked before the tree but stopped the tree step,
because the budget has a reference pin once the tree is built::

    Error: cts.tcl, 90 scan_en already has an input delay with a reference pin, which OpenSTA can't replace or unset

The repair that had gone to the SE pins now works on the modes' paths, and the
partition meets setup and hold at every stage up to global route.

.. list-table:: Run 9 against run 7, SS setup (func, capture, mbist) and FF hold
   :header-rows: 1

   * - Stage
     - Run 7 setup (ps)
     - Run 9 setup (ps)
     - Run 9 TNS (ps)
     - Run 9 hold (ps)
     - Run 9 shift setup (ps)
   * - placed, placement parasitics
     - -41.7
     - +0.3
     - 0
     - -8.0
     - +3,665.8
   * - tree and hold repair, placement parasitics
     - -42.4
     - +1.1
     - 0
     - +4.5
     - +3,616.8
   * - global route with repair, its parasitics
     -
     - +10.1
     - 0
     - +8.0
     - +3,607.8

The tree gives 345.7 ps to the latest flop at SS (skew 28.7 ps, clock-pin
slew 65.0 ps) and 286.1 ps at FF. Hold repair inserted 7,968 buffers. After
global route the partition has 115,685 cells, 8,434 of them hold buffers, and
22.9% SLVT (``scripts/check_cells.py`` on ``groute.odb``). The chains are
unchanged: 15,478 flops in 8 chains of 1,934 to 1,935.

Detailed routing of run 9 was started on the machine with a 48 GB swap file
beside the 47 GB of memory, so that it can show how far the memory grows. Pin
access took 11 minutes. The first iteration's memory rose in steps, not
steadily as run 5's seemed to, while the CI run and other jobs shared the
machine::

    Completing 10% with 0 violations.      elapsed time = 00:03:33, memory = 12048.92 (MB).
    Completing 20% with 0 violations.      elapsed time = 00:08:38, memory = 22523.38 (MB).
    Completing 50% with 7438 violations.   elapsed time = 00:27:45, memory = 25566.98 (MB).
    Completing 80% with 20681 violations.  elapsed time = 00:56:32, memory = 31042.90 (MB).

The first iteration ended after 1 hour 26 minutes with 26,125 violations and
a peak of 33.6 GB::

    Completing 100% with 26125 violations.
    [INFO DRT-0267] cpu time = 10:50:15, elapsed time = 01:26:19, memory = 32753.95 (MB), peak = 33550.98 (MB)

Run 5 was therefore most likely stopped by the other jobs' memory, not by the
router alone, and the partition routes within this machine if the router runs
with few other jobs beside it. The route had not ended when this record was written, so the
routed timing, DRC count and GDS are still to come.

Run 10, detailed route to GDS
-----------------------------

Run 10 rebuilt the partition from the committed files on a new machine
(``make part-groute``, then ``make part-route``). Every figure up to global
route equals run 9's (placed +0.3 ps, tree +1.1 ps and +4.5 ps of hold,
global route +10.1 ps and +8.0 ps), so the stages repeat exactly at their
pinned thread counts. Detailed routing ran with eight threads and nothing
else large beside it. It took 2 hours 51 minutes and peaked at 35.9 GB, and
ended clean::

    [INFO DRT-0195] Start 2nd optimization iteration.    Completing 100% with 3342 violations.
    [INFO DRT-0195] Start 3rd optimization iteration.    Completing 100% with 133 violations.
    [INFO DRT-0195] Start 4th optimization iteration.    Completing 100% with 6 violations.
    [INFO DRT-0195] Start 7th stubborn tiles iteration.  Completing 100% with 0 violations.
    [INFO DRT-0267] cpu time = 20:05:24, elapsed time = 02:50:35, memory = 27558.14 (MB), peak = 35856.89 (MB)

The first iteration ended at 38,826 violations after 42 minutes (run 9:
26,125 after 86 minutes with other jobs beside it), so the router's result is
not the same from run to run at eight threads. Fill, the final database, its
SPEF and the GDS followed, with no antenna violation reported.

.. list-table:: Run 10 after detailed route, timed on the extracted SPEF
   :header-rows: 1

   * - Mode
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Hold TNS at FF (ps)
   * - func, capture, mbist
     - -16.6
     - -38.2
     - +0.6
     - 0
   * - shift
     - +3,620.7
     - 0
     - -2.8
     - -13.2

Setup came out 27 ps worse than at global route, and the shift hold misses by
2.8 ps, against the 20 to 45 ps gain seen on smaller ASAP7 blocks. The clock
tree on extracted wires gives 360.3 ps to the latest flop at SS, 250.0 ps to
the earliest and 65.6 ps of skew (249.6 ps latest at FF). The partition keeps
115,685 cells, 8,434 of them hold buffers, and 22.9% SLVT.

Not run for run 10: an ECO for the last setup and hold misses, and the
partition's flat timing inside the top.


Run 11: the estimate pins spread, rebuilt to GDS
------------------------------------------------

The machine was new, so the partition was built again from its RTL, this
time with its 291 estimate pins six M5 tracks (0.288 um) apart along the
spine edge, from 108.2 to 192.4 um, where they had stood two tracks apart in
28.6 um (flow/ce_part/floorplan.py, ``ESTIMATE_SLOTS``; the reason is the
top's global route, runs/ce_top/groute_structure.rst). Nothing else changed.
``scripts/check_floorplan.py`` passes on the placed database (pin groups
contiguous, clk 0.012 um from the middle of the edge).

.. list-table:: Run 11, flow's own timing; setup at SS, hold at FF (ps)
   :header-rows: 1

   * - Stage
     - Setup WNS (func, capture, mbist)
     - Hold WNS
     - Run 9 or 10
   * - placement
     - -3.3 (TNS -25.4)
     - -6.7 (before the tree)
     - +0.3
   * - tree
     - +4.9
     - +5.8
     - +1.1, +4.5
   * - global route
     - +13.1
     - +8.6
     - +10.1, +8.0
   * - detailed route, extracted
     - +9.7
     - -15.8 (TNS -42.9); shift -3.4
     - -16.6, +0.6; shift -2.8

Detailed route took 2 h 18 min on eight threads (peak 38.4 GB) and ended
with no violation after six rounds (37,105, 4,966, 3,556, 123, 7, 0). The
setup misses of run 10 are gone. The hold misses are the same class that
sign-off found on run 10, now also in the flow's own timing: ``scan_in[2]``
to ``u_despread/word[90]`` (-15.8 ps), ``scan_in[3]`` and ``scan_in[1]`` to
the first flops of their chains (-9.3 ps each) in func, capture and mbist at
FF, and in shift at FF a BIST address register into ``u_pilot_ram0``
(-3.4 ps). The clock reaches the flops at 343.2 ps latest at SS with 52.2 ps
of skew (run 10: 360.3 and 65.6). ``scripts/check_cells.py`` counts 115,098
cells with 7,680 hold buffers and 23.1% SLVT. The views for the top were
written from this database (``make part-views
PART_VIEWS=build/ce_part/views_final``, one corner a session); no ECO has
been run on it.

Run 13, routed
--------------

Run 13 is the synthesis that keeps the RTL's register names (word by word
arrays, ``-nofsm``). It was rebuilt from committed files on a new machine,
and its tree and global route repeated the earlier figures exactly. Detailed
route took 2 h 29 min on eight threads (peak 37.0 GB) and ended with no
violation after six rounds (39,036, 5,545, 3,967, 150, 11, 0, the same
counts as the run that was stopped in the last build).

.. list-table:: Flow's own timing, extracted SPEF (``make part-route``)
   :header-rows: 1

   * - Mode
     - Setup WNS, SS
     - Hold WNS, FF
   * - func, capture, mbist
     - -13.0 ps (TNS -23.2 ps)
     - -0.6 ps
   * - shift
     - +3,656.0 ps
     - -1.1 ps (TNS -2.3 ps)

The setup misses are four endpoints of ``u_inverter/lane_op`` (from
``pending_entry[0][0]``), and the hold miss is ``u_sequencer/pilot_wdata_n[20]``
into ``u_pilot_ram0`` (-0.6 ps). The scan-in hops that missed hold in run 11
now pass. The clock reaches the flops at 356.6 ps latest and 257.7 ps
earliest at SS (55.2 ps of skew around the mean), 245.3 ps latest at FF.
``scripts/check_cells.py`` counts 116,096 cells, 8,065 of them hold buffers,
and 22.1% SLVT. The layout is runs/ce_part/routed_run13.png.

``make part-eco`` on this database (``flow/ce_part/eco.tcl``, now with a
setup pass of sizes and Vt swaps only and a hold repair) sized 10 cells and
added 21 (8 slew splits, 13 hold buffers at ``u_pilot_ram0``'s collar and
the sequencer). Its own timing on the routed SPEF then read setup +5.6 ps at
SS, hold +4.1 ps at FF and 4 slew misses at SS (``build/ce_part/eco/eco.rpt``).
Its detailed route of the 34 nets whose wires it removed ran as a full pass
over the block (1,484 violations at 60% after 16 minutes, 38 GB) and was
stopped to leave the machine to the sign-off run and CI, so there is no ECO
database.

Run 14: the reworked tree, to global route
------------------------------------------

Run 14 is run 13's placed and stitched partition with the tree of
runs/ce_part/tree_rework.rst (clock gates and groups of free flops as the
tree's last stage, split at 16 flops or 20 um). ``make part-groute`` gave,
with placement estimates after the tree and the global route's parasitics
after it::

    slow,flops 15455,272.2,205.5,237.2,28.2,49.4
    typ,flops 15455,220.3,164.3,191.1,25.6,38.6
    func,slow,14.4,0.0,26.1,0.0
    func,fast,163.9,0.0,7.1,0.0
    Total          4585340       1160204           25.30%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - After global route
     - Run 13
     - Run 14
   * - setup WNS at SS, func, ps
     - +14.0
     - +14.4
   * - hold WNS at FF, func, ps
     - +8.7
     - +7.1
   * - latest and earliest flop at SS, ps
     - 351.6 and 278.9 (after the tree)
     - 272.2 and 205.5
   * - worst clock-pin slew at TT, ps
     - 61.5 (after the tree)
     - 38.6
   * - hold buffers
     - 7,708 (after the tree)
     - 5,001
   * - cells
     - 116,096 (routed)
     - 108,397
   * - overflow
     - 0
     - 0

The tree's latest flop was still 22 ps over the 250 ps budget at this stage.

Run 14 routed
-------------

``make part-route`` ran beside the top's detailed route, so the partition's
router was held to 27 GB of memory (a cgroup limit; the rest went to swap)
and shared the cores. It still finished in 1 h 28 min on eight threads, with
no violation left::

    [INFO DRT-0199]   Number of violations = 36695.
    [INFO DRT-0199]   Number of violations = 5023.
    [INFO DRT-0199]   Number of violations = 3666.
    [INFO DRT-0199]   Number of violations = 161.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

The flow's own timing on the extracted SPEF::

    func,slow,-16.7,-16.7,26.3,0.0
    func,fast,166.3,0.0,3.4,0.0
    shift,fast,3764.4,0.0,3.4,0.0
    slow,flops 15455,253.9,185.9,218.0,32.7,51.1
    typ,flops 15455,204.4,148.4,175.1,27.6,38.2

.. list-table::
   :header-rows: 1

   * - Routed, extracted
     - Run 13
     - Run 14
   * - setup WNS at SS, func, ps
     - -13.0 (4 endpoints)
     - -16.7 (1 endpoint)
   * - hold WNS at FF, func and shift, ps
     - -0.6 and -1.1
     - +3.4 and +3.4
   * - latest and earliest flop at SS, ps
     - 356.6 and 257.7
     - 253.9 and 185.9
   * - worst clock-pin slew at TT, ps
     - 71.5 (sign-off)
     - 38.2
   * - cells, hold buffers, SLVT share
     - 116,096, 8,065, 22.1%
     - 108,397, 5,013, 19.7%

The one setup miss runs from ``u_filter/g_engine[0].u_engine/queue_read[1]``
to ``g_lane[0].u_lane/a_im_q[8]``. The latest flop is 3.9 ps over the
partition's 250 ps budget. ``scripts/check_cells.py`` gave the cell figures.

.. image:: routed_run14.png
   :width: 60%

Run 14's full sign-off run (``signoff run signoff/ce_part.toml -j 6
--record --out build/signoff/ce_part_r14``) had not ended at this landing.
The groups that had: lock, placement, structure, design, crossings, grid,
equiv, lvs, coverage, macros, parasitics, corners and bench pass, size stays
open, and::

    fail setup/func/SS: -0.016726 ns (at least 0), u_filter/g_engine[0].u_engine/queue_read[1]$_SDFFE_PP0P_/QN to g_lane[0].u_lane/a_im_q[8]$_DFF_P_/D; 1 of 32674 endpoints miss
    fail slew/func/SS: 71 pins over; worst u_cov_update/_09416_/A1 0.3785 ns (at most 0.32)
    fail slew/func/TT: 22 pins over; worst u_inverter/_38772_/A 0.344 ns (at most 0.32)

Hold passes in every mode at both corners (69 of 72 slack items, the three
misses being the one setup path in func, capture and mbist). The clocks, ir,
drc, rtl, gatesim and mutants groups had not ended.
