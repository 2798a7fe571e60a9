Top clock tree on the partition's placed views
==============================================

The tree is built in the CTS stage of the top flow (``make top-cts``,
``flow/ce_top/htree.tcl`` before the tree builder and
``flow/ce_top/post_cts.tcl`` after it), and reported by ``make top-clocks``.
It starts from the placement in the record of the same views.

Why the tree builder crashed
----------------------------

The earlier attempts stopped with a segmentation fault in
``sta::Sta::checkFanoutPreamble`` while CTS set up its buffer
characterization, with and without our H-tree. The stock CTS step runs
``repair_clock_inverters`` between the ``PRE_CTS_TCL`` hook and
``clock_tree_synthesis``. It works on the inverters in clock paths, and the
design's only ones are two of the shift phase cells
(``u_clock_control.u_shift_clock2.u_cell`` and ``u_shift_clock3``), whose
outputs carry the generated clocks ``shift_clk2`` and ``shift_clk3``. We
reproduced the fault in a session of our own on the placed database:

.. list-table::
   :header-rows: 1

   * - Session, func SDC
     - Result
   * - ``clock_tree_synthesis`` alone, two corners
     - tree built
   * - ``repair_clock_inverters``, then ``clock_tree_synthesis``, one corner
     - Signal 11
   * - the same, two corners
     - Signal 11
   * - ``set_dont_touch`` on the cells that carry a generated clock, then the
       same, two corners
     - tree built

``htree.tcl`` now sets ``dont_touch`` on every cell that is the source of a
generated clock, so that ``repair_clock_inverters`` leaves them alone.

Structure
---------

core_clk enters at the southwest corner. A buffer sits at the pin, and the
trunk runs north 26 um, east along the south strip and north up the middle
channel to the middle of the spine, with SLVT BUFx16f repeaters at most
120 um apart and a double-width, double-spacing rule. From there an H-tree
runs along the spine to the four column taps, 1,076 um of wire from the pin
to each partition pin, about the Manhattan distance to the farthest one
(1,070 um). At each tap the column selector (swapped to SLVT) and its
capture and shift gates sit together on the spine, and the selector drives
its two partitions straight across it.

The top's flops lie along the whole spine and in the south strip. The top
selector sits at the middle of the spine, and its output runs along the
spine to the same four taps, where CTS builds a local tree (SLVT BUFx12f and
BUFx16f) for the flops nearest to each tap. A single tree from the middle of
the spine took 14 buffer levels and clocked the top's flops some 350 ps
after the partitions' flops. The ungated core_clk sinks (reset synchronizer
and capture handshake) hang on a buffer beside the top selector, so that
they are clocked with the rest of the top. The shift phases run from the
counter through a channel and along the spine to their gates with
repeaters; unbuffered they put 550 ps of slew on the selectors' outputs.

.. image:: cts_real.png

After the tree, ``post_cts.tcl`` adds buffers ahead of the top selector,
and then ahead of the ungated branch, until their flops reach the
partitions' flops (both midway between the early and late arrival at the
slow corner). In c6 the top's flops were already there (694.1 ps against
683.8) and the ungated branch took five BUFx4. It then keeps the trunk,
the H-trees and the balance buffers out of repair, repairs the nets that the
tree step stretched, and repairs setup (at most 2,000 moves) and hold.

Results
-------

The figures come from ``make top-clocks`` on the final run (c6), at the slow
corner unless marked, with placement parasitics. Clock wires are estimated
twice: as M5 at single width, which is how the tree builder saw them, and as
M6 and M7 at double width, which is what the trunk's rule asks for. Routing
will land between the two for the local trees. Partition flops are the pin's
arrival plus the views' 250 ps, less the 40 ps that we allow the partition
inside.

.. list-table::
   :header-rows: 1

   * - Figure
     - M6 and M7, double width
     - M5
     - Budget
   * - Partition pins, late (ps)
     - 412.6 to 413.1
     - 481.3 to 482.6
     - 310
   * - Skew between partition pins (ps)
     - 0.6
     - 1.2
     - 40
   * - Partition pins at FF, early (ps)
     - 237.2 to 237.6
     - 296.7 to 297.7
     -
   * - Partition flops, late (ps)
     - 622.6 to 663.1
     - 691.3 to 732.6
     -
   * - Top flops (4,788), late, min / mean / max (ps)
     - 489.7 / 658.5 / 756.1
     - 656.6 / 749.3 / 915.7
     -
   * - Top flops at FF, early, min / mean / max (ps)
     - 298.1 / 366.5 / 431.4
     - 401.9 / 446.5 / 569.4
     -
   * - Insertion to any flop (ps)
     - 756.1
     - 915.7
     - 595
   * - Skew over all flops, late arrivals (ps)
     - 266.4
     - 259.1
     - 100

