Top runs f11 and f12: the control buses kept out of the partitions
===================================================================

Run f11 is the first top run with everything of the rework together: the
pilot stages packed as rows over their pins (runs/ce_top/pilot_rows.rst, run
s3), the tree stage and scan checks of runs f8 to f10
(runs/ce_top/tree_f8.rst), and the partition's final views (run 15 after its
second ECO, routed, one corner per session; TOP_PART_LATENCY 270 ps). It
also gives the control logic places of its own.

Cause
-----

Global route f10 read 135,918 units of overflow, 116,844 on M6, and 9,347 of
its 10,528 overflowing cells were horizontal demand over a partition, where
M2 to M6 are blocked. The nets behind them were the column buses and the
repeaters that placement's repair put on them. Traced in f10's database::

    net4410: wire4411 BUFx16f Y at (9.7, 180.6) -> wire4410 BUFx16f A at (229.7, 181.2)
    net3159: wire3160 BUFx16f Y at (458.7, 176.0) -> g_column[3].u_column_port.status_error[0] D at (237.1, 175.2)

Placed freely, each column port spread over two channels (column 0's cells
lay from x = 6.4 to 229.7 um, column 3's in the channel west of column 2),
and the register file, the BIST controller and the TAP sat in the channel
east of partition 0, whose control pins face west. A net between two
channels at the same height has no way but across a partition or a long
detour, and repair's repeaters, legalized into the channels on both sides,
fixed the crossing in place.

Changes
-------

* f11: a region for each column port in the channel west of its column (the
  west margin for column 0), beside the south partition's control pins, and
  a region ``control`` in the south strip under column 0 for the register
  file, the BIST controller, the TAP and the AHB slave, next to their ports
  on the south edge (flow/ce_top/floorplan.py).
* f11: with those regions the capture-control region of 40 um made global
  placement diverge, the same way on a second run::

      [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

  Trials of global placement alone on copies of the database converged
  without the capture-control region, without the control region, and with
  the capture-control region at 120 um or over the whole gap between the
  pilot stages of columns 1 and 2, which it now fills.
* f12: the column ports moved to the foot of their channels, beside the
  south strip (below).

Run f11
-------

Placement's repair left setup at -41.1 ps at SS (TNS -59.1 ps), against
-452.6 ps in s3, whose worst paths ran from column 0's port to the register
file. The spine passes its cut at every column (spine_cut.py --placed)::

    PASS cut column 0 x = 120.3 um: 404 nets, 70.9% of 570 tracks
    PASS cut channel 0/1 x = 234.4 um: 296 nets, 51.9% of 570 tracks
    PASS cut column 1 x = 348.4 um: 282 nets, 49.5% of 570 tracks
    PASS cut channel 1/2 x = 462.5 um: 280 nets, 49.1% of 570 tracks
    PASS cut column 2 x = 576.5 um: 267 nets, 46.8% of 570 tracks
    PASS cut channel 2/3 x = 690.6 um: 265 nets, 46.5% of 570 tracks
    PASS cut column 3 x = 804.6 um: 0 nets, 0.0% of 570 tracks

The pilot hops carry 2,998 repeaters, at most 5 in a row, worst slew 158.7 ps.
The tree stage's hold repair put in 1,957 buffers in func and 215 in shift
(f7 stopped at 10,841), and read setup -14.9 ps and hold +2.9 ps after its
last legalization. The scan check timed every hop on the tree with none
negative. The tree's balance still puts the partition flops at 718.5 ps, over
the 595 ps target (row clock_insertion_ps).

Global route f11 (10 rounds, no repair)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3117436        526518           16.89%             2 /  0 / 4880
    M3             3917458        360495            9.20%             1 /  0 /  5
    M4             3393172        491888           14.50%             2 /  0 / 9262
    M5             2890883        175330            6.06%             0 /  0 /  0
    M6             2380769        206143            8.66%             2 /  0 / 7228
    M7            10317049        817918            7.93%             1 /  1 / 47
    Total         26016767       2578292            9.91%             8 /  1 / 21422

The overflow fell from 135,918 to 21,422, and lies over partitions 2, 0 and
1 (4,830, 2,239 and 2,142 of its units in the report's first 10,000 cells).
Its nets are now the buses from one column port to the next. Each bus from
the control logic reaches all four ports, and with the ports beside the
south partitions' pins the Steiner tree's trunk ran from port to port at
that height, straight across the partitions::

    net3698: load_slew3699 BUFx16f Y at (229, 167) -> g_column[0].u_column_port.part_mbist_addr[2] D at (9, 173)
    net3996: wire3997 BUFx16f Y at (463, 166) -> g_column[3].u_column_port.part_nv_value[0] D at (691, 182)

About 880 cells carry pilot bits between the spine and partition 4 near
column 0 (x = 100 to 150 um), which were not looked into.

Run f12
-------

Each column port now stands at the foot of the channel west of its column,
from the collector band's lower edge (51.8 um) to 25 um above the south
row's lower edge, so that the buses between the control region and the
ports turn off the south strip into the channels. Placement's repair left
setup at -3.75 ps at SS (TNS -3.75 ps), and the spine still passes its cut
(worst 353 nets, 61.9%, at column 1). The tree stage read setup 0.0 ps and
hold +5.8 ps after its last legalization, with 1,974 hold buffers in func and
173 in shift, and the scan check timed every hop with none negative::

    scan check: hold fast shift propagated, scan_out: 16 hops, worst 600.7 ps (scan_retime_0 to scan_out[0]), 0 negative, 0 unconstrained
    scan check: hold fast shift propagated, top to partition: 16 hops, worst 277.8 ps (u_pilot_spine.u_input.entry_q\[259\]$_DFFE_PP_ to u_part0/scan_in[1]), 0 nega...

Global route f12::

    M2             3117393        554137           17.78%             5 /  0 / 905
    M3             3917466        386724            9.87%             1 /  0 / 27
    M4             3393177        499132           14.71%             6 /  0 / 799
    M5             2890891        188188            6.51%             2 /  1 / 17
    M6             2380328        187804            7.89%             4 /  0 / 7783
    M7            10319142        822684            7.97%             1 /  0 / 161
    Total         26018397       2638669           10.14%            19 /  1 / 9692

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at placement, SS
     - Hold buffers after the tree (func, shift)
     - Overflow at global route
   * - f10
     - -441.4 ps (f7's placement)
     - 2,439 and 1,269
     - 135,918
   * - f11
     - -41.1 ps
     - 1,957 and 215
     - 21,422
   * - f12
     - -3.75 ps
     - 1,974 and 173
     - 9,692

The buses are gone from the overflow. What is left lies in and beside the
spine at column 1 (x = 250 to 350 um, y = 220 to 300 um), 3,425 and 2,948
units of the report over partitions 5 and 1 next to the spine and 2,297 in
the spine itself, mostly on M6. Its nets are the pilot hops into column 1's
stage (from repeaters at its west end, x = 243 to 255 um, to the entry
logic at x = 325 to 348 um) and ``column_pil_tdata``. The spine's M6 also
carries the fixed wires of the clock structure; how many of its tracks they
take at column 1 was not counted. The global route's guides
(``spine_cut.py build/ce_top/groute.odb .../route.guide 300 576``) count 410
nets in the spine at column 1 against 328 at column 2, and the difference is
in nets from one repeater to the next::

    cut x = 300 um: spine 410, south strip 487, elsewhere 17
        267  _N_ -> _N_
         63  _N_ -> _N_, u_part1/pil_tdata[] +1
         32  u_pilot_spine.g_column[] -> _N_, u_pilot_spine.g_column[]
    cut x = 576 um: spine 328, south strip 453, elsewhere 24
        171  _N_ -> _N_
        104  _N_ -> _N_, u_part2/pil_tdata[] +1
         12  u_pilot_spine.g_column[] -> _N_, u_pilot_spine.g_column[]

The placed count (which leaves out every net that also reaches outside the
spine) read 353 and 271 there. Traced back through their buffers, 232 of the
repeater nets at column 1's cut start at stage 0's read multiplexers (OA21x2
at x = 92 to 117 um) and end at stage 1's entry logic at x = 326 to 349 um,
each from a last repeater near the stage's west end (x = 243 to 255 um). If
stage 1's bits stood at their own pins, only the bits east of the cut (about
60%) would cross it on the way in.

Stage 1's entry flops stood at their bits' pins after the rows hook and
after repair. The detailed placement (largest move 91.6 um) then pushed
most of them to the ends of the region, 20 to 50 um and 90 to 110 um from the
column's edge, with 49 of 524 between 50 and 90 um; the stages of columns 0,
2 and 3 kept their spread::

    entry flops of column 1 by 10 um from the column's edge
    3_4_place_resized  (20, 10) (30, 46) (40, 68) (50, 70) (60, 70) (70, 70) (80, 68) (90, 70) (100, 52)
    3_5_place_dp       (20, 53) (30, 137) (40, 34) (50, 1) (60, 26) (70, 2) (80, 20) (90, 135) (100, 116)

Region adoption gave stage 1's group 169 wire repeaters and 59 load-split
buffers (stage 2: 289 and 60), so the number of adopted cells alone does not
explain it. Two trials of the detailed placement alone on a copy of f12's
database kept the same split: one without the improvement pass
(``ENABLE_DPO=0``), and one also without the capture-control region next to
stage 1. Before legalization the rows of stages 1 and 2 are filled alike
(about 30 of every 40 um in the middle rows), and no blockage, fixed cell or
other region lies in stage 1's box. What made the legalizer clear the middle
of column 1's region was not found in this round; it is the next question for
the floorplan.

No timing of the global route was read beyond make top-clocks below, and no
detailed route was started.

``make top-clocks TOP_CLOCKS_STAGE=groute`` on f12 (global-route parasitics,
the clock structure extracted, no repair)::

    partition pins slow late: 421.4 to 434.1 ps, skew 12.7 ps
    top flops (4986) slow late: min 550.3 mean 720.7 max 799.3 ps, spread 249.1 ps
    all flops slow: insertion at most 799.3 ps, skew 249.1 ps, early to late 320.5 ps
    clock pin slew, every clock: at most 1111.4 ps (u_clock_control.u_fabric_reset_sync.stage1_q$_DFF_PN0_/CLK)
    timing slow: setup WNS -441.6 ps, TNS -21593.9 ps, hold WNS -11.7 ps
    timing fast: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -36.9 ps

So the partition pins sit about 100 ps over the top's 330 ps share, the top's
own flops arrive up to 799.3 ps, and setup at SS on the global route's
parasitics is far from the tree stage's estimate.

Not done
--------

- f11 was judged by overflow and by the flow's own timing only; no
  make top-clocks or top-modes ran on it, and no top-modes on f12.
- The clock budget is untouched by these runs: the tree's balance puts the
  partition flops at 718.4 ps in f12 (718.5 ps in f11), over 595 ps, and the
  fabric_clk registers of the clock controller still see over 1 ns of clock
  slew.
