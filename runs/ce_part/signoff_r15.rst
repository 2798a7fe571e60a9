Partition run 15 after its second ECO: full sign-off run
========================================================

Run 15 after its second ECO (runs/ce_part/run15.rst) is the partition's final
database: build/ce_part/eco/6_final.odb, its GDS and SPEF, and the views that
``make part-views`` wrote from it, one corner per session. The full run was
``signoff run signoff/ce_part.toml -j 8 --out build/signoff/ce_part`` on commit
4b6dbe4, with the top's placement runs beside it, 3,042 s to its last group::

    SIGNOFF FAIL ce_part (not signed off): 26 passed; failed: routing;
      open: rtl, electrical; not applicable: frozen, antenna, rebuilt,
      levels, faults

    PASS  lock, size, structure, placement, design, equiv, crossings, lvs,
          grid, bench, coverage, macros, parasitics, slack, corners,
          exceptions, constrained, clocks, sdc, drc, gatesim, power, ir,
          mutants, goals, record
    OPEN  electrical   13 of 25 items passed
    OPEN  rtl          5 of 6 items passed
    FAIL  routing      5 of 9 items passed

The run was made without ``--record``, so runs/signoff.csv has no row for
it; its figures are in build/signoff/ce_part/report.json and below.

What passes
-----------

Slack passes in every mode at every corner: setup +4.8 ps at SS and hold
+5.2 ps at FF (func, capture and mbist; shift setup +3,624.3 ps). The clock
group passes with a mean core_clk arrival of 230.9 ps at SS, 30.5 ps of
skew, port skew 10.0 ps and clock-pin slew 38.0 ps at TT. Static drop is
0.174% (1.10 mV), the deck finds no violation, LVS and the gate-level runs
pass, and the mutant bar is met (86.7% and 75.0%). The size group counts
95,711 cells and 108,151 are placed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 after ECO
     - Run 15 after second ECO
   * - Setup, SS (ps)
     - +8.3
     - +4.8
   * - Hold, FF (ps)
     - +4.8
     - +5.2
   * - Mean core_clk arrival, SS (ps)
     - 218.0
     - 230.9
   * - Static drop
     - 0.457%
     - 0.174%
   * - Slew pins over 320 ps, SS
     - 8
     - 19
   * - Router-rule markers
     - 0
     - 46
   * - Power (mW)
     - 41.6
     - 41.1

What fails
----------

routing: 46 markers of the router's rules, every one between a trunk net
under the wide non-default rule and a signal wire next to it::

    fail rules/Metal_Spacing/M5: 31 ... clknet_0_clk and net10017 at 109.764 145.151 um
    fail rules/Metal_Spacing/M6: 13 ... clknet_1_1_0_clk and u_pilot_ram1/net10752 at 145.452 84.272 um
    fail rules/Corner_Spacing/M5: 1 ... clknet_2_2_0_clk and g_lane[0].u_lane/_00340_
    fail rules/Lef58SpacingEndOfLine/M5: 1 (the same pair)
    note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The gaps are 0.024 um, the minimum spacing, while the spacing table asks
0.072 um beside any wire of 0.025 um or more, and the trunk is 0.12 um on M5
and 0.16 um on M6. The ECO kept the clock nets' wires and routed every
signal net beside them. The deck itself passes. The wide trunk gains nothing
in extraction (runs/ce_part/run15.rst), so the next build of the partition
drops it rather than routing around it.

electrical: 19 pins over 320 ps at SS, 2 at TT and 12 at FF, in every mode.
Two are real, 599.3 and 595.6 ps at the D pins of
``g_lane[0].u_lane/product_im[9]`` and ``[11]``, each driven by an XNOR2x1
about 55 um away (the multiplier's last gate and its register lie apart),
and 17 are within 29 ps of the limit. The ECO sizes drivers for slew before
it routes every signal net again, and the new route changed the wires it had
sized for.

rtl: in the full run the group reads::

    OPEN  rtl          5 of 6 items passed, 2860 s
        fail registers: 1514 of 15844 registers' next states differ from the RTL:
          g_lane[0].u_lane.a_im_q[15], g_lane[0].u_lane.b_im_q[15], ... and 1509 more
        note: 259 registers of the RTL have no partner: u_filter.g_engine[0].u_engine.beat_pilot[1], ...

as in the full runs of runs 13 and 14. The group alone on the same database
(``signoff run signoff/ce_part.toml --only rtl -j 8 --out
build/signoff/ce_part_rtl15``, with nothing else of sign-off running) passes::

    PASS  rtl          7 of 7 items passed, 650 s
        note: not a full proof: 310 of 48256 compare points rest on 20000 random cycles
        note: nothing fails under the pending row ce_part:rtl in signoff 1.6d: remove the row if its fault is mended

So the row ce_part:rtl stays a fault of the command ('tool:'), with the run
alone standing in, as the closure plan asks.

Not run
-------

The partition's own scripts on this database: the scan shift simulation
passes (``python3 scripts/scan_sim.py ce_part --netlist
build/ce_part/eco/6_final.odb --simulator verilator``, 347 s)::

    SCAN PASS ce_part: 3 patterns through 8 chains of 15455 flops, 46365 unloaded bits equal to the reference capture, 0 unknown behind SRAMs left out

check_cells.py passes (108,151 placed cells, 4,952 hold buffers, SLVT
19.6%), and both IR scenarios are within the partition's 0.5% share
(runs/ir/drop_maps.rst: func 0.248%, shift 0.126% with the measured shift
activity).
