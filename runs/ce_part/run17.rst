Partition run 17: the current RTL, routed
=========================================

Run 17 rebuilds the partition from commit 64ae99d, which holds every RTL
change listed in the README under RTL freeze: the reset value of sig
(03b22bc) and the filter's rework for three lanes (fbda749 and 3373bd0), at
``LANES = 2``. The flow is run 16's, with the tree's upper levels at the
layers' width (runs/ce_part/run16.rst).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Latest flop SS (ps)
     - Earliest (ps)
     - Run 16
   * - Placement
     - +48.3
     - -8.3 (before the tree)
     -
     -
     - -0.9 setup
   * - Tree (estimate)
     - +8.8
     - +8.4
     - 279.3
     - 215.5
     - 278.6 latest
   * - Global route
     - +14.9
     - +9.4
     - 285.2
     - 218.6
     - -30.9 setup, 287.2 latest

Placement gains 49 ps of setup over run 16 on the same flow. The rework
made the filter's RAM grant a single AND-OR behind the requests, but which
paths moved was not traced. In shift mode global route reads setup
+3,606.9 ps at SS and hold +9.4 ps at FF. The tree's hold repair put in
4,537 buffers. After global route the partition holds 107,115 cells, 20.4%
of them SLVT, with 4,384 hold buffers (scripts/check_cells.py passes), and
15,462 flops. Global route ends with no overflow.

The tree still misses the partition's 230 ps by about 55 ps in the global
route's estimate.

Detailed route
--------------

With nothing beside it but the top's global-route runs (about 3 GB), the
detailed route on eight threads ended with no violation in 1 h 6 min at a
peak of 39.1 GB::

    pass            violations
    first           44,607
    optimization 1   7,967
    optimization 2   5,952
    optimization 3     213
    last                 0

On the extracted SPEF (build/ce_part/reports/route)::

    func,slow,-50.6,-393.2,17.9,0.0
    func,fast,178.4,0.0,3.9,0.0
    shift,slow,3616.5,0.0,26.9,0.0
    shift,fast,3768.4,0.0,6.7,0.0
    slow,flops 15462,269.1,198.1,230.1,33.2,54.6

The tree reads 269.1 ps to its latest flop, against 268.7 ps in run 15 with
the wide rule, so the rule's removal costs nothing once routed. The worst
setup path runs from filter engine 0's queue_read[0] through 13 cells of its
operand selection and the sequencer's AO222 to g_lane[0].u_lane/b_im_q[0],
with a fanout of 58 and then 35 and 25 on the way, and launches 39.5 ps
later than it captures::

    251.3  clock network delay (propagated), launch
    404.7  u_filter/g_engine[0].u_engine/place12386/Y (BUFx6f), fanout 58
    829.0  u_filter/g_engine[0].u_engine/place10386/Y (BUFx3), fanout 25
   1220.9  u_sequencer/_0618_/Y (AO222x2)
    211.8  clock network delay (propagated), capture
    -50.6  slack (VIOLATED)

The ECO (make part-eco, with its new slew pass) and the sign-off run were
not started in this round. The layout picture of the routed database is
runs/ce_part/routed_run17.png.
