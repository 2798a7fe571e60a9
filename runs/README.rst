Runs
====

One row per run that decided something. Slack is setup at SS and hold at FF,
in ps, from the flow's own timing of the placed database with placement
parasitics. Overflow and DRC are blank where the run stopped before global
routing. Each level's folder has the run records, report excerpts and layout
pictures.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - ce_top p1
     - ce_top
     - placement, provisional partition view
     - -85.6
     - -86.1
     - -9.3
     -
     -
     - die 601.3 x 302.7 um
   * - ce_top p2
     - ce_top
     - placement, provisional partition view
     - -10.3
     - -33.8
     - -9.7
     -
     -
     - die 601.3 x 302.7 um
   * - ce_part r1
     - ce_part
     - detailed placement, before timing repair
     - -784.0
     - -1,192,011
     - -6.9
     -
     -
     - die 226.4 x 190.1 um, 19,608 um2 of logic at synthesis
   * - ce_part r2
     - ce_part
     - placement with a bounded repair, RTL of the landing
     - -723.9
     - -1,146,947
     - -10.6
     -
     -
     - die 219.0 x 183.6 um, 128,448 cells, 53.7%
   * - ce_part ci
     - ce_part
     - detailed placement (CI), RTL of the landing
     - not timed
     -
     -
     -
     -
     - core 214.7 x 179.3 um, 18,257 um2 of logic at synthesis
   * - ce_part r4
     - ce_part
     - placement with the bounded repair, reworked RTL
     - +21.2
     - 0
     - -5.8
     -
     -
     - core 211.2 x 177.1 um, 99,335 cells, 49.9%
   * - ce_part r4 tree
     - ce_part
     - scan chains, clock tree, hold repair
     - -66.5
     - -2,280
     - +5.3
     -
     -
     - 113,392 cells, insertion 341.5 ps at SS
   * - ce_part r5
     - ce_part
     - global route with repair
     - -27.8
     - -146
     - +7.9
     - 0
     -
     - 114,328 cells
   * - ce_part r6
     - ce_part
     - placement, RTL rewritten for simulation speed
     - -41.7
     - -2,215
     - -7.8
     -
     -
     -
   * - ce_part r7
     - ce_part
     - clock tree with 300 repair iterations, RTL of r6
     - -42.4
     - -461.6
     - +6.8
     -
     -
     - 7,807 hold buffers
   * - ce_part r9 tree
     - ce_part
     - clock tree, scan_en without a budget in the flow SDC
     - +1.1
     - 0
     - +4.5
     -
     -
     - latest flop 345.7 ps at SS
   * - ce_part r9
     - ce_part
     - global route with repair, scan_en without a budget in the flow SDC
     - +10.1
     - 0
     - +8.0
     - 0
     -
     - 115,685 cells, 8,434 hold buffers
   * - ce_top p5
     - ce_top
     - placement on the partition's placed abstract
     - -401.0
     - -30,517
     - -9.2
     -
     -
     - die 935.3 x 467.6 um, 30,906 cells
   * - ce_top c6
     - ce_top
     - clock tree on the same views
     - -416.5
     - -49,293
     - -50.7
     -
     -
     - insertion 756 ps, skew 266 ps
   * - ce_top p7
     - ce_top
     - placement, top RTL reworked, views after the partition's tree
     - -248.3
     - -1,558
     - -43.4
     -
     -
     - die 921.5 x 460.6 um, 33,873 cells
   * - ce_top c8
     - ce_top
     - clock tree on p7, balanced to the partition's measured insertion
     - -280.9
     - -1,528
     - -45.9
     -
     -
     - insertion 858 ps, skew 324.5 ps, 8,220 hold buffers
   * - ce_part r10
     - ce_part
     - detailed route, fill, GDS, on the extracted SPEF (run 9 rebuilt)
     - -16.6
     - -38.2
     - +0.6 (shift -2.8)
     - 0
     - 0
     - 115,685 cells, 22.9% SLVT, insertion 360.3 ps, skew 65.6 ps
   * - ce_top p8
     - ce_top
     - placement, ideal clocks at the tree's latency, views of r10's tree
     - -68.9
     - -201.3
     -
     -
     -
     - 33,332 cells
   * - ce_top c12
     - ce_top
     - clock tree on p8, H-tree at five times the width
     - -139.9
     - -571.0
     - +9.0
     - stopped (GRT-0228)
     -
     - insertion 688.4 ps, skew 236.9 ps, 2,186 hold buffers
   * - ce_top c13
     - ce_top
     - clock tree on p8, H-tree at twice the width, then global route
     - -203.6
     - -1,357.7
     - -178.2
     - not converged in 40 minutes
     -
     - insertion 758.5 ps, skew 261.1 ps, 5,459 hold buffers
   * - ce_part r11
     - ce_part
     - detailed route, fill, GDS, on the extracted SPEF, estimate pins 0.288 um apart
     - +9.7
     - 0
     - -15.8 (shift -3.4)
     - 0
     - 0
     - 115,098 cells, 23.1% SLVT, insertion 343.2 ps, skew 52.2 ps
   * - ce_top t1
     - ce_top
     - placement trial, collector in south-strip regions, views of r11's placement
     -
     -
     -
     -
     -
     - 10,855 repair buffers, 1,857 of them legalized into the column channels
   * - ce_top p9
     - ce_top
     - placement, estimate pin buffers fixed in the spine channel, views of r11's tree
     - +0.4
     - 0
     -
     -
     -
     - 3,618 repair buffers; shift +515.7
   * - ce_top c14
     - ce_top
     - clock tree on p9, test clock controller ahead of the taps
     - -43.6
     - -68.0
     - -17.0
     -
     -
     - insertion 728.1 ps, skew 229.1 ps, 4,133 hold buffers
   * - ce_top g4
     - ce_top
     - global route of c14, M7 free over the partitions, 10 rounds
     -
     -
     -
     - 107,598 (M6 88,957)
     -
     - ended with overflow; its repairs stopped after 25 minutes

   * - ce_top d1
     - ce_top
     - detailed route of g5, M8 left in the layer range, stopped after the first pass
     -
     -
     -
     -
     - 177,411
     - signal wires on M8 beside the power mesh
   * - ce_top d2
     - ce_top
     - detailed route of g5 with the range M2 to M7, first pass running at this landing
     -
     -
     -
     -
     - 220,465 at 80% of the first pass
     -
   * - ce_part r12
     - ce_part
     - rebuild of r11 from the same files, routed and extracted
     - +9.7
     - 0.0
     - -15.8
     - 0
     - 0
     -
   * - ce_top g6
     - ce_top
     - global route, the partition a plain cell for the router
     -
     -
     -
     - 27,301
     -
     -
   * - ce_top d3
     - ce_top
     - detailed route on g6, eight rounds
     -
     -
     -
     -
     - 8,060
     -
   * - ce_top g7
     - ce_top
     - global route with the H-tree's rule kept, stopped in its fourth set of rounds
     -
     -
     -
     -
     -
     -
   * - ce_top g8
     - ce_top
     - global route, rules restored after it, M4 and M6 at 0.10
     -
     -
     -
     - 4,341
     -
     - die 924.9 x 462.2 um
   * - ce_part r13
     - ce_part
     - detailed route, fill, GDS, on the extracted SPEF, synthesis that keeps register names; full sign-off run
     - -13.0
     - -23.2
     - -0.6 (shift -1.1)
     - 0
     - 0
     - 116,096 cells, 22.1% SLVT, insertion 356.6 ps, skew 55.2 ps
   * - ce_top g9
     - ce_top
     - global route on c15's settings, rebuilt on a new machine
     -
     -
     -
     - 4,341
     -
     - die 924.9 x 462.2 um
   * - ce_top c16
     - ce_top
     - clock tree, H-tree at four times the width, partition halo 0.54 um
     - -19.7
     - -41.3
     - -2.1
     -
     -
     - die 924.9 x 462.2 um
   * - ce_top g10
     - ce_top
     - global route on c16
     -
     -
     -
     - 5,553
     -
     - die 924.9 x 462.2 um
   * - ce_part t4
     - ce_part
     - clock tree on run 13's stitched placement, gates and free-flop groups as the last stage
     - +8.6
     -
     - +6.6
     -
     -
     - 107,802 cells, latest flop 266.9 ps, spread 63.1 ps (estimates)
   * - ce_top c17
     - ce_top
     - clock tree on the routed partition's views (run 13), balanced to 357 ps and 99 ps of spread
     - -16.4
     - -16.4
     - -5.4
     -
     -
     - insertion 645.4 ps, skew 225.1 ps (estimates)
   * - ce_top g11
     - ce_top
     - global route on c17
     -
     -
     -
     - 5,097
     -
     - die 924.9 x 462.2 um
   * - ce_top d4
     - ce_top
     - detailed route on g11, six rounds, fill, GDS
     -
     -
     -
     -
     - 5,809
     - die 924.9 x 462.2 um
   * - ce_part r14
     - ce_part
     - tree of t4 on run 13's placement, global and detailed route, GDS, on the extracted SPEF
     - -16.7
     - -16.7
     - +3.4 (shift +3.4)
     - 0
     - 0
     - 108,397 cells, 19.7% SLVT, latest flop 253.9 ps, earliest 185.9 ps

