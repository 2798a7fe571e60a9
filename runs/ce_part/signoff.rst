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

Run 11, full sign-off run with its record
-----------------------------------------

The routed partition of run 11 went through the whole command again, this
time with ``--record``::

    signoff run signoff/ce_part.toml -j 4 --record --out build/signoff/ce_part

It took 96 minutes (5,763 s to the last group) and ended with::

    SIGNOFF FAIL ce_part (not signed off): 22 passed; failed: clocks; open: size, rtl, ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Run 11, full sign-off run
   :header-rows: 1

   * - Group
     - Verdict
     - Figure
   * - lock, placement, structure, design, equiv, crossings, grid, lvs, coverage, parasitics, corners, bench, macros, power, exceptions, constrained, sdc, gatesim, routing, drc, mutants, goals
     - pass
     - DRC and LVS clean, gate-level runs 22 of 22; structure now passes with the interface's unused bits under ``[[allow]]``
   * - clocks
     - fail
     - every clock item passes (clock slew within 60 ps at TT); the pending row ``ce_part:clocks`` had nothing left under it, and the run fails such a row. The row is now removed
   * - slack
     - open
     - setup +9.7 ps; hold -11.4 ps at FF and -9.8 ps at SS, ``scan_in[2]`` to ``u_despread/word[90]``, 8 of 31,720 endpoints, every mode
   * - electrical
     - open
     - 36 pins at SS, 23 at TT and 46 at FF over the 320 ps slew limit, up to 344 ps (clock gate enables in lane 0, inverter inputs)
   * - ir
     - open
     - VDD 0.565% (3.56 mV at a clock balance buffer), VSS 0.518%, against 0.5%
   * - rtl
     - open
     - 5 of 6 items; the register comparison still differs while equiv passes (not diagnosed)
   * - size
     - open
     - 94,021 cells, buffers and ties aside, against 72,000
   * - record
     - written
     - 13 figures in ``runs/signoff.csv`` (setup 0.009738 ns, hold -0.011384 ns, 50.262 mW, 661,885 um of wire)

No ECO has been run on this database; the hold misses on the scan inputs and
the slew misses are its next step.

Run 13, routed
--------------

The routed run 13 (the synthesis that keeps the RTL's register names) went
through the whole sign-off run on a new machine::

    signoff run signoff/ce_part.toml -j 8 --record --out build/signoff/ce_part

It took 50 minutes (2,980 s to the last group) and ended with::

    SIGNOFF FAIL ce_part (not signed off): 22 passed; failed: clocks; open: size, rtl, ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Run 13, full sign-off run
   :header-rows: 1

   * - Group
     - Verdict
     - Figure
   * - lock, placement, structure, design, equiv, grid, crossings, bench, coverage, lvs, parasitics, corners, macros, exceptions, constrained, sdc, power, routing, drc, gatesim, mutants, goals
     - pass
     - DRC and LVS clean, gate-level runs 22 of 22
   * - clocks
     - fail
     - clock-pin slew 71.5 ps at TT against 60 ps on 19 of 15,455 pins, at ``g_lane[0].u_lane`` flops; no pending row covered it
   * - slack
     - open
     - setup -13.0 ps at SS on 4 endpoints (``u_inverter/pending_entry[0][0]`` to ``lane_op[166]``); hold -0.6 ps at FF on 1 endpoint (``u_sequencer/pilot_wdata_n[20]`` to ``u_pilot_ram0``), every mode; the scan-in hops pass
   * - electrical
     - open
     - 33 pins at SS, 25 at TT and 62 at FF over the 320 ps slew limit, up to 366 ps, at ``u_est_out`` and ``u_inverter``
   * - ir
     - open
     - VSS 0.759% (4.78 mV) and VDD 0.691% (4.35 mV), both at clock balance buffers near (127, 45) um, against 0.5%
   * - rtl
     - open
     - 1,511 of 15,844 registers' next states differ (2,620 on run 11), the first at ``g_lane[0].u_lane.a_im_q[15]`` and ``b_im_q[15]`` to ``[19]``; 259 RTL registers have no partner in the netlist (``u_filter`` engines' ``beat_pilot`` and ``arrive`` among them)
   * - size
     - open
     - 95,711 cells, buffers and ties aside, against 72,000
   * - record
     - written
     - 13 figures in ``runs/signoff.csv`` (setup -0.013039 ns, hold -0.000629 ns, 48.439 mW, 690,712 um of wire)

The lanes' registers that differ are all in the netlist under their own
names (``b_im_q[0]`` to ``[19]`` of every lane), and the run says that every
difference comes through the 259 registers without a partner. These are
merged flops, not misnamed ones: the rtl group alone on the same database
pairs them and passes (runs/ce_part/register_names.rst). An earlier reading
here, that Yosys had named flops after wires assigned from their registers,
was wrong.

Scan simulation of the routed netlist
-------------------------------------

The routed run 13 database went through ``scripts/scan_sim.py`` with the
Verilator path (two-state, SRAM outputs held at 0), three patterns::

    python3 scripts/scan_sim.py ce_part --netlist build/ce_part/results/asap7/ce_part/base/6_final.odb \
      --simulator verilator --build-jobs 2 --jobs 1
    scan_sim ce_part: compile and setup 385 s, reference run 0 s, scan run 3 s, total 388 s
    SCAN PASS ce_part: 3 patterns through 8 chains of 15455 flops, 46365 unloaded bits equal to the reference capture, 0 unknown behind SRAMs left out

Every chain of the routed partition loaded, captured and unloaded without a
mismatch. The four-state Icarus path was not run on the routed netlist.
