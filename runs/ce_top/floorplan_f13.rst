Top runs f13 to f16: regions released before legalization, repeated static lines
================================================================================

Run f12 (runs/ce_top/floorplan_f11.rst) left 9,692 units of overflow in and
beside the spine at column 1, where the detailed placement had pushed stage
1's entry flops to both ends of its region. Runs f13 and f14 take the
partition's views after its tree in run 16 (make part-views on
build/ce_part/cts.odb, propagated clocks, no SPEF), so their timing is an
estimate of the same kind as f12's.

Cause of the split
------------------

OpenDP legalizes the cells of a placement region's group on their own, before
every other cell. When one cell of a group finds no site, it unplaces the
whole group and puts each cell again from the nearest corner of the region's
box (``placeGroups2`` and ``brickPlace2`` in the placer's source, module dpl,
file Place.cpp). That explains what f12 showed: the entry flops of column 1
went to 20 to 50 um and 90 to 110 um from the column's edge, and the two
trials without the improvement pass and without the capture-control region
kept the split, because neither touched the group legalizer.

Fix: the regions steer global placement, the rows hook and repair, and are
released just before the first detailed placement
(flow/ce_top/release_regions.tcl, PRE_DETAIL_PLACE_TCL). Every cell then goes
to the nearest free site. Region adoption of repair's buffers is no longer
needed and is gone.

Run f13
-------

Entry flops of each column by 10 um from the column's edge, before and after
detailed placement (3_4_place_resized and 3_5_place_dp)::

    3_4        column 1 (20, 10) (30, 46) (40, 68) (50, 70) (60, 70) (70, 70) (80, 68) (90, 70) (100, 52)
    3_5        column 1 (20, 10) (30, 46) (40, 69) (50, 69) (60, 72) (70, 68) (80, 67) (90, 71) (100, 52)
    f12, 3_5   column 1 (20, 53) (30, 137) (40, 34) (50, 1) (60, 26) (70, 2) (80, 20) (90, 135) (100, 116)

Columns 0, 2 and 3 read the same as column 1 within three flops a bin. The
spine cut (spine_cut.py --placed 570)::

    PASS cut column 0 x = 120.3 um: 338 nets, 59.3% of 570 tracks
    PASS cut column 1 x = 348.4 um: 268 nets, 47.0% of 570 tracks
    PASS cut column 2 x = 576.5 um: 266 nets, 46.7% of 570 tracks
    spine_cut: 14800 nets lie along the spine; worst cut 338, limit 428 (75% of 570)

Placement's repair ended at -0.02 ps at SS (TNS the same; f12: -3.75 ps).
The tree stage put in 2,053 hold buffers in func and 235 in shift and read
setup 0.0 ps and hold +10.4 ps. The scan check timed every hop with none
negative. Global route::

    M2             3231025        557602           17.26%             2 /  0 / 494
    M4             3499508        462172           13.21%             2 /  0 / 92
    M6             2463551        111048            4.51%             2 /  0 / 1845
    Total         26541544       2441519            9.20%             8 /  0 / 2433

The overflow fell from 9,692 to 2,433. Of it, 2,174 units lie on gcells with
no horizontal capacity, over the partitions, on 65 nets: the scan-enable
root net (one net from the test clock controller to sixteen slab buffers
over the whole die), the scan_mode port net (eight partition pins on side
edges at two heights), scan chain repeaters and a few nets between the west
margin and stage 0. The other 259 units lie at the spine's west end
(x = 0 to 50 um, y = 250 to 270 um), where the pilot input, stage 0 and the
lines from the west margin meet.

``make top-clocks TOP_CLOCKS_STAGE=groute``::

    partition pins slow late: 425.4 to 436.8 ps, skew 11.5 ps
    partition flops slow late: 627.4 to 706.8 ps (pin plus 270 - 68 to 270 ps)
    all flops slow: insertion at most 750.3 ps, skew 215.6 ps, early to late 284.1 ps
    clock pin slew, every clock: at most 2032.0 ps (u_clock_control.fabric_capture_q$_SDFFE_PN0P_/CLK)
    timing slow: setup WNS -163.2 ps, TNS -2038.3 ps, hold WNS -12.1 ps
    timing fast: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -57.6 ps

Setup on the global route's parasitics improved from -441.6 ps (f12) to
-163.2 ps. The clock figures are f12's: the partition pins sit about 100 ps
over the top's 330 ps share, and a fabric_clk register of the clock
controller sees 2 ns of clock slew.

Run f14
-------

The scan stitch (flow/ce_top/scan_stitch.py) now hangs each scan-enable slab
buffer and each partition's scan_mode pin on a repeated line of its own, laid
on the L-shaped path with fewer repeaters on partitions, as the partitions'
scan enables already were. f14 restarts at the scan stage on f13's placement.

The scan stitch reported the new lines::

    scan stitch: top segments 316 316 316 316 320 316 316 316 316 316 316 316 320 316 316 316, 66 lockup latches, 16 retiming flops, 501 repeaters
    scan stitch: 5064 scan enables on 242 buffers from scan_enable, 8 partitions' scan_en on 24 repeaters

