Top rework on the partition's real views
========================================

Run p5 placed the top on the partition's placed abstract and missed setup by
-401.0 ps at SS, with 572 failing endpoints. Three causes covered all but nine:

.. list-table:: Run p5, func at SS
   :header-rows: 1

   * - Cause
     - Endpoints
     - Fix in the RTL
   * - Every spine stage took ``part_tready[group]``, an 8:1 multiplexer across
       the die, and the partition's ready drove the enables of all 524 data
       flops of a stage
     - 429
     - each stage selects between its column's two partitions only and is a
       two-entry queue whose data enables depend on its own registers
   * - One synchronized core reset net reached flops across the whole die in
       one cycle (1.36 ns)
     - 96
     - the reset is registered once for the south strip and once per column
   * - Synthesis merged the four column ports' equal broadcast registers
       (partition reset, noise variance, BIST controls) into one flop each
     - 38
     - the registers are kept per column

On the same views the reworked RTL placed at -60.5 ps with 19 failing
endpoints (one spine stage to the next, pushed out of the 11.9 um spine
channel, and column 3's read data across the die). Both testbenches pass with
it, and ``pil_tready`` now rises after the fourth core_clk edge from the end
of reset instead of the third (doc/interface.rst, Clocks and resets).

Run p7
------

Run p7 is the reworked RTL placed on the views written from the partition's
database after its clock tree (``make part-views``, one corner a session), so
the partition's outputs now carry its own 300 to 340 ps of clock insertion
while the top's clocks are still ideal::

    make top-place top-modes

.. list-table:: Run p7, placement, one session with both corners
   :header-rows: 1

   * - Mode
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Setup WNS at FF (ps)
     - Hold WNS at FF (ps)
   * - func, capture, mbist
     - -248.3
     - -1,558
     - -10.9
     - -43.4
   * - shift
     - +626.4
     - 0
     - +771.0
     - -41.3

The die is 921.5 x 460.6 um and the top has 33,873 placed cells (SLVT 0.4%).
Nine of the ten worst endpoints leave partition 3 or 7 and end in column 3's
port, whose status, done and BIST fail registers sit far from the partitions::

     0.0    0.0 ^ u_part7/clk (ce_part)
    15.4  551.1  551.1 v u_part7/mbist_fail[1] (ce_part)
    ...
   126.1   41.0 1214.6 v g_column[3].u_column_port.mbist_fail[5]$_SDFF_PN0_/D
                        -248.3   slack (VIOLATED)

With ideal clocks at the top, the 551 ps arc includes the partition's own
insertion, which the top's tree will match at its flops. The hold figures
come from one session with both corners, which the clock tree record shows
to mix the partition's latency between corners; they were not read one corner
at a time for this run.

Run c8, the tree on p7
----------------------

The tree was first built with the top's flops balanced to the 250 ps budget,
and its hold repair stopped at the partitions' inputs (``u_part1/est_tready``
at -118.6 ps at FF) after 11,060 buffers::

    [ERROR RSZ-0060] Max buffer count reached.

The partition's clock report gives 341.5 ps to its latest flop at SS and 70.1
ps between its earliest and latest, so ``TOP_PART_LATENCY`` and
``TOP_PART_SPREAD`` now hold those values, and run c8 built the tree with them
(``make top-cts top-clocks``; ``runs/ce_top/clocks_c8.txt``).

.. list-table:: Run c8 at SS
   :header-rows: 1

   * - Figure
     - Clock wires on M6 and M7 at double width
     - Clock wires on M5
   * - Partition pins, latest (ps)
     - 384.8
     - 456.5
   * - Partition flops, latest (ps)
     - 726.8
     - 798.5
   * - Top flops, mean and latest (ps)
     - 757.2, 858.0
     - 877.3, 1,048.5
   * - Insertion to any flop (ps), limit 595
     - 858.0
     - 1,048.5
   * - Skew over all flops (ps), limit 100
     - 324.5
     - 347.1

After the tree the flow's repair left setup at -280.9 ps and hold at -45.9 ps
(one session with both corners), with 8,220 hold buffers. The pins alone take
385 ps at best against the budget of 310, because each lies about 1,076 um of
wire from the southwest corner, and the top's 4,910 flops spread over 325 ps
along the south strip and the spine.

Not checked
-----------

Routing, scan stitching at the top, IR drop and sign-off's clock checks were
not run on p7.
