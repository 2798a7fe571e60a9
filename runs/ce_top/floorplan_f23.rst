Top run f23: the core reset through relays, and timing repair at global route
============================================================================

f23 is f22 (runs/ce_top/floorplan_f18.rst) with two changes, on the same
partition views (run 17 after its ECOs):

* RTL (commit 73f67e0): the synchronized core reset passes a relay for the
  south strip and one per column, then copies beside their logic, and the
  pilot spine takes its own copies. In the floorplan
  (flow/ce_top/floorplan.py) each column's relay and port copy stand in the
  column port's region, the spine copy in its pilot stage's region, the
  estimate output register's copy in collector 3's region, and the south
  relay and copy in the control region.
* Flow: the top's global route repairs setup and hold on its parasitics
  (flow/common/groute.tcl with ``GROUTE_SKIP_REPAIR_DESIGN = 1``:
  repair_design is left out, since it took 25 minutes for half of the nets
  on an earlier top). Until f22 the top's global route ran no repair.

The run is ``make top-groute`` and ``make top-clocks TOP_CLOCKS_STAGE=groute``
(4 threads, 31 minutes from synthesis to the end of global route, beside
partition run 18's global route). It was not detail-routed.

Results
-------

Placement: setup +11.11 ps at SS (f22: -2.36 ps). Global route, after two
of its ten extra rounds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3112342        569838           18.31%             0 /  0 /  0
    M7            10318948        809132            7.84%             0 /  0 /  0
    Total         26007954       2444486            9.40%             0 /  0 /  0

No overflow on any layer (f22: 48 units on one net). Setup on the global
route's parasitics started at -71.7 ps (22 endpoints; the worst the output
valid of spine stage 0, the register file's read data and ``est_tvalid``),
and repair_timing ended with none below its 10 ps margin after 25 resizes
(22 of them Vt swaps) and one buffer. Hold: 22 endpoints, -35.8 ps at the
worst (``u_pilot_spine.take_accepted[2]``), 29 hold buffers.

The clock report on the global route with the tree extracted
(build/ce_top/clocks_groute/clocks.txt)::

    partition pins slow late: 411.1 to 421.4 ps, skew 10.3 ps
    all flops slow: insertion at most 747.9 ps, skew 201.0 ps, early to late 272.2 ps
    timing slow: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 10.4 ps
    timing fast: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -6.9 ps

The two hold misses at FF on the extracted tree are partition outputs into
the top: partition 2 to column 2's ``status_busy[0]`` (-6.91 ps) and
partition 1's estimate data into collector 1's merge stage (-0.22 ps).
repair_timing had read them as met on its own estimate of the parasitics.
The partition's views will change with run 18, so these are left to the
top's post-route repair.

What is left
------------

* Clock: core_clk insertion 747.9 ps against 595 ps and skew 201.0 ps
  against 100 ps over all flops; the partition pins at 411.1 to 421.4 ps
  against the 330 ps share.
* The clock pin slew report reads 305.3 ps on core_clk (a scan lockup
  latch) and 706.9 ps on every clock (``u_clock_control.shift_enable_q[3]``)
  at global route, before the routed database's repair.
* No detailed route: the next top route takes the views of partition run
  18 (runs/ce_part/run18.rst), and needs about 18 GB for four hours, which
  cannot run beside the partition's detailed route and ECO (about 40 GB).

Again on partition run 18's routed views
----------------------------------------

The same flow ran from synthesis to global route on the views of
partition run 18's routed database before its ECO (``make
part-views-routed``, commit 0baf432), after the floorplan check had
stopped the first attempt on stale bump sources in signoff/ce_top.toml.
The stages took 53 minutes beside the partition's ECO. Global route ends
with no overflow. Its setup repair starts from -34.8 ps
(``u_pilot_spine.g_column[0].u_stage.out_val``) and its hold repair from
-27.7 ps (``u_pilot_spine.take_accepted[2]``), with 90 hold buffers.
``make top-clocks TOP_CLOCKS_STAGE=groute`` on the extracted tree::

    partition pins slow late: 393.9 to 406.2 ps, skew 12.3 ps
    all flops slow: insertion at most 740.7 ps, skew 205.9 ps, early to late 276.0 ps
    timing slow: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 1.6 ps
    timing fast: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -12.0 ps

The hold miss at FF is 5.1 ps worse than on run 17's views, and its paths
were not read in this session. The run was not detail-routed.
