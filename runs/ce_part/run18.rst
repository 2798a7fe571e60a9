Partition run 18: the commit-lock mend, routed and repaired
===========================================================

Run 18 rebuilds the partition from commit 0bce981, whose RTL adds the
partition's part of the commit-lock mend: a partition whose port holds a
slot's SOS beat refuses FACTOR_START (``slot_pending`` from ce_pilot_in to
ce_config). The flow is run 17's (runs/ce_part/run17.rst,
runs/ce_part/run17_eco.rst), with the ECO's hold margin raised from 4 to
8 ps, since flat timing has read hold inside a block 4 to 6 ps worse than
the block alone. ``make part-final`` ran the whole chain, four threads
(eight for the detailed route), beside the top's f23 flow, the two levels'
mutant runs and bench runs (a few GB each).

The global route's first attempt stopped at once with ``invalid command
name "ance"`` in flow/common/groute.tcl: the file was edited while
OpenROAD was reading it. The stage ran again from the tree's database on
the finished file; nothing else was repeated.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Latest flop SS (ps)
     - Run 17
   * - Placement
     - +17.9
     - -8.5 (before the tree)
     -
     - +48.3 setup
   * - Tree (estimate)
     - +1.0
     - +7.1
     - 278.9
     - +8.8 setup
   * - Global route
     - +7.6
     - +7.9
     - 286.2
     - +14.9 setup, 285.2 latest
   * - Detailed route, extracted
     - -36.8 (TNS -340.3)
     - +3.0
     - 269.1
     - -50.6 setup (TNS -393.2), +3.9 hold

After global route the partition holds 107,841 cells, 21.1% of them SLVT,
with 4,879 hold buffers (scripts/check_cells.py passes at 108,000, at most
118,800), and 15,462 flops. Global route ends with no overflow. Shift mode
after detailed route: setup +3,616.5 ps at SS, hold +6.7 ps at FF.

Detailed route
--------------

Eight threads, 1 h 24 min (5,068 s) at a peak of 38.2 GB, ending with no
violation::

    pass            violations
    first           44,052
    optimization 1   8,196
    optimization 2   6,571
    optimization 3     240
    later               11, 1, 1, 0

On the extracted SPEF (build/ce_part/reports/route)::

    func,slow,-36.8,-340.3,19.8,0.0
    func,fast,176.9,0.0,3.0,0.0
    shift,slow,3616.5,0.0,26.9,0.0
    shift,fast,3768.4,0.0,6.7,0.0
    slow,flops 15462,269.1,198.1,230.1,33.2,54.6

The worst setup paths are run 17's: from filter engine 0's queue_read[1]
through its operand selection and the sequencer's AO222 cells to lane 0's
operand registers (``a_re_q[3]``, -36.8 ps), launched at 257.8 ps and
captured at 208.8 ps.

ECO
---

``make part-eco`` (flow/ce_part/eco.tcl, hold margin 8 ps) started at
once on the routed database. Its report (build/ce_part/eco/eco.rpt), on
the routed SPEF with the edits' own estimates::

    routed  slow  setup WNS   -36.8 ps  hold WNS    19.8 ps  slew violations 38
    routed  fast  setup WNS   176.9 ps  hold WNS     3.0 ps  slew violations 0
    setup   slow  setup WNS     9.3 ps  hold WNS    19.8 ps  slew violations 16
    hold    fast  setup WNS   176.9 ps  hold WNS     8.0 ps  slew violations 0
    cells   added 47 (0 on scan-in hops, 6 for slew, 41 by hold repair), resized 28
    route   wires removed from all 106498 signal nets
    route   detailed-route violations 0, antenna repair rounds 0
    rerouted slow  setup WNS     0.3 ps  hold WNS    26.2 ps  slew violations 15
    rerouted fast  setup WNS   177.1 ps  hold WNS     7.5 ps  slew violations 0
    slew    2 drivers over the limit after the route, 1 sized

The full re-route's passes took 29, 32, 23 and 10 minutes, then four short
ones down to no violation, at a peak of 40.6 GB. The slew pass's
second detailed route over the whole design was still running (70
violations at 90% of its first pass, 40.0 GB) when this session's work
landed, which ended the stage before it wrote its database; ``make
part-final`` runs it again from the routed database. The late ECO, the
views and the sign-off run have not been run on run 18.

Rebuild on a new machine
------------------------

The build folder was empty at the start of the next session, so ``make
part-route`` rebuilt run 18 from commit e4bc8cf's RTL, flow and settings
(four threads, eight for the detailed route). Every stage repeated the
first build to the last figure:

