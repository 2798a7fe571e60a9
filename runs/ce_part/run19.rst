Partition run 19: margins at global route, late ECO on the routed database
==========================================================================

Run 19 builds the partition on the RTL of run 18 (commit 0bce981's
commit-lock mend included: a partition whose port holds a slot's SOS beat
refuses FACTOR_START) with the flow of commit 95d7603:

* the global route repairs with margins of its own, 40 ps for setup, 15 ps
  for hold and 15% for slew (``GROUTE_SETUP_MARGIN``,
  ``GROUTE_HOLD_MARGIN`` and ``GROUTE_SLEW_MARGIN`` in
  flow/ce_part/backend.mk, read by flow/common/groute.tcl), since run 18's
  routed database read setup 44 to 66 ps and hold about 5 ps worse than its
  global route, with 38 slew violations;
* ``make part-final`` runs the late ECO on the routed database itself
  (flow/ce_part/eco_late.tcl and eco_late_apply.tcl: SLVT swaps of the
  drivers over their slew limit, Vt swaps for setup, and swaps taken back
  where a pin falls below a hold floor of 5 ps or the routed worst hold,
  whichever is lower), and the ECO with its full re-route
  (``make part-eco``) is out of the chain;
* the detailed route runs twelve threads.

The build folder was empty at the start of this session, so ``make
part-route`` ran the whole chain from synthesis on one machine (15 cores,
48 GB), four threads a stage up to the detailed route, with nothing beside
it. The figures below are this build's (build/ce_part/reports); an earlier
build of the same commit on another machine, which was lost with that
machine, read the same figures at every stage up to the end of global
route.

Stages to global route
----------------------

Synthesis took 3.5 minutes, floorplan 2, placement with its repair 12, scan
and the tree 6, and global route with its repairs 51 (hold repair most of
it).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Latest flop SS (ps)
     - Run 18
   * - Placement
     - +17.9
     - -8.5 (before the tree)
     -
     - same
   * - Tree (estimate)
     - +1.0
     - +7.1
     - 278.9
     - same
   * - Global route, with margins
     - +45.0
     - +13.2
     - 286.2
     - +7.6 setup, +7.9 hold, 286.2

Global route ends with no overflow. Its repairs on the global route's
parasitics (build/ce_part/logs/asap7/ce_part/base/5_1_groute.log)::

    repair_design   75 buffers in 41 nets, 2 resized (15% slew margin)
    repair_timing   205 setup endpoints: 167 resized (121 of them Vt
                    swaps), 68 buffers, 3 cloned; WNS +40.5 ps
    repair_timing   4,997 hold buffers (15 ps hold margin)

Every mode on the global route (build/ce_part/reports/groute)::

    func,slow,45.0,0.0,35.6,0.0
    func,fast,177.7,0.0,13.2,0.0
    shift,slow,3651.8,0.0,37.2,0.0
    shift,fast,3783.6,0.0,8.0,0.0
    slow,flops 15462,286.2,218.1,249.2,29.2,52.2

capture and mbist read as func. ``scripts/check_cells.py ce_part --odb
build/ce_part/groute.odb`` passes: 112,464 cells (at most 118,800), 9,289
hold buffers, SLVT 20.3%: 4,623 cells more than run 18 at the same stage
(107,841), of which 4,410 are hold buffers (run 18: 4,879).

Detailed route
--------------

Twelve threads, 53 min 47 s (the whole stage with fill, GDS and the
reports 68 minutes), at a peak of 40.4 GB, ending with no violation::

    pass            violations
    first           45,137
    optimization 1   8,300
    optimization 2   6,624
    optimization 3     306
    later               29, 0

On the extracted SPEF (build/ce_part/reports/route)::

    func,slow,-38.0,-141.5,26.1,0.0
    func,fast,187.9,0.0,6.7,0.0
    shift,slow,3664.4,0.0,31.2,0.0
    shift,fast,3793.7,0.0,7.2,0.0
    slow,flops 15462,270.9,199.1,230.0,36.1,53.6

capture and mbist read as func. The global route's 40 ps of setup margin
did not hold: the route reads 83 ps worse than the global route at SS, on
the same paths as runs 17 and 18, from filter engine 0's
``queue_read[1]`` through a BUFx10 of fanout 71 (63.4 fF), whose far loads
see 225 to 227 ps through an OA211x2 of almost no load, to lane 0's
operand registers (``a_im_q[8]``, -38.0 ps). Hold at FF improved from
run 18's +3.0 to +6.7 ps with the 15 ps margin, and no pin is over its
slew limit.

Late ECO
--------

