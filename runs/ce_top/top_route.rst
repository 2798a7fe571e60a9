Top on the partition's tree views: placement, tree and global route
====================================================================

These runs put the top on the views written from run 10's partition tree
(``build/ce_part/cts.odb``, one corner a session), with the scan chains
stitched through the partitions. They are the first top runs to reach the
tree step and global route on one placement. Figures rest on the partition's
views with placement parasitics and on the SRAMs' typical-only views, so
they are estimates.

Placement, run p8
-----------------

With ideal clocks the partition's views count their arcs from its own flops,
346 ps behind the pin at SS, while the top's registers and ports sat at 0.
Run p7 read that as -248 ps, and an intermediate run that gave only the top's
registers the latency still missed its port paths by 34 ps. The placement
step now times every clock at the latency that the tree is to give the top's
flops (``flow/ce_top/ideal_latency.tcl``: 346 ps less half of the partition's
72 ps spread, 310 ps) and the partitions' pins at 0, so top to partition,
partition to top and port paths are all timed as balanced. ``make top-modes``
reads the same file behind each mode's SDC.

Two paths that crossed the die in one cycle came out of that. The
synchronized core reset went from the southwest corner to the estimate
output register at the east edge in one cycle (-135.8 ps, 1,000 ps of wire
buffers). The estimate port's copy now follows column 3's one edge later
(doc/interface.rst, Clocks and resets; the testbench's reset check follows
it, and ``est_tvalid`` is low from the second edge after ``rst_n`` falls).

.. list-table:: Run p8, placed, ideal clocks at 310 ps, SS setup and FF hold
   :header-rows: 1

   * - Mode
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Worst path
   * - func, capture, mbist
     - -68.9
     - -201.3
     - ``u_core_reset_sync.sync_rst_n`` to ``column_core_rst_n[3]``, 800 um
   * - shift
     - +606.9
     - 0
     -

The next paths are the spine stage's read pointer of column 1 into
``u_part1/pil_tdata`` (-26.9 and -15.3 ps): the pointer selects the entry for
256 data bits and the selected word runs 100 um to the partition's pins.
The top has 33,332 cells after placement (0.4% SLVT).

Tree, runs c12 and c13
----------------------

Synthesis had used FAx1 full adders, and hold repair after the tree
stopped on one of their outputs::

    [ERROR ODB-1200] InsertBufferBeforeLoads: Load pin '_44327_/SN' is not connected

The top now synthesizes without the adder map (``ADDER_MAP_FILE`` empty, as
in the partition), and the tree step runs through. The scan stitch also had
to keep each synchronizer's second stage behind its first whichever came
first in a walk (``u_ahb_slave.u_bridge_sync.stage1_q[1]`` was followed by
``stage1_q[0]`` on this placement), and the last lockup latch of each chain is
now a ``DHLx1`` (doc/scan.rst). Stitching gave 16 chains of 8,052 to 8,053
flops with 66 latches; every hop has positive hold slack at FF with ideal
clocks (worst 15.3 ps, between two top flops).

.. list-table:: Tree runs on p8 (``make top-cts top-clocks``), SS unless noted
   :header-rows: 1

   * - Figure
     - c12, H-tree at 5x width, 3x spacing
     - c13, H-tree at 2x width, 2x spacing
   * - Hold buffers
     - 2,186
     - 5,459
   * - Setup WNS after repair (ps)
     - -139.9
     - -203.6
   * - Hold WNS at FF after repair (ps)
     - +9.0
     - -178.2
   * - Partition pins, latest (ps)
     - 320.2
     - 366.2
   * - Top flops, latest (ps)
     - 688.4
     - 758.5
   * - Insertion to any flop, limit 595 (ps)
     - 688.4
     - 758.5
   * - Skew over all flops, limit 100 (ps)
     - 236.9
     - 261.1

The clock figures are ``build/ce_top/clocks/clocks.txt`` with clock wires
estimated on M6 and M7. The worst setup path after the tree in c12 runs from
``u_clock_control.capture_pulse_q`` to the column capture gates: that
register hangs on the ungated branch, which is balanced to the partitions'
flops (959 ps at SS), while the gates sit at the H-tree taps (332 ps). A
per-column enable register at each gate, on the tap's clock, would remove
the long path; this is not done.

Global route, runs g1 and g2
----------------------------

With the 5x rule, global route stopped at once where the trunk meets the
middle of the spine::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (806, 459) usage=65472 limit=3300

A usage of 65,472 is a counter below zero, which matches FastRoute's known
trouble with nets whose rule takes several tracks. The rule is now twice the
width and spacing (run c13 above), and g2 got past that point but then ran
17 of its 30 extra overflow iterations in about 40 minutes and was stopped.

The congestion report of g1 shows the cause. Of 20,000 listed edges, the
vertical ones over the south row of partitions carry 61,214 units of overflow
and the horizontal ones in the spine channel 19,126. Each partition has its
291 estimate pins in 28.6 um of its spine edge (0.096 um apart, on M5), and
the estimates of both rows run south over the south-row partition on M7,
the only layer the top has there, so about 582 wires meet some 447 M7 tracks
less the M7 straps. No horizontal layer is free over a partition to spread
them. The pins must be spread along the spine edge.

Run g3 tried that on a copy of the partition's abstract with the estimate
pins six M5 tracks apart (0.288 um, 108.1 to 191.7 um of the edge) and the
east group after them, the same Liberty views, and the same top flow in a
folder of its own. It placed at -35.9 ps, and its global route reached extra
iteration 19 of 30 when its 50-minute limit stopped it, about g2's pace. So spreading the estimate pins alone is not shown to be enough, and
the spine channel's horizontal overflow (19,126 units in g1) needs its own
look, with the congestion map of a run that is let finish.

Scan simulation on run c13
--------------------------

The stitched top of c13 and the partition's tree netlist (both written with
``write_verilog``) went through ``scripts/scan_sim.py`` with the Verilator
path, one pattern, two compiler jobs::

    python3 scripts/scan_sim.py ce_top --netlist ce_top.v --part ce_part.v \
      --chains build/ce_top/scan/ce_top_chains.txt --simulator verilator --build-jobs 2 --jobs 1
    scan_sim ce_top: compile and setup 3569 s, reference run 2 s, scan run 215 s, total 3786 s
    SCAN PASS ce_top: 1 patterns through 16 chains of 128846 flops, 128846 unloaded bits equal to the reference capture, 0 unknown behind SRAMs left out

Every chain loaded, took one launch and capture through the staggered
phases and unloaded without a mismatch. The Verilator path is two-state and
holds the SRAM outputs at 0.

Not run
-------

Detailed routing of the top, its GDS, flat timing and the top's full sign-off
run. The capture gate enable path and the clock budgets above stay open.
