Top on the routed partition: tree c17, global route g11, detailed route d4
=========================================================================

The top was built again from its floorplan on the views of the routed
partition (run 13, ``make part-views`` after ``make part-route``), which
changed every stage's inputs. Its tree is now balanced to the routed
partition's own clock: 356.6 ps to the latest flop at SS and 98.9 ps from
the earliest to the latest (``TOP_PART_LATENCY`` 357 and ``TOP_PART_SPREAD``
99 in flow/ce_top/rules.mk; 346 and 72 before, from run 9's tree). Nothing
else in the top changed against c16 and g10.

Tree c17
--------

``make top-clocks`` (runs/ce_top/clocks_c17.txt), clock wires estimated on M6
and M7::

    partition pins slow late: 287.9 to 288.3 ps, skew 0.4 ps
    partition flops slow late: 545.9 to 645.3 ps (pin plus 357 - 99 to 357 ps)
    all flops slow: insertion at most 645.4 ps, skew 225.1 ps, early to late 294.3 ps
    timing slow: setup WNS -16.4 ps, TNS -16.4 ps, hold WNS 13.9 ps
    timing fast: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -5.4 ps

The flow's repair after the tree found 34 setup and 822 hold endpoints and
added 2,929 hold buffers (3,038 in c16). The hold repair's worst endpoint
stays the test clock controller's shift gates (``u_shift_gate1.u_icg/ENA``,
-278.8 ps before repair), as in c16.

.. list-table::
   :header-rows: 1

   * - Figure (estimate, SS)
     - c16
     - c17
   * - partition pins, ps
     - 288.7 to 289.2
     - 287.9 to 288.3
   * - insertion to the latest flop, ps
     - 649.5
     - 645.4
   * - skew over all flops, ps
     - 227.9
     - 225.1
   * - setup WNS, ps
     - -19.7
     - -16.4
   * - hold WNS at FF, ps
     - -2.1
     - -5.4

The top's own flops spread from 420.3 to 645.4 ps and the partitions' from
545.9 to 645.3 ps, so the skew is the top's spread, and the partitions' own
99 ps alone takes the whole 100 ps limit. The partition's reworked tree
(run 14, 63 to 67 ps of spread) is the next input to this figure.

Global route g11
----------------

``make top-groute``, ten rounds, 11 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3138631        605462           19.29%             2 /  0 / 378
    M3             3935573        317993            8.08%             0 /  0 /  0
    M4             3411525        386392           11.33%             3 /  0 / 678
    M5             2904510         88421            3.04%             0 /  0 /  0
    M6             2420079        191143            7.90%             2 /  0 / 4038
    M7            10386748        793423            7.64%             1 /  0 /  3
    Total         26197066       2382834            9.10%             8 /  0 / 5097

Of the 5,097 units, 808 lie in the spine channel and 3,822 in gcells over a
partition, where M2 to M6 have no capacity. Those are single nets laid
sideways over a partition next to the channel. By x, 2,331 of them are
between 250 and 350 um (column 1, beside the first column channel), 554
between 400 and 450 um and 340 between 500 and 550 um. By the cell that
drives them (a scratch count on the congestion report and the database, not
kept), the largest groups are repair buffers on long wires (``wire*``, 1,082
gcells), H-tree buffers (667), plain logic of the spine and column ports
(about 900), scan repeaters between the columns (about 500) and the TIELO
cells of the test clock controller's gates (109). The channel still carries
more than its horizontal tracks where the first column's stage, the H-tree's
split and the scan hops meet; g11 was not changed before detailed routing.

Detailed route d4
-----------------

``make top-gds`` on g11, eight threads, ``TOP_DROUTE_ITERATIONS`` 5 (the
router's end iteration, which gave six rounds), 4 h 2 min, peak 18.0 GB::

    [INFO DRT-0199]   Number of violations = 48467.
    [INFO DRT-0199]   Number of violations = 18419.
    [INFO DRT-0199]   Number of violations = 14341.
    [INFO DRT-0199]   Number of violations = 8629.
    [INFO DRT-0199]   Number of violations = 6733.
    [INFO DRT-0199]   Number of violations = 5809.

The rounds took 53, 67, 29, 36, 27 and 27 minutes, against about 25 for
each of d3's first four. The route ended with 5,809 violations
(d3: 8,060 after eight rounds on g6). The flow's fill, final database,
extraction and the GDS with the routed partition's (run 13) followed within
a minute each. The router's report, by kind and layer (a scratch count, not
kept)::

    638  Short on M6 with a partition
    587  Short on M6 with VDD or VSS
    535  Lef58EolKeepOut on M4
    464  Short on M2 between signals
    335  Lef58EolKeepOut on M2
    319  Short on M4 between signals
    220  Lef58CutSpacingTable on V6

.. list-table::
   :header-rows: 1

   * - Figure
     - d3 (on g6)
     - d4 (on g11)
   * - violations after the last round
     - 8,060 (eight rounds)
     - 5,809 (six rounds)
   * - M6 shorts with a partition
     - 2,859
     - 638
   * - M6 shorts with the supply
     - 2,730
     - 587

.. image:: routed_d4.png
   :width: 100%

