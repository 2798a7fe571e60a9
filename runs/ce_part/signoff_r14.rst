Partition run 14: full sign-off run
===================================

``signoff run signoff/ce_part.toml -j 6 --record`` on the routed run 14
(the reworked clock tree on run 13's placement, runs/ce_part/tree_rework.rst
and runs/ce_part/route.rst), with the top's first full run beside it on the
same machine; 5,297 s to its last group::

    SIGNOFF FAIL ce_part (not signed off): 22 passed; failed: ir, clocks;
      open: size, rtl, slack, electrical; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

    PASS  lock, placement, structure, design, equiv, grid, lvs, bench,
          crossings, coverage, macros, parasitics, corners, exceptions,
          constrained, sdc, power, routing, drc, gatesim, mutants, goals
    OPEN  size         1 of 2 items passed
    OPEN  electrical   13 of 25 items passed
    OPEN  slack        69 of 72 items passed
    FAIL  clocks       20 of 21 items passed
    FAIL  ir           2 of 3 items passed
    OPEN  rtl          5 of 6 items passed

clocks and ir fail only on their pending rows, which no item fails any more
("nothing fails under the pending row ce_part:clocks: remove the row", and
the same for ce_part:ir): run 13's clock-pin slew (71.5 ps at TT on 19 pins)
and static drop (0.759% VSS) are gone with the reworked tree, and both rows
are removed. Run 14 reads clock-pin slew 38.2 ps at TT (at most 60), a mean
core_clk arrival of 218.0 ps at SS with 32.7 ps of skew, port skew 11.8 ps
(at most 50.9), and static drop 0.457% VSS and 0.454% VDD (at most 0.5%),
both at clock tree buffers. The figures that stay open:

- slack: setup -16.7 ps at SS in func, capture and mbist on one endpoint,
  ``u_filter/g_engine[0].u_engine/queue_read[1]`` to
  ``g_lane[0].u_lane/a_im_q[8]``; hold passes in every mode at every corner
  (``hold_slack_ns`` 0.003363);
- electrical: slew over 320 ps on 71 pins at SS (up to 378.5 ps at
  ``u_cov_update/_09416_/A1``), 22 at TT and 26 at FF (up to 344 and
  359.6 ps at ``u_inverter/_38772_/A``), the same in every mode;
- size: 95,711 cells, buffers and ties aside, against 72,000;
- rtl: 1,511 of 15,844 registers' next states differ and 259 RTL registers
  have no partner, as in run 13's full run (row ce_part:rtl, 'tool:').

Mutants: 2 of 2 items pass (survivors listed in the run's notes). The
figures went to runs/signoff.csv: cell area 15,439 um2, power 41.6 mW,
wire length 680,963 um, 132,013 timed endpoints.

Run 14 after the ECO: full sign-off run
---------------------------------------

``make part-eco`` on run 14 (flow/ce_part/eco.tcl; build/ce_part/eco/eco.rpt):
12 drivers sized and two nets split for slew (7 buffers), 4 hold buffers,
13 cells resized, the wires of 43 nets removed and routed again (0
violations, no antenna repair), 39.7 minutes and 35.6 GB on eight threads.
The flow then read setup +8.3 ps at SS, hold +4.8 ps at FF and 8 slew pins
at SS. That database is now the partition's final one (signoff/ce_part.toml,
the views, flat timing and the top's GDS).

``signoff run signoff/ce_part.toml -j 5 --record`` on it, 4,615 s::

    SIGNOFF FAIL ce_part (not signed off): 24 passed; failed: slack;
      open: size, rtl, electrical; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

slack fails only on its pending row, which no item fails any more: setup
+8.3 ps at SS and hold +4.8 ps (``setup_slack_ns`` 0.008312,
``hold_slack_ns`` 0.004752), and the row is removed. clocks, ir, routing,
drc, lvs, gatesim and mutants pass. Left open:

- electrical: 8 pins over the 320 ps slew limit at SS, up to 339.2 ps, all
  on the enable net of ``g_lane[0].u_lane/_18267_`` and its clock gate
  copies; TT and FF pass;
- size: 95,711 cells against 72,000;
- rtl: as before (row ce_part:rtl, 'tool:').

Scan shift simulation of the final database: ``python3 scripts/scan_sim.py
ce_part --netlist build/ce_part/eco/6_final.odb --simulator verilator
--build-jobs 4``::

    scan_sim ce_part: compile and setup 268 s, reference run 0 s, scan run 3 s, total 271 s
    SCAN PASS ce_part: 3 patterns through 8 chains of 15455 flops, 46365 unloaded bits equal to the reference capture, 0 unknown behind SRAMs left out

IR scenarios of the final database (``python3 scripts/ir_scenarios.py part
--part-odb build/ce_part/eco/6_final.odb``)::

    level    scenario  rail  power_mW  drop_mV  drop_%  limit_%
    ce_part  func      VDD      158.0    39.15   6.214      0.5
    ce_part  func      VSS      158.0    37.50   5.952      0.5
    ce_part  shift     VDD      103.7    23.73   3.767      0.5
    ce_part  shift     VSS      103.7    25.90   4.112      0.5
    IR FAIL: 4 failed (ce_part func VDD, ce_part func VSS, ce_part shift VDD, ce_part shift VSS)
