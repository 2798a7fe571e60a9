Partition run 17: the current RTL through global route
======================================================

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
