First full sign-off run of the partition
========================================

The routed partition of run 10 (``6_final.odb``, ``6_final.gds``) went
through the whole sign-off command for the first time::

    signoff run signoff/ce_part.toml -j 6 --out build/signoff/ce_part

The run was started at 22:03 UTC and had not ended when this record was
written (at 22:42, with the routing, gate-level simulation and activity
checks still going). The groups it had reported by then:

.. list-table:: Run 10, groups reported by 22:42
   :header-rows: 1

   * - Group
     - Verdict
     - Items
   * - lock, design, placement, crossings, equiv, grid, parasitics, corners, macros, coverage
     - pass
     - all
   * - lvs
     - pass
     - 7 of 7
   * - size
     - open (listed in ``signoff/pending``)
     - 1 of 2
   * - structure
     - fail
     - 4 of 6
   * - electrical
     - fail
     - 17 of 25
   * - slack
     - fail
     - 57 of 72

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
