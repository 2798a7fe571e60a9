Pilot stages as rows: top runs s1 to s3
=======================================

After the floorplan rework (runs/ce_top/floorplan_rework.rst, run f7) the
spine channel passed its 75% cut between the columns but missed it at the
middle of columns 0 to 2, with 440 to 650 nets against 428. Global placement
spread each stage over its whole region and left the read multiplexers
outside it, so queue entries stood far from their bit's ``pil_`` pins, and
the stage's own nets and their repeaters crossed the cut at the region's
east end.

In these runs each column's stage is placed bit by bit, the entry flops and
read multiplexer of every bit at the x of its own pins, and the write-enable
and read-select trees are rewired to follow the bit order. All three cuts
that failed now pass, with the worst at 356 nets (62.5%) in s3. The runs
started from f7's synthesized netlist and inputs (run 15's placed partition
views) in a separate build folder with ``make top-place`` and stop at
placement. Each run's flow is that of the commit that records it: s1
b7339af, s2 41fb704 and s3 8d691c6.

How the rows are built
----------------------

flow/ce_top/pilot_rows.tcl runs as the hook after global placement
(``POST_GLOBAL_PLACE_TCL``). We chose that point from f7's logs. Global
placement puts each stage as one region at a density target
(``Region 'pilot_stage_0' placement finished``, minimum feasible density
0.44) with no notion of bit order, and placement's repair then buffered the
hops and trees from those places (5,688 buffers in 2,104 nets). Rows set
after global placement are what repair sees, and nothing moves them before
it. Seeds placed before global placement would have had to be fixed to
survive it, and released again before repair and legalization.

For each column the script does the following:

* finds the entry flops by name (``entry_q[i]`` and ``entry_q[i + 262]`` are
  one bit), follows their outputs through nets of at most four loads to the
  net that reaches the partitions' ``pil_`` pins, and takes those pins' x as
  the bit's place (``pil_tlast``, ``pil_tuser[4:0]`` and ``pil_tdata`` in pin
  order);
* packs every bit's cells (two flops, their hold and write gates and the read
  multiplexer, eight or nine cells) into the region's middle rows, each as
  near its pins' x as the rows allow, with one free site after each cell;
* walks the write-enable and read-select trees (and any other tree that
  feeds the bits) depth first from their roots and shares each polarity's
  loads out in x order, so that every subtree serves a run of neighbouring
  bits and keeps its number of loads; the nets of a tree that also feed
  cells outside the stage, such as the column reset's, keep their wiring;
* puts each tree buffer at the middle of its loads in the rows beside the
  bits, and adds all these cells to the region's group.

The rewiring only moves loads between nets of the same root and polarity.
The script checks every load it may move against its root and polarity
from before and stops with FLW-0907 otherwise. Run with the polarity test
inverted (a scratch copy of the script), it stopped at column 1::

    [ERROR FLW-0907] pilot rows: _26214_/A now hangs from _00493_ 1, not _00493_ 0

A scratch comparison (not kept) of f7's globally placed netlist against
those of s1, s2 and s3 after the hook traced every one of the 55,428 gate
inputs through buffers and inverters to its source. All had the same source
and polarity. On a copy of s1 with one read-select load moved to the other
polarity, the same comparison reported that input.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - s1
     - rows in f7's regions (all 36 rows of the channel), bit rows at 65%
       of their length
     - every cut passes, worst 314 nets; setup -436.2 ps; the stage cells
       stay within 3.6 um of their rows; the scan stitch on a copy of this
       database failed to legalize (see below)
   * - s2
     - three rows at each channel edge left out of the regions, each flop's
       place as wide as its SDFH scan twin, bit rows at 70%
     - the scan stitch legalizes; every cut passes, but column 0 rises to
       401 nets, since legalization pushed stage 0's and stage 2's cells up
       to 15.4 and 30.8 um along their rows for lack of room; setup
       -361.9 ps
   * - s3
     - one row at each channel edge left out of the regions, bit rows at
       75%
     - every cut passes, worst 356 nets; the stage cells stay within 2.2 um
       of their rows; the scan stitch legalizes; setup -452.6 ps

The hook's own lines on s3 (placement log ``3_3_place_gp.log``)::

    pilot rows: column 0, 262 bits in 23 rows of pilot_stage_0, 2501 cells (141 buffers) within 0.051 um of their place, 1205 loads of 6 trees rewired
    pilot rows: column 1, 262 bits in 22 rows of pilot_stage_1, 2268 cells (171 buffers) within 0.049 um of their place, 1240 loads of 3 trees rewired

Spine cut before global route
-----------------------------

``openroad -python -exit scripts/spine_cut.py build/ce_top/placed.odb
--placed 570`` on each run's placed database (nets along the spine that
cross the cut, with their share of 570 tracks; the limit is 428):

.. list-table::
   :header-rows: 1

   * - Cut
     - f7
     - s1
     - s2
     - s3
   * - column 0, x = 120.3 um
     - 650 (114.0%)
     - 314 (55.1%)
     - 401 (70.4%)
     - 356 (62.5%)
   * - channel 0/1, x = 234.4 um
     - 275 (48.2%)
     - 275 (48.2%)
     - 273 (47.9%)
     - 275 (48.2%)
   * - column 1, x = 348.4 um
     - 488 (85.6%)
     - 286 (50.2%)
     - 293 (51.4%)
     - 304 (53.3%)
   * - channel 1/2, x = 462.5 um
     - 272 (47.7%)
     - 272 (47.7%)
     - 272 (47.7%)
     - 275 (48.2%)
   * - column 2, x = 576.5 um
     - 440 (77.2%)
     - 276 (48.4%)
     - 360 (63.2%)
     - 278 (48.8%)
   * - channel 2/3, x = 690.6 um
     - 268 (47.0%)
     - 268 (47.0%)
     - 270 (47.4%)
     - 270 (47.4%)
   * - column 3, x = 804.6 um
     - 270 (47.4%)
     - 4 (0.7%)
     - 3 (0.5%)
     - 1 (0.2%)