The routed top (the flow's own picture, halved): white crosses mark the
violations, which lie along the spine channel and over the partitions of
columns 1 and 2 within about 80 um of it, where g11's overflow was. The
estimate wires cross the south row on M7 in one band a column. The shorts
and spacing faults inside the channel itself now outnumber those with the
partitions, so the channel's own horizontal demand is what is left to fix.

First full sign-off run (not finished)
--------------------------------------

``signoff run signoff/ce_top.toml -j 8 --record`` was started on d4's
database and GDS at 13:50, with the routed partition's views and run 13's
partition sign-off run beside it. At this landing, after 35 minutes, these
groups had ended (routing, drc, lvs, levels, goals, faults and record had
not)::

    PASS  size, design, placement, grid, coverage, bench, macros, parasitics,
          corners, power, constrained, exceptions, sdc
    FAIL  structure    5 of 7 items passed, 42 s
    FAIL  crossings    11 of 20 items passed, 120 s
    FAIL  equiv        4 of 6 items passed, 374 s
    FAIL  gatesim      12 of 22 items passed, 448 s
    FAIL  electrical   1 of 25 items passed, 859 s
    FAIL  slack        52 of 84 items passed, 863 s
    FAIL  rtl          4 of 6 items passed, 1197 s
    FAIL  clocks       31 of 44 items passed, 1431 s
    OPEN  mutants      1 of 2 items passed, 1459 s
    FAIL  ir           1 of 2 items passed, 1810 s

Their first lines::

    fail constant_output: 3 constant outputs not listed under [[allow]] what = "constant_output": est_tuser[29], est_tuser[30], est_tuser[31]
    fail unread_input: 35 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[18], ...
    fail unlisted/func: 4945 crossings with no [[crossing]] entry: scan_in[5] (asynchronous) to u_register_file.wdata_q[9] (core_clk), ...
    fail synchroniser/u_register_file.acknowledge: in mode capture, ... logic between stage 1 ... takes u_clock_control.scan_enable
    fail registers: 5006 of 5170 registers' next states differ from the synthesised netlist: column_core_rst_n[0], ...
    fail final/test=workload: fails from ones: BENCH FAIL at 2.586 ns: est_tvalid high while rst_n is asserted
    fail slew/func/SS: 1256 pins over; worst u_clock_control.u_column_mux3.u_mux/B2 13.29 ns (at most 0.32)
    fail setup/func/SS: -0.47122 ns (at least 0), u_pilot_spine.g_column[3].u_stage.entry_q[297]$_DFFE_PP_/QN to u_part4/scan_in[5]; 287 of 18030 endpoints miss
    fail hold/func/SS: -0.14635 ns (at least 0), g_column[1].u_column_port.part_mbist_addr[6]$_DFF_P_/QN to u_part5/mbist_addr[6]; 992 of 12954 endpoints miss
    fail registers: 56 of 5114 registers' next states differ from the RTL: u_ahb_slave.ahb_hrdata[0], ...
    fail macros: 64 of 2928 macro inputs differ from the RTL: u_part4/scan_in[0], ...
    fail port_skew/func/SS/core_clk: 0.1614 ns (at most 0.050863), u_pilot_spine.u_input.entry_q[406]$_DFFE_PP_/CLK at 1.154, mean 0.9924; 527 of 816 port registers over
    fail slew/func/TT: 784.7 ps (at most 60), u_clock_control.test_state_q[4]$_DFF_P_/CLK; 117 of 5251 pins over
    fail drop/VDD: 2.7292 % (at most 2.5), 17.2 mV at u_part5 (348.408, 358.743)

We read most of the functional failures as one cause, which no run has yet
confirmed. The top's scan flops take
their scan enable from the test clock controller's register
``scan_enable_q``, which is cleared on a fabric_clk edge while ``scan_mode``
is low, but which no case analysis reaches and which any start state can
hold at 1. Until the first fabric_clk edge the flops then shift, so the
gate-level runs that start from ones see ``est_tvalid`` high in reset; the
equivalence and rtl checks, which hold only ``scan_mode`` and ``scan_en``,
find the registers' next states changed and the partitions' ``scan_in``
pins driven; and the crossing search, with no constant on the enable,
follows every scan path from one domain into another in the functional
modes, and times them (the setup miss into ``u_part4/scan_in[5]``). Gating
the enable with ``scan_mode`` in ``rtl/top/ce_clock_control.sv`` is the
change that this run calls for; it was not made at this landing, because
the run was still reading the RTL. The structure items need ``[[allow]]``
entries with reasons (``est_tuser`` bits 31:29 are zero at the top, and the
AHB address bits above the register map are unread). The hold misses sit
on the column ports' outputs into the partitions, the slew misses at the
column clock selectors and the test clock controller, and the IR drop at
2.73% VDD against 2.5% is the first top figure from the command itself (our
own script reads 9.13% on the tree's database, with the partitions'
current joined at their pins).

Flat timing (one corner and mode)
---------------------------------

``make flat-timing FLAT_PART=build/ce_part/run13/6_final`` (OpenSTA, d4's
netlist and SPEF with run 13's routed partition netlist and its SPEF on each
of the eight instances) finished func at SS before this landing::

    flat timing: func slow setup -596.0 tns -26173.2 hold -184.9 hold tns -87970.8

Its clock figures then stopped with ``no flop sees core_clk``: the script
looked the arrivals up under the corner name, which OpenSTA calls
``default`` unless corners are defined, so it now defines its corner first.
The other modes and the fast corner were not run, and the path reports of
this one were not read before the landing.