``make part-final`` (flow/ce_part/eco_late.tcl, then eco_late_apply.tcl in
a session of its own) took 18 minutes to choose its swaps, one to make
them, and 25 in all with the GDS and every mode timed on its SPEF. Its report
(build/ce_part/final/eco.rpt)::

    routed  slow  setup WNS   -38.0 ps  hold WNS    26.1 ps
    routed  fast  setup WNS   187.9 ps  hold WNS     6.7 ps
    slew    0 drivers over the limit swapped to SLVT, 0 still over
    vt_swap slow  setup WNS     3.1 ps  hold WNS    26.1 ps
    hold    0 swaps taken back at a hold floor of 5.0 ps
    hold    fast  setup WNS   187.9 ps  hold WNS     6.7 ps
    cells   Vt swapped 8

The eight swaps (five OA211x2 and a BUFx3 in filter engine 0, its
``queue_read[1]`` flop, and one AO222x2 of the sequencer) take SLVT.
Every mode on the final database's SPEF (build/ce_part/reports/final)::

    func,slow,3.1,0.0,26.1,0.0
    func,fast,187.9,0.0,6.7,0.0
    shift,slow,3664.4,0.0,31.2,0.0
    shift,fast,3793.7,0.0,7.2,0.0
    slow,flops 15462,270.9,199.1,230.0,36.1,53.6

``scripts/check_cells.py ce_part --odb build/ce_part/final/6_final.odb``
passes: 112,464 cells, 9,289 hold buffers, SLVT 20.3% (22,857 cells).
The clock from the pin to the latest flop at SS, 270.9 ps, misses the
230 ps share, as in every run since the RTL freeze.
``scripts/scan_sim.py ce_part --netlist build/ce_part/final/6_final.odb
--simulator verilator`` passes: 3 patterns through 8 chains of 15,462
flops, 46,386 unloaded bits equal to the reference capture (389 s).

Views and release
-----------------

``make part-views`` wrote the abstract and the three timing views from the
final database in 4 minutes, each corner in an OpenROAD run of its own
(build/ce_part/views). ``make part-release`` wrote release/ce_part (26 MB:
the final database 24.6 MB and its netlist 1.0 MB compressed, the views,
the scan chains and the late ECO's report, with the digest of the
partition's sources). Its first form held the database's DEF in place of
the database: restored from it into an empty build folder, the extraction
read 121.643941 in total capacitance against the final database's
121.645732, 265 nets (clock-tree nets and clock-gate outputs among them) up
to 2.7% lower, and the restore's check failed. With the database itself
released, ``make part-restore PART_WORK=build/restore_test`` passed its
checks (facts equal, 113,111 nets of 121.645732 in all), and its SPEF
equals the flow's but for the date line.

Sign-off
--------

``signoff run signoff/ce_part.toml -j 8 --out build/signoff/ce_part`` on
the final database took 68 minutes (its longest group, ir, ended at
4,081 s), beside the top's flow up to its detailed route. Excerpt in
runs/ce_part/signoff_r19.txt::

    SIGNOFF FAIL ce_part (not signed off): 27 passed; failed: record;
    open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Every group passes but two. slack passes 72 of 72 items (setup
+3.067 ps, hold +6.702 ps), and lvs, drc, routing, electrical, clocks,
ir (static drop 0.173% on VDD and 0.166% on VSS against 0.5%), gatesim
(24 of 24) and mutants pass with them. record fails on the
two figures that runs/signoff.csv held from run 17, cell area 15,779 um2
against 15,441 (within 309) and wire length 6.7622e+05 um against
6.616e+05 (within 1.32e+04): run 19 has 4,410 more hold buffers and
longer wires. rtl is open under its 'tool:' row in signoff/pending: 1,515
of 15,861 registers' next states differ and 254 RTL registers have no
partner, as in runs 13 to 17.

The figures and worst paths above are excerpted in
runs/ce_part/run19_reports.txt, and the layout of the final database is
runs/ce_part/routed_run19.png (``flow/ce_top/picture.tcl`` with
``CE_TOP_DB=build/ce_part/final/6_final.odb``, all layers, 0.18 um a
pixel).

The rtl group alone on the same database (``signoff run
signoff/ce_part.toml -j 2 --only rtl --out build/signoff/ce_part_rtl``)
passes 7 of 7 items in 992 s, with 256 of 48,288 compare points resting on
20,000 random cycles (runs/ce_part/signoff_r19_rtl.txt): the stand-in that
the 'tool:' row names.

``signoff run signoff/ce_part.toml -j 4 --only placement,routing --record
--out build/signoff/ce_part_record`` then wrote the placement and routing
figures of run 19 into runs/signoff.csv (cell area 15,778.7 um2, wire
length 676,223 um, die and core areas; runs/ce_part/signoff_r19_record.txt).
The full run's other recorded figures were within their bounds and stay
as run 17 recorded them.