The path to ``u_part0/clk``, double-width estimate::

    core_clk (in)                                      4.7
    htree_buf1/Y (BUFx16f_ASAP7_75t_SL)               28.2
    ...                                         30.6 a stage
    htree_buf8/Y (BUFx16f_ASAP7_75t_SL)              250.6   middle of the spine
    htree_buf11/Y (BUFx16f_ASAP7_75t_SL)             358.1   column tap
    u_clock_control.u_column_mux0.u_mux/Y (AO222x2)  411.6
    u_part0/clk (ce_part)                            413.1

The partition pins are balanced, but both budgets fail. Each pin sits
1,076 um of wire from the corner pin, about the Manhattan distance to the
farthest one, and with repeaters every 120 um a stage costs 30.6 ps,
so the trunk and H-tree alone take 358 ps against the 310 ps share. An
Elmore estimate of stages 200 um apart gives about 0.24 ps/um against the
0.26 measured here, so we kept 120 um. By the same cost per um, entering at
the middle of the south edge (about 610 um to every pin) would bring the
pins to roughly 220 ps. The top's flops spread over 266 ps. The local trees
at the four taps reach from the spine down into the south strip, and the
south strip's flops come first at its west end (48 flops from 476 ps) and
last at its east end, where the estimate output register (287 flops) reaches
735 ps (double-width estimate, flops grouped by column and region).

After the tree, the flow's own timing of the func SDC at both corners gave
-348.2 ps of setup (TNS -44,486.8 ps) and -51.6 ps of hold, after 5,858 hold
buffers::

    [INFO RSZ-0046] Found 1620 endpoints with hold violations.
        final |       0 |    5858 |            0 |    +0.1% | -51.572 | -4551.985 | u_estimate_collector.g_column[3].u_merge.out_data[253]$_DFFE_PP_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst hold endpoint is the collector's last merge stage, which takes the
partitions' estimate outputs. Timed again one corner at a time, with
propagated clocks and clock wires as M5, the tree gives:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - SS
     - -416.5
     - -49,293.4
     - 24.1
   * - FF
     - -154.0
     - -522.4
     - -50.7

The hold miss at FF is on ``u_estimate_collector.g_column[3].u_merge``,
whose flops lie along the east end of the spine. At FF the partitions
launch at their pin (297 ps, M5) plus the assumed 119.3 ps, while the top's
flops arrive between 401.9 and 569.4 ps: the views scale the partition's
insertion to FF as the untreed net scales (0.48 of SS), and the top's trees
scale by about 0.6. The miss is real in a session with one corner, so it
depends on that assumption and not on the two-corner session.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outcome (M5 estimate)
   * - c1
     - generated-clock cells kept, one CTS tree for the top's flops from the
       middle of the spine
     - tree built; 14 buffer levels, top flops at 1,087.7 ps (mean) against
       731.7 ps for the partitions' flops
   * - c2
     - top's clock along the spine to four taps, SLVT local trees
     - the balance buffer was placed at the die's origin, so the top's flops
       came at 2.7 ns
   * - c3
     - balance buffer at its loads
     - one BUFx4 added 94.6 ps and overshot the target by 57 ps
   * - c4
     - both sides balanced midway between early and late arrival
     - setup repair put a BUFx3 into the trunk (57 ps, 100 ps slew)
   * - c5
     - trunk nets made dont_touch before the tree
     - the tree builder stopped: ``[ERROR ODB-0373] Attempt to connect iterm
       to dont_touch net htree_top``
   * - c6
     - dont_touch after the tree; the ungated branch balanced on its own
     - this record

What was not checked
--------------------

The partition's insertion, its spread and its pin capacitance are the budget
and an assumption, not a measurement, and the fast corner's insertion
(119.3 ps) is scaled from the untreed net. The selectors' output slew is
256.8 ps at SS in the report. On the H-tree estimate the select arcs (B2 and
C2, from ``scan_mode``, static in every mode) gave that slew and the clock's
own arc 65 ps, so the select nets need a tighter slew than the library's. The clock slew, routing of
the trunk's rule and signoff's clock checks were not run.