The records: ``ce_top/placement.rst`` for p1 and p2,
``ce_part/placement.rst`` for r1 and r2, ``ce_part/timing_rework.rst`` for r4
and r6, ``ce_part/cts.rst`` for the partition's tree and route, ``ce_part/route.rst`` for r7 and r9,
``ce_top/real_partition.rst`` and ``ce_top/clock_tree.rst`` for p5 and c6, and
``ce_top/top_rework.rst`` for p7 and c8, ``ce_part/route.rst`` for r10 and
``ce_top/top_route.rst`` for p8, c12 and c13, ``ce_part/route.rst`` for r11 and
``ce_top/groute_structure.rst`` for t1, p9, c14, g4, g5, d1 and d2, and
``ce_top/groute_capacity.rst`` for r12, g6 and d3, ``ce_top/groute_g8.rst`` for g7 and g8, ``ce_top/tree_grid_c16.rst`` for g9, c16 and g10, ``ce_part/route.rst`` and ``ce_part/signoff.rst`` for r13, ``ce_part/register_names.rst`` for the rtl check of r13, ``ce_part/tree_rework.rst`` for the tree runs t1 to t4, ``ce_top/route_d4.rst`` for c17, g11 and d4, ``ce_part/route.rst`` for r14. Top hold is with ideal clocks before the
tree, at FF, and includes the fabric reset's removal check.
