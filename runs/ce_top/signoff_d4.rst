Top d4: full sign-off run
=========================

``signoff run signoff/ce_top.toml -j 4 --record -D part_views=build/ce_part/run13/views``
on the routed top d4 (runs/ce_top/route_d4.rst) with the views and GDS of
the routed partition run 13 that d4 was built on, from commit c0ebb5e (the
RTL before commit f59647b). It ran beside the partition's own runs and
ended after 12,142 s (DRC last, 875 windows)::

    SIGNOFF FAIL ce_top (not signed off): 15 passed; failed: routing, drc,
      lvs, levels; open: mutants, gatesim, equiv, rtl, structure, crossings,
      ir, slack, clocks, electrical; not applicable: frozen, antenna,
      rebuilt, faults, record

    PASS  lock, size, design, placement, grid, bench, coverage, macros,
          parasitics, power, corners, constrained, exceptions, sdc, goals
    OPEN  structure, equiv, crossings, electrical, slack, gatesim, rtl,
          clocks, ir, mutants (each under its ce_top:* row)
    FAIL  routing      4 of 42 items passed
    FAIL  drc          3 of 25 items passed
    FAIL  lvs          6 of 7 items passed
    FAIL  levels       0 of 1 items passed

An earlier attempt at -j 6 beside the partition's run was stopped when the
machine ran out of memory (the run's own process held 42 GB during the IR
solve), and this one started again at -j 4.

Figures (runs/signoff.csv and the run's report):

- routing: 7,325 markers in 38 failing rules, 6,105 violations by the
  router's count; wire 1,371,274 um, of it 453,940 um on M7.
- drc: 1,981 markers in 22 rules (M4 bends, spacing and width, M5 bends),
  first in the spine channel at x = 552 um.
- lvs: 167 shorts, VDD to VSS among them; the rest traced.
- levels: the partition report it reads (build/signoff/ce_part/report.json)
  was an earlier partition run's and says FAIL.
- slack: setup -471.2 ps at SS (a scan path into u_part4/scan_in[5]);
  hold -146.4, -198.5 and -240.5 ps at SS, TT and FF on the column ports
  into the partitions; shift hold -1,619 ps at SS.
- clocks: mean core_clk arrival 992 ps at SS, port skew 161.4 ps (limit
  50.9), clock-pin slew 784.7 ps at TT (limit 60).
- ir: VDD 2.73% (limit 2.5%), VSS passes.
- gatesim: nine tests fail from ones (est_tvalid high in reset at 2.586 ns),
  and the scan test also from seeds 1 to 3 (a one-cycle ERROR response to
  address 0xC at 6,641 ns), which is not yet diagnosed.
- mutants: 25 of 30 (row ce_top:mutants). A run of ``--only
  coverage,mutants`` on commit f59647b's RTL gave the same 25 of 30.
- structure: est_tuser[31:29] and 35 unused inputs, now listed under
  [[allow]] (``--only structure`` on d4 with them passes, 43 s).
- power: 413.7 mW, 387.5 mW of it in the SRAMs' stated power.

Flat timing of d4 with run 13's routed partitions (``make flat-timing``,
OpenSTA; scripts/flat_timing.tcl now keeps a running maximum, since the
list maximum on every clock pin made the clock part quadratic in the
132,000 flops):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold (ps)
     - FF setup / hold (ps)
   * - func
     - -596.0 / -184.9
     - -171.0 / -265.5
   * - capture
     - -595.6 / -197.1
     - -174.2 / -263.2
   * - mbist
     - -596.0 / -184.9
     - -171.0 / -265.5
   * - shift
     - -93.7 / -1,619.2
     - 0.0 / -1,283.3

core_clk over 128,577 flops at SS (func): insertion 1,251.8 ps to the
latest flop (u_pilot_spine.g_column[0].u_stage.entry_q[193]), skew
430.0 ps, 576.3 ps from the earliest early arrival to the latest late one;
the five capture-control registers at 475.2 to 475.5 ps ahead of the taps.
At FF (func): insertion 1,051.4 ps (latest flop
u_estimate_collector.g_column[0].u_merge.out_data[110]), skew 357.7 ps,
462.8 ps from the earliest early arrival to the latest late one.

Scan shift simulation of d4
---------------------------

``python3 scripts/scan_sim.py ce_top --netlist build/ce_top/final.odb --part
build/ce_part/run13/6_final.odb --simulator verilator --build-jobs 2``::

    scan_sim: 0 clocking errors
    scan_sim ce_top: compile and setup 2536 s, reference run 3 s, scan run 149 s, total 2685 s
    SCAN PASS ce_top: 1 patterns through 16 chains of 128662 flops, 128662 unloaded bits equal to the reference capture, 0 unknown behind SRAMs left out