.. list-table::
   :header-rows: 1

   * - Stage
     - First build
     - Rebuild
   * - Placement, setup SS / hold FF (ps)
     - +17.9 / -8.5
     - +17.9 / -8.5
   * - Tree, setup / hold / latest flop (ps)
     - +1.0 / +7.1 / 278.9
     - +1.0 / +7.1 / 278.9
   * - Global route, setup / hold / latest flop (ps)
     - +7.6 / +7.9 / 286.2
     - +7.6 / +7.9 / 286.2
   * - Detailed route, violations after the first pass
     - 44,052
     - 44,052

Synthesis took 12 minutes and the stages up to the end of global route
2 h 40 min. The detailed route ran slower than the first build's
(1 h 24 min in all): its first pass took about 70 minutes, and its first
optimization round stood at 90% (15,371 violations) after 48 minutes at a
steady 37.8 GB. It would have ended, with fill, GDS and the reports, about
50 minutes after this session's work had to land, and was stopped there,
so the rebuild has no routed database. CI ran on a clean clone beside the
stages before routing.

ECO changes made meanwhile
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first build's ECO did not end because its slew pass routed the whole
partition a second time. flow/ce_part/eco.tcl (commit 31f5dbe) now gives the
drivers over their slew limit on the new route their SLVT flavour first,
which keeps every wire, and sizes and routes again only those still over.
On the kit's gcd design with a 25 ps slew limit forced after the route, 60
drivers were swapped and 13 sized, and the route of their 34 nets ended with
no violation. A split of the ECO into two sessions, with the slew pass in
the second reading the first's routed database, was tried on the same
design and dropped: that session's detailed route of the 98 nets of the
sized drivers left 3,296 violations and broke nets that had not been touched
(DRT-0206, "req_msg[1] 2 pin not visited"). The same edit and route of a
few nets in a new session on the flow's own final database ended with no
violation, which is what the top's ECO (flow/ce_top/eco.tcl) relies on.

Second rebuild
--------------

The build folder was empty again at the start of a later session, on a
machine of the same kind with a faster processor. ``make part-route``
rebuilt run 18 from commit a288f19, whose RTL, constraints and stage
scripts up to the route are those of commit e4bc8cf (a288f19 only starts
the timing reports of a stage side by side, and the ECO's script has the
SLVT swap of commit 31f5dbe). The stages before the detailed route repeated the
first build's figures again, and took 1 h 18 min in all (synthesis 8
minutes, global placement 14, the tree 13 and global route 30):

.. list-table::
   :header-rows: 1

   * - Stage
     - First build
     - Second rebuild
   * - Placement, setup SS / hold FF (ps)
     - +17.9 / -8.5
     - +17.9 / -8.5
   * - Tree, setup / hold / latest flop (ps)
     - +1.0 / +7.1 / 278.9
     - +1.0 / +7.1 / 278.9
   * - Global route, setup / hold / latest flop (ps)
     - +7.6 / +7.9 / 286.2
     - +7.6 / +7.9 / 286.2
   * - Detailed route, violations after each pass
     - 44,052, 8,196, 6,571, 240, 11, 1, 1, 0
     - 44,052, 15,371 (at 90%), 5,929, 194, 11, 1, 1, 0
   * - Extracted, setup SS / TNS / hold FF (ps)
     - -36.8 / -340.3 / +3.0
     - -36.8 / -340.3 / +3.0
   * - Extracted, shift setup SS / hold FF (ps)
     - +3,616.5 / +6.7
     - +3,628.4 / +6.6
   * - Latest flop at SS (ps)
     - 269.1
     - 272.3

The detailed route ran eight threads for 2 h 34 min (9,235 s) at a peak of
38.5 GB and ended with no violation. From the third pass on its counts
differ from the first build's, as the router's threads share work in a
different order, and its wires differ with them: the worst setup path is
the same (filter engine 0's ``queue_read[1]`` to lane 0's ``a_re_q[3]``,
-36.8 ps), and the latest flop is 3.2 ps later.

The ECO started on the routed database at once. Its repairs before the
re-route repeated the first build's report line for line (setup +9.3 ps
at SS and hold +8.0 ps at FF on the routed SPEF with the edits' own
estimates, 47 cells added and 28 resized), and its full re-route of the
106,498 signal nets began. A re-route of that size takes about 1 h 40 min
on this machine, so the stage could not end before this session's work had
to land, and was stopped; no ECO database of run 18 exists yet.

The top's floorplan stage, run on the routed views for the first time on
this floorplan, stopped at its check: none of the bump source points in
signoff/ce_top.toml lay on an M9 strap, because they were still those of
the 924.9 x 462.2 um die from before the 18.36 um spine. The block now
holds the points that flow/ce_top/floorplan.py writes for the 926.6 x
463.3 um die.
