Top f23 on partition run 19: global and detailed route
======================================================

The top's flow of floorplan f23 (runs/ce_top/floorplan_f23.rst) on the
final views of partition run 19 after its late ECO (build/ce_part/views,
runs/ce_part/run19.rst), on the top RTL that holds the commit lock of
commits 0d8e10e and efdd385, DONE after the fail flags (commit 47c7221) and
the BIST_START reset (commit df12d71). ``make top-route`` ran from
synthesis, four threads a stage and twelve for the detailed route, beside
the partition's full sign-off run (-j 8).

Up to global route
------------------

Synthesis to the end of global route took 31 minutes. Placement: setup
+2.97 ps at SS after its repair (3_5_place_dp.log). The top's scan stage
passes its check: 16 chains of 8,050 to 8,051 flops through the 64
partition chains, 66 lockup latches; hold in shift at FF on the built tree,
0 negative hops (worst to a lockup latch +30.0 ps).

Global route (10 extra rounds at most), on the partition's final views::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3154882        569900           18.06%             0 /  0 /  0
    M7            10370572        778859            7.51%             0 /  0 /  0
    Total         26259862       2471101            9.41%             0 /  0 /  0

No overflow. Setup on the global route's parasitics started at -48.5 ps
(21 endpoints, the worst the output valid of spine stage 0), and
repair_timing ended at 0.0 ps after 5 resizes and a pin swap, with 16
endpoints still inside its 10 ps margin, the worst ``scan_lockup_1_3/D``;
its startpoint TNS column read -101,330.8 before and -101,233.8 ps after,
a figure not yet read path by path. Hold: 88 endpoints, -23.2 ps at the
worst (``u_pilot_spine.take_accepted[2]``), 89 hold buffers, then +10.5 ps.

Detailed route
--------------

The first start stopped at once in the flow's detail_route.tcl ("Global
routing failed") with no overflow left: OpenROAD 26Q2 loads a database's
guides only when every net of two or more terms has some, and the 51
H-tree nets, laid as FIXED wires before the global route, which skips
them, have none (40,552 of 40,688 nets with guides), so
``grt::have_routes`` read 0. flow/ce_top/pre_droute.tcl (commit cf7bc9a),
the step's PRE_DETAIL_ROUTE_TCL, now reads the global route's own guide
file first; the second start routed.

Twelve threads, 1 h 28 min 35 s, peak 17.5 GB, run alone after the
partition's sign-off runs had ended. The route stops after its last
allowed round (``TOP_DROUTE_ITERATIONS``) with what is left
(build/ce_top/logs/asap7/ce_top/base/5_2_route.log)::

    round           violations
    first           15,621
    optimization 1   1,735
    optimization 2   1,012
    optimization 3     161
    optimization 4     125
    optimization 5     124

d4 on the earlier floorplan had 48,467 after its first round and 5,809 at
its end. Of the 124 left (release/ce_top/5_route_drc.rpt): 107 shorts, 104
of them between a top net and a partition's obstruction beside its pins
(the most on ``g_column[0].u_column_port.part_mbist_check`` at u_part0, 8),
none with the supply; 13 metal spacing, 3 end-of-line keep-out and one
end-of-line spacing fault; by layer M6 44, M5 30, M4 20, M2 18, M3 11, M7 1.
Fill and the final report followed (6_final.odb, its SPEF and DEF), and
build/ce_top/routed.odb is the routed database. Its layout is
runs/ce_top/routed_r19.png (flow/ce_top/picture.tcl, all layers, 0.75 um
a pixel).

Timing of the routed database in func on its extracted SPEF (flow/common/tree_timing.tcl run on its own on build/ce_top/routed.odb,
build/ce_top/reports/route/func.csv)::

    func,slow,-7.6,-8.1,-15.5,-115.5
    func,fast,0.0,0.0,-40.5,-2286.8

Setup misses by 7.6 ps at SS from the spine input's ``read_pointer_q`` to
spine stage 0's ``entry_q[238]``. Hold misses by 40.5 ps at FF, the worst
from partition 3's estimate outputs to column 3's merge stage
(``out_data[0]``, and more of that stage up to -32 ps), and on the core
reset's column relay (-35.4 ps); these are the top ECO's hold repair. The
other modes were not timed.

Release
-------

``make top-release`` wrote release/ce_top (12.8 MB: the routed database,
its netlist and the router's violation report, with the digest of the
top's sources, the partition's final views and the stages' settings).
``make top-restore TOP_WORK=build/top_restore_test`` (an empty build
folder, the same partition views) passed its checks: the same facts, and
40,603 nets of 259.867639 in total capacitance against 259.867639; its SPEF
equals the route's but for the date line, and it wrote the route stage's
stamp.

ECO
---

``make top-eco`` (flow/ce_top/eco.tcl, before this only run on the kit's
gcd design) started on the routed database and stopped after 10 minutes,
before its route, with no database (runs/ce_top/eco_r19.txt)::

    routed   slow  setup WNS    -7.6 ps  hold WNS   -15.5 ps  slew violations 882
    routed   fast  setup WNS     0.0 ps  hold WNS   -40.5 ps  slew violations 298
    slew     404 drivers within 10.0 ps of the limit, 393 sized
    hold     fast  setup WNS     0.0 ps  hold WNS   -28.6 ps  slew violations 289
    cells    added 815, resized 396
    route    wires removed from 0 nets
    [ERROR GRT-0116] Global routing finished with congestion.

Three faults of the script on the real top show here, none yet mended:
its unrouting found no net among the 1,211 edited cells' nets ("wires
removed from 0 nets"), so the edited cells would keep their old wires; its
incremental global route runs without ``-allow_congestion`` and stops on
the congestion that the top's own global route is allowed to leave
(flow/common/groute.tcl with ``GROUTE_ALLOW_CONGESTION = 1``); and its hold
repair at FF left -28.6 ps of the -40.5 ps, with 504 slew violations at SS
after its slew sizing (882 before). The routed database also has 882 pins
over their slew limit at SS, which the global route, with repair_design
left out at the top, never repaired.

Not done
--------

The top's GDS, flat timing across the hierarchy and the top's full
sign-off run have not run on this route; the 124 route violations are left
to the ECO's incremental detailed route or to more rounds.