Global route f14::

    M2             3231025        560375           17.34%             2 /  0 / 103
    M4             3499508        462603           13.22%             2 /  0 / 129
    M6             2463551        116157            4.72%             2 /  0 / 1483
    Total         26541544       2453340            9.24%             7 /  0 / 1717

The overflow fell from 2,433 to 1,717, and every unit now lies at x = 0 to
100 um: 1,467 on gcells without horizontal capacity over partitions 0 and 4,
on 71 nets, and 248 at the spine's west end. Traced through their buffers,
the nets run between the spine's west end and the south strip or the west
margin below it: the input skid buffer's read pointer, full flag and write
pointer had been placed in the south strip beside the register file
(u_pilot_spine.u_input.read_pointer_q at x = 101, y = 52 um), so the
read-select trees of its 522 entries climbed the west margin; the register
file's commit and TAKE flags (commit_pending_q, take_q) reach the spine's
entry the same way, and the scan chain repeaters between the west margin and
stage 0 add to them::

    net3351: u_pilot_spine.u_input.read_pointer_q QN (101, 52) -> ... -> wire3352 Y (11, 169) -> wire3351 A (67, 263)
    net4499: u_register_file.take_q QN (94, 50) -> wire4501 (93, 72) -> wire4500 Y (11, 161) -> _28493_ A (92, 256)

``make top-clocks TOP_CLOCKS_STAGE=groute`` on f14 read setup -163.9 ps at SS
(TNS -1,601.2 ps), hold -12.1 ps at SS and -57.6 ps at FF, insertion at most
748.9 ps and skew 213.9 ps.

Run f15
-------

f15 put the whole input skid buffer (u_pilot_spine.u_input, 522 entries and
its pointers) into a region at the spine's west end, from the west margin to
stage 0 and 25 um above and below the spine, and took the partition's views
after run 17's tree (runs/ce_part/run17.rst). Placement's repair ended at
-57.1 ps at SS, the tree stage put in 1,821 and 173 hold buffers and read
setup 0.0 ps and hold +9.3 ps, and global route overflowed far more::

    M2             3231050        555762           17.20%             6 /  0 / 2031
    M4             3499500        465905           13.31%             6 /  0 / 1828
    M6             2462667        134270            5.45%             6 /  0 / 22104
    Total         26539972       2526660            9.52%            22 /  1 / 26068

Every unit of it lies at x = 0 to 100 um. The region packed the entries and
their multiplexers into the spine's west end, beside the pilot pins' funnel,
so its horizontal demand rose instead of falling. ``make top-clocks
TOP_CLOCKS_STAGE=groute`` read setup -248.2 ps at SS and hold -52.8 ps at FF.

Run f16
-------

f16 kept in the region only the buffer's pointers, full flag and output
valid (4 registers and 12 cells of their input logic), which then stood at
x = 35 to 37 um beside the entries. Placement's repair ended at -82.96 ps at
SS, and the spine cut failed at column 0::

    FAIL cut column 0 x = 120.3 um: 482 nets, 84.6% of 570 tracks
    PASS cut column 1 x = 348.4 um: 273 nets, 47.9% of 570 tracks

The tree stage read setup 0.0 ps and hold +9.5 ps, and global route::

    M2             3231034        571372           17.68%             2 /  0 / 368
    M4             3499501        460765           13.17%             3 /  0 / 276
    M6             2463264        131928            5.36%             3 /  0 / 4236
    Total         26539948       2532519            9.54%             9 /  0 / 4925

The spine's west end was nearly free of overflow, and 4,152 of the 4,925
units now lay over partitions 0 and 4 at x = 100 to 200 um, the middle of
column 0, with 773 in the spine there. ``make top-clocks`` read setup
-166.0 ps at SS, hold -85.0 ps at FF, partition pins 436.5 to 448.4 ps,
insertion at most 808.9 ps and skew 272.2 ps. Which nets moved into the
column-0 cut was not traced in this round.

Both forms of the region are worse than f14, so the region is removed again,
and f17 takes f14's floorplan on run 17's views, which f15 and f16 also
used, to tell the region's effect from the views'.

Run f17
-------

f17 is f14's floorplan on run 17's views. Placement's repair ended at
-49.26 ps at SS (f14 on run 16's views: -0.02 ps) with the spine cut at
column 0 at 321 nets, the tree stage read setup 0.0 ps and hold +10.6 ps,
and global route::

    M2             3231078        559067           17.30%             2 /  0 / 107
    M4             3499510        465205           13.29%             2 /  0 / 60
    M6             2464566        115815            4.70%             2 /  0 / 1566
    Total         26542572       2455922            9.25%             7 /  0 / 1735

So the overflow is f14's within 18 units, and the region, not the views,
made f15 and f16 worse. The views cost about 49 ps of setup at placement,
which was not traced. ``make top-clocks`` read setup -180.6 ps at SS, hold
-61.8 ps at FF, partition pins 425.4 to 435.0 ps, insertion at most 734.1 ps,
skew 198.9 ps, and at most 831.1 ps of clock slew (the fabric reset
synchronizer). The spine's west end stays the open question of the top's
global route.
