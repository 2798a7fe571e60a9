Spine channel cut of g11: what crosses column 1
===============================================

``openroad -python -exit scripts/spine_cut.py build/ce_top/groute.odb
build/ce_top/reports/groute/route.guide 234 300 420 462`` on g11 (tree c17,
the database under d4) counts the nets whose global-route guides cross a
vertical cut on M2, M4 or M6, and traces the spine's nets through buffers to
their sources and sinks (``_N_`` is a gate of the flattened top)::

    spine channel 254.880 to 266.760 um, south strip below 73.440 um
    cut x = 300 um: spine 544, south strip 297, elsewhere 52
        184  _N_ -> _N_, u_part1/pil_tdata[] +1
        134  _N_ -> _N_
         62  g_column[].u_column_port -> _N_
         32  _N_ -> g_column[].u_column_port
         30  u_register_file.access_wdata[]$_SDFFCE_PP0P_ -> _N_
         18  _N_ -> _N_, u_part1/cfg_wdata[] +1
         15  g_column[].u_column_port -> _N_, g_column[].u_column_port
         12  u_register_file.access_addr[]$_SDFFCE_PP0P_ -> _N_
    cut x = 420 um: spine 548, south strip 384, elsewhere 26
        291  _N_ -> _N_
         57  g_column[].u_column_port -> _N_
         35  _N_ -> g_column[].u_column_port
         30  u_register_file.access_wdata[]$_SDFFCE_PP0P_ -> _N_
         20  _N_ -> _N_, u_part2/pil_tdata[] +1

At x = 300 um the channel carries both pilot buses: 184 nets of column 0's
stage output (to column 1's partitions and stage) and 134 of column 1's
stage output (on to column 2), 318 of the 544. The placement of the same
database (a scratch count, not kept) put column 1's stage registers at
x = 230 to 345 um (10th to 90th percentile, median 240) and column 2's at
427 to 536 um, while the partitions' pil_* pins lie at 80.7 to 107.8 um from
each column's west edge (323 to 348 um for column 1). Between a stage and
its column's pins the incoming and the outgoing bus run side by side, which
matches where g11's overflow lay (2,331 of its 3,822 units over partitions
between x = 250 and 350 um). The spine also holds 8,273 plain gates,
3,271 wire repair buffers, 593 slew buffers and 2,320 estimate pin buffers
(same scratch count).

Run g12: stage regions over the pins (withdrawn)
-----------------------------------------------

The top was built again (RTL of commit f59647b, routed run 14 partition's
views) with each column's stage in a placement region over its partitions'
pil_* pins: first over the channel's whole usable height, 57 um wide, where
368 cells beside the regions could not be legalized (DPL-0036: the detailed
placer puts no other cell inside a region), then 87 um wide and 5.4 um tall
in the channel's middle. The scan swap also had to keep each swapped flop in
its region's group (flow/ce_top/scan_stitch.py), since out of it the stages'
flops failed legalization in the tree stage. Global route g12 then read::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2       3202875   528436   16.50%        4 /  0 /  2956
    M4       3470766   436932   12.59%        3 /  0 /  2235
    M6       2467168   244521    9.91%        3 /  0 / 36924
    M7      10386748   877413    8.45%        1 /  0 /   283
    Total   26493496  2412640    9.11%       13 /  0 / 42414

    [INFO GRT-0303] Global routing runtime = 00:11:11

eight times g11's overflow. The same cut script on g12 reads 540 to 557
nets in the spine at x = 100, 200, 300 and 420 um (the pilot bus now once at
each cut, about 300 nets), and the first 10,000 overflowed gcells of its
congestion report lie mostly over the partitions beside the channel at
x = 100 to 150 um (3,612 units), around column 0's stage region: packing a
stage (528 flops and 1,717 gates of input logic for column 0) into 470 um2
made its own wiring too dense for the channel, and the channel stays at
about 550 horizontal nets over its whole length against some 560 tracks.
The regions are withdrawn; the scan swap keeps the group fix. What is left is
the channel's own load: the pilot bus (about 300 nets), the column ports,
the register bus and the wire repair buffers' chains share one 11.9 um
channel along the whole die.
