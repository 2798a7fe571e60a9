Partition run 15: pin plan, lane grid and clock trunk of the revision
=====================================================================

Run 15 rebuilds the partition once with what the revised plan asks of it
(doc/specification.rst, Floorplan and Clock tree), from commit f3de91a:

* pilot pins at the estimate pins' pitch, 0.288 um, over about 79 um of the
  spine edge, and the configuration, status, noise-variance, BIST and reset
  pins (119) on the west edge between 50% and 78% of the height
  (flow/ce_part/floorplan.py);
* the lane grid of flow/ce_part/pdn.tcl (M5 pairs every 2.7 um, every
  1.35 um over the lanes, M6 pins every 2.7 um), whose IR figures are in
  runs/ir_scenarios.rst;
* each group of up to four copies of a split clock gate takes its enable
  through a buffer of its own (344 buffers on 76 enable nets), which is where
  run 14 kept its 8 slew pins at SS;
* the tree's upper levels (clkbuf_0 to clkbuf_2) at 0.12 um on M5 and 0.16 um
  on M6 with 0.072 um spacing, the next legal widths of the layers;
* 40 fF on every estimate port and a 250 ps transition limit on the
  outputs, so that they drive their M7 routes to the top's collector with no
  buffer on the way.

Floorplan and placement
-----------------------

A trial placement on the default grid (20 min) held the pin plan: the
floorplan check passes (pin sides and layers, 703 pins, clk 0.012 um from the
edge's middle) and setup at placement was +0.7 ps at SS. With the lane grid,
synthesis to placement took 24 minutes and read::

    func,slow,-1.1,-1.1,18.9
    func,fast,230.6,0.0,-11.3

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Latest flop SS (ps)
     - Earliest (ps)
     - Overflow
   * - Tree (estimate)
     - +9.6
     - +8.5
     - 280.9
     - 217.7
     -
   * - Global route
     - +14.5
     - +9.1
     - 251.7
     - 191.2
     - 0

The tree has one level more than run 14's (clkbuf_3), and its estimate leaves
the root's 90 um run to the first branches at the platform's single width
(37 ps and 114 ps of slew), which the wide rule cuts once routed. Run 14's
latest flop fell from 272.2 ps at global route to 253.9 ps routed. A trial
tree with sink clusters of 24 instead of 12 gave 288.9 ps and was dropped.
The global route used M2 42.1%, M3 39.5%, M4 26.0%, M5 11.5% and M6 11.0%
(run 14: M3 34.4%, M5 8.8%): the denser M5 straps take their share from M3.
4,978 hold buffers went in after the tree; 108,131 cells, 19.6% SLVT
(scripts/check_cells.py passes at the corrected 108,000).

Detailed route
--------------

Detailed route took 1 h 6 min on eight threads (peak 37.7 GB) and ended with
no violation (run 14, beside another route, took 1 h 28 min). The first pass
left 44,410 violations, the first optimization pass 8,165 and the second 23. Fill, the
final report and the GDS took about 20 minutes more. On the extracted SPEF
(build/ce_part/reports/route)::

    func,slow,-45.6,-593.8,15.7,0.0
    func,fast,179.9,0.0,3.0,0.0
    shift,slow,3625.3,0.0,17.2,0.0
    slow,flops 15455,268.7,198.7,229.6,32.9,51.5

The worst setup path leaves a collar register of u_cov_ram1 through a BUFx2
that drives 37 fF (246 ps of slew) into an INVx1 that then takes 267 ps. The
latest flop moved from 251.7 ps at global route to 268.7 ps routed, where run
14 fell by 18 ps. The root's 90 um run still takes 26.8 ps at 83 ps of slew
(run 14: 28.1 ps and 87 ps): the extracted resistance of the 0.12 um trunk is
not below that of a minimum-width wire, which is also what the top's
structure met on M6 (OpenRCX with the platform's rules). The wide trunk
therefore gains nothing that extraction or sign-off can see, and the
partition misses its 230 ps by 38.7 ps. The flow counted 108 slew
violations at SS and 38 at FF.

ECO
---

make part-eco (flow/ce_part/eco.tcl) sized 29 drivers and split six nets for
slew, resized 54 cells in all for setup and added one hold buffer, which took
setup to +6.2 ps. Two rounds of DRT-1231 (a pin without access) made it
remove the wires of three more nets, and its detailed route then stopped at
1,290 violations (601 shorts, 431 end-of-line keep-outs, 132 spacing) for 60
passes. It took 54.5 minutes at a peak of 40.0 GB. On the ECO's extraction::

    func,slow,5.1,0.0,17.3,0.0
    func,fast,180.0,0.0,5.0,0.0
    slow,flops 15455,268.7,198.8,229.6,33.0,51.5

That database was not a final one. Its route had touched only the nets of
the edited cells, and the router could not clear their faults among the
untouched wires around them. The ECO now keeps its edits and the global
route's guides (the database holds guides for every net), removes the wires
of every signal net, 106,789 in all, and routes them again from the guides.
The clock nets keep their wires, so the tree is the one measured before the
ECO. The second ECO (commit 4483d15) read::

    route   wires removed from all 106789 signal nets
    route   detailed-route violations 0, antenna repair rounds 0
    eco     slow  setup WNS     4.8 ps  hold WNS    17.7 ps  slew violations 19
    eco     fast  setup WNS   182.9 ps  hold WNS     5.2 ps  slew violations 12
    run     78.2 min, peak memory 38.8 GB

The detailed route went from 44,186 violations after its first pass to
5,539, 3,658 and then to none, more slowly than the first route of run 15
(23 after the second optimization pass), and the machine was swapping for
part of it. The extracted timing of every mode (build/ce_part/reports/eco)::

    func,slow,4.8,0.0,17.7,0.0
    func,fast,182.9,0.0,5.2,0.0
    shift,slow,3629.5,0.0,22.3,0.0
    shift,fast,3774.7,0.0,5.3,0.0
    slow,flops 15455,269.6,201.9,230.9,30.5,51.6

Run 15 after this ECO is the partition's final database from here on: its
views, sign-off and the top's GDS come from build/ce_part/eco.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14, routed
     - Run 14 after ECO
     - Run 15, routed
     - Run 15 after ECO
     - Run 15 after second ECO
   * - Setup, SS (ps)
     - -16.7
     - +8.3
     - -45.6
     - +5.1
     - +4.8
   * - Hold, FF (ps)
     - +3.4
     - +4.8
     - +3.0
     - +5.0
     - +5.2
   * - Latest flop, SS (ps)
     - 253.9
     - 254.2
     - 268.7
     - 268.7
     - 269.6
   * - Routing violations
     - 0
     - 0
     - 0
     - 1,290
     - 0
   * - Detailed route
     - 1 h 28 min
     - 39.7 min
     - 1 h 6 min
     - 54.5 min
     - 78.2 min (whole ECO)