Of s3's 356 nets at column 0, 262 are the pilot hops from stage 0 to
stage 1, one each. The other 94 belong to column 0's column port (34), the
register file, the input slice and the stages' control (a scratch trace of
the crossing nets to their sources). The cut stands at the east end of stage 0's region, so the stage's
own nets hardly cross it. Column 3's cut lies east of its last pin and now
sees almost nothing.

Timing at placement
-------------------

``make top-modes`` on each placed database (ideal clocks at the tree's
latency, placement parasitics; setup at SS is the same in func, capture and
mbist, TNS in func):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS
     - TNS SS
     - Hold FF, func
     - Shift setup SS
     - Shift hold FF
   * - f7
     - -441.4 ps
     - -8,877.6 ps
     - -319.4 ps
     - -5.5 ps
     - -711.8 ps
   * - s1
     - -436.2 ps
     - -8,841.1 ps
     - -319.3 ps
     - -5.9 ps
     - -711.7 ps
   * - s2
     - -361.9 ps
     - -5,548.0 ps
     - -317.7 ps
     - -40.8 ps
     - -709.0 ps
   * - s3
     - -452.6 ps
     - -8,875.6 ps
     - -319.6 ps
     - -21.4 ps
     - -709.4 ps

The worst setup path of every run starts at
``g_column[0].u_column_port.status_done[1]`` and ends at the register file's
slot counter or done flags, so it does not pass through the pilot stages,
and it moves by some 90 ps between runs with the placement of that logic.
The stage's own paths gained. In a scratch query of the placed databases
the worst setup slack at the entry flops' data inputs went from +66.2 ps (f7)
to +162.2 ps (s3), and at the partitions' ``pil_`` pins from +0.1 ps to
+74.9 ps. Hold at those pins, before the tree repairs it, stays at about
-260 ps (-255.0 ps in f7, -260.5 ps in s3). The worst hold path in func runs
from a partition to its column port. The shift setup is the scan enable from
``u_clock_control.scan_enable_q`` to ``u_part4`` and ``u_part0``, which is
not in the spine stages either.

Pilot hops and buffers
----------------------

Placement now reports the hops into stages 1 to 3 at its end
(flow/ce_top/post_place.tcl), the repeaters on them and the worst slew at
any of their pins. On s3 (``3_5_place_dp.log``)::

    pilot hops: 786 hops into stages 1 to 3, 3202 repeaters, up to 5 in a row, worst slew 153.5 ps at wire3316/A (limit 320.0 ps)

.. list-table::
   :header-rows: 1

   * - Run
     - Repair buffers (nets)
     - Setup repair, removed and added
     - Hop repeaters, most in a row
     - Worst hop slew
   * - f7
     - 5,688 (2,104)
     - 52 and 84
     - 3,085, 6
     - 453.4 ps
   * - s1
     - 5,775 (2,175)
     - 27 and 51
     - 3,182, 5
     - 153.4 ps
   * - s2
     - 5,726 (2,138)
     - 21 and 37
     - 3,202, 5
     - 205.2 ps
   * - s3
     - 5,797 (2,177)
     - 23 and 50
     - 3,202, 5
     - 153.5 ps

f7's hop figures come from the same report run on f7's placed database.
Every hop carries about four repeaters on its 228 um, as in f7, and they
stand in the channel between the stages. In f7 the worst hop slew, at an
entry's data input, was over the limit.

Scan stitch on the rows
-----------------------

flow/ce_top/scan_stitch.py was run on a copy of each placed database outside
the flow, to see whether the scan swap and stitch still legalize. On s1 the
detailed placer failed (DPL-0036) on 53 cells, the scan-enable buffers, chain
repeaters and a lockup latch that the stitch puts at the middle of the flops
they serve. They stood inside the stage regions, outside the groups, and the
nearest free row lay beyond the placer's reach. With rows left free at the
channel's edges (s2, s3) it legalized, with a largest move of 29.9 um on s3,
and spine_cut.py on s3's stitched copy still passes (worst 370 nets at
column 0, 64.9%).

.. image:: pilot_rows_s3.png
   :width: 100%

Column 1 of the spine (x = 230 to 360 um) in f7 (above) and s3 (below), cells
only: in f7 the stage's cells crowd both ends of its region, in s3 they form
rows over the pins, with repeaters in two rows to the west. Made with
``CE_TOP_DB=build/ce_top/placed.odb CE_TOP_HIDE="M1 M2 M3 M4 M5 M6 M7 M8 M9
V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad" CE_TOP_RESOLUTION=0.1
CE_TOP_PICTURE=placed.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
flow/ce_top/picture.tcl`` and cropped with ``convert placed.png -crop
1011x200+1790+1535``, doubled in size, one run above the other.

Not done
--------

No run went past placement, so the 75% rule, the overflow and the hops'
slew after global route are not measured, and the clock tree's buffers have
not yet been placed among the rows (the regions are released before the
tree). The top's scan check was not run. The scan stitch above ran outside
the flow and was not checked further. The regions are now 34 rows high and
filled to 43% to 57% in s3. The setup misses of the column ports and the
register file are untouched.
