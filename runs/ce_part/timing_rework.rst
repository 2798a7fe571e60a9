Partition timing rework
=======================

.. image:: placed_run4.png

Run 2 left the partition at -723.9 ps after placement. We grouped its failing
endpoints by unit with ``flow/common/endpoint_triage.tcl`` (func at SS, on
``placed.odb`` with placement parasitics) and pipelined the RTL unit by unit.
Runs 3 and 4 are the same flow on the reworked RTL; run 4 has the final lane,
updater and filter files and gave the same figures as run 3::

    make part-place
    python3 scripts/check_floorplan.py ce_part
    python3 scripts/check_cells.py ce_part

Before
------

Run 2 had 8,734 failing endpoints in func at SS, 5,488 of them worse than
-51 ps. The groups, by the unit of startpoint and endpoint:

.. list-table:: Run 2, func at SS, failing endpoints
   :header-rows: 1

   * - From, to
     - Worst (ps)
     - Endpoints
     - Below -51 ps
   * - inverter, inverter
     - -723.9
     - 3,050
     - 2,960
   * - lane, config (err_sat)
     - -408.3
     - 2
     - 2
   * - lane, updater
     - -386.2
     - 248
     - 213
   * - cfg_req, pil_tready (ports)
     - -382.0
     - 1
     - 1
   * - covariance RAM 0, inverter
     - -343.4
     - 20
     - 16
   * - config, inverter
     - -342.5
     - 98
     - 84
   * - pivot, pivot
     - -313.0
     - 290
     - 259
   * - inverter, lane
     - -266.4
     - 288
     - 252
   * - lane, lane
     - -245.5
     - 349
     - 272
   * - lane, inverter
     - -185.0
     - 1,455
     - 845
   * - cfg_addr, config and sequencer
     - -105.5
     - 698
     - 193
   * - lane, estimate output
     - -99.4
     - 630
     - 326
   * - despreader, despreader
     - -92.2
     - 102
     - 55

Changes
-------

Inverter
   The maximum of the eight diagonal sums and the threshold search for eQ
   run over four register stages (once per pilot, so no cycles are lost).
   RAM requests and lane operands leave from registers, read data gets its own
   register, each diagonal sum has its own adder, Qn rounding and the vn
   rounding have stages of their own, and emin is a running minimum. The pivot
   unit's multipliers are carry-save trees with the product kept as a
   carry-save pair. The pivot recurrence stays at 12 cycles, and a
   factorization of eight pilots takes about 1,850 cycles (1,645 before).

Lanes
   Booth rows reduced to carry-save form in the first stage, the final add in
   the second, the round constant decoded a stage early, and the right shift
   done before a result register, so results come one cycle later (five
   cycles after the last request). Every consumer works from the result's
   valid and tag.

Updater, filter, estimate output
   The updater's window write and error flag have their own stages, with a
   local copy of sigma^2. The filter engines saturate and register each row of
   h before the estimate output, and their request queue is 10 deep to keep
   the slot length with the longer lane.

Ports, configuration, sequencer, despreader
   The configuration bus and the reset are registered at the partition's edge,
   with one reset copy per unit. ``pil_tready`` and the status outputs come
   from flops, so no path runs from port to port. The sequencer steers the
   lane and RAM multiplexers with registered one-hot selects. The despreader
   lost 43% of its cells (alternating polarity of the ring rows, shift-and-add
   scaling through one datapath) and its adders have a stage of their own.

After
-----

.. list-table:: Placement with the bounded repair, worst of func, capture and mbist; shift separately
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 4
   * - Setup WNS at SS, func, capture, mbist (ps)
     - -723.9
     - +21.2
   * - Setup TNS at SS (ps)
     - -1,146,947
     - 0
   * - Setup WNS at SS, shift (ps)
     - -2,178.5
     - +3,690.7
   * - Hold WNS at FF, ideal clocks (ps)
     - -10.6
     - -5.8
   * - Cells after synthesis
     - 115,098
     - 102,365
   * - Flops (SDFH after the swap)
     - 13,410
     - 15,484
   * - Placed cells
     - 128,448
     - 99,335
   * - SLVT share
     - 16.9%
     - 19.3%
   * - Core, utilization
     - 214.7 x 179.3 um, 53.7%
     - 211.2 x 177.1 um, 49.9%
   * - bench_slot_cycles
     - 32,151
     - 32,156

The worst path of run 4 runs from the first filter engine's ``gen`` register
through the arbitration between the two engines into the second engine's
``beat`` counter::

    Startpoint: u_filter/g_engine[0].u_engine/gen[1]$_SDFFE_PP0P_
    Endpoint: u_filter/g_engine[1].u_engine/beat[4]$_SDFFE_PP0P_
                                 936.9   data arrival time
                                 958.1   data required time
                                  21.2   slack (MET)

The repair of run 4 ended with 563 violations of the flow's own SDC
(``constraints/ce_part/flow.sdc``, which leaves the scan enable free), worst
-9.5 ps, on ``u_cov_update/seed_q`` scan inputs; sign-off's mode SDCs hold
the scan enable by case analysis and see none of them.

Run 6
-----

The lane, pivot and inverter were then rewritten for simulation speed with the
same logic. Synthesis maps the unchanged filter engines a little differently
after it (57 endpoints below +100 ps where there were 14, worst -9.8 ps), and
the placement of that RTL, in the same flow, gave:

.. list-table:: Run 6, placement with the bounded repair, SS
   :header-rows: 1

   * - Mode
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF, ideal clocks (ps)
   * - func, capture, mbist
     - -41.7
     - -2,215.3
     - -7.8
   * - shift
     - +3,662.8
     - 0
     - -2.4

The clock tree and global route of the record on the tree were run on the RTL
of run 4 and not yet on this one.

Not checked
-----------

The figures are before the clock tree, with ideal clocks and placement
parasitics. The partition is still four times the plan's 24,000 placed cells,
so ``check_cells.py`` fails on the count (it passes on the SLVT share).
