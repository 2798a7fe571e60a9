First full sign-off run of the partition
========================================

The routed partition of run 10 (``6_final.odb``, ``6_final.gds``) went
through the whole sign-off command for the first time::

    signoff run signoff/ce_part.toml -j 6 --out build/signoff/ce_part

The run started at 22:03 UTC and ended after 65 minutes with::

    SIGNOFF FAIL ce_part (not signed off): 21 passed; failed: rtl, structure, ir, slack, clocks, electrical, record; open: size; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Run 10, full sign-off run
   :header-rows: 1

   * - Group
     - Verdict
     - Figure
   * - lock, design, bench, coverage, mutants, gatesim, equiv, crossings, placement, macros, grid, routing, drc, lvs, power, parasitics, corners, sdc, constrained, exceptions, goals
     - pass
     - DRC and LVS clean, gate-level runs 22 of 22
   * - size
     - open (listed)
     - 94,021 cells, buffers and ties aside, against 72,000
   * - slack
     - fail
     - setup -16.6 ps at SS, hold -7.1 ps at FF
   * - electrical
     - fail
     - 9 pins at SS and 18 at FF over the 320 ps slew limit
   * - clocks
     - fail
     - clock slew 67.9 ps at TT against 60, 10 of 15,478 flop clock pins
   * - ir
     - fail
     - VDD 0.75% against 0.5% (4.75 mV), VSS within
   * - rtl
     - fail
     - 2,620 of 14,297 registers' next states differ from the RTL (the despreader's sample registers), 1,812 RTL registers without a partner, while equiv passes
   * - structure
     - fail
     - the interface's unused TUSER bits and scan_mode
   * - record
     - error
     - ``runs/signoff.csv`` has no row for ce_part (the run was not made with ``--record``)

``structure`` names the interface's unused bits: ``pil_tuser`` GROUP and
bits 15:5, which the partition never reads, ``scan_mode``, and ``est_tuser``
31:26, which it drives with zero. Each is now listed under ``[[allow]]`` in
``signoff/ce_part.toml`` with its reason from doc/interface.rst; the next run
will show whether that closes the group.

``slack`` agrees with the flow's own timing of the routed database::

    fail setup/func/SS: -0.016598 ns (at least 0), u_filter/g_engine[0].u_engine/_14700_/QN to g_lane[0].u_lane/b_re_q[9]$_DFF_P_/D; 5 of 31720 endpoints miss, by 0.03824 ns in all
    fail hold/func/FF: -0.007121 ns (at least 0), scan_in[3] to u_inverter/u_pivot/g_multiplier[0].carry[23]$_DFFE_PP_/SI; 9 of 31720 endpoints miss, by 0.01837 ns in all

The same five setup endpoints miss in func, capture and mbist, and the hold
misses are on ``scan_in`` hops into the first flop of a chain, 1.4 ps at SS
and 7.1 ps at FF. ``electrical`` finds 9 pins at SS and 18 at FF up to
8 ps over the 320 ps slew limit, in the filter engines and the inverter.
All three are small enough for an ECO on the routed database, which has not
been written yet.
