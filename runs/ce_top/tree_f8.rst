Top tree stage and scan check on the reworked floorplan: run f8
===============================================================

Run f8 takes the reworked floorplan of f7 (runs/ce_top/floorplan_rework.rst)
through the scan stage, the tree stage and a global route. Its placement is
f7's: the constraint change below made the flow place again, and placement
ended with the same setup repair (TNS -8,877.6 ps at SS) and the same scan
check figures. The tree stage of f7 had stopped in its hold repair after
10,841 buffers, and the top's scan check failed on its stitched database. In
f8 the tree stage runs to its end with 2,439 hold buffers in func and 1,269
in shift, and the scan check times every hop.

How the run was made
--------------------

The run used its own build folder, with f7's database copied in so that the
stamped stages could be reused, and four threads::

    make top-scan top-cts top-groute CE_PART_VIEWS=build/partviews
    make top-clocks CE_PART_VIEWS=build/partviews
    make top-clocks TOP_CLOCKS_STAGE=groute CE_PART_VIEWS=build/partviews

``build/partviews`` holds run 15's placed LEF (the file of f7's
``partviews2``) and Liberty written by ``flow/common/views.tcl`` from run
15's stitched placed database (``build/ce_part/scanned.odb``) with the same
SDC, corners and ideal clock as ``partviews2``. The views of f7 come from
the placed database before its chains were stitched, so their ``scan_in``
and ``scan_out`` pins have no arc at all (see the scan check below). In the
stitched views the 325 output arcs of ``partviews2`` are 2.4 to 20.9 ps later
at the fast corner (4.4 ps in the median, first table entry), and 8 scan
outputs and 8 scan inputs have arcs of their own.

The hold classes below come from a copy of the tree stage that wrote its
database just before repair, timed in func with both corners
(``find_timing_paths -path_delay min -slack_max 10``, one path an endpoint)
and grouped by launch and capture clock and by cell name. The tree stage now
prints the same grouping itself ("post_cts: hold before repair").

Why f7's hold repair ran away
-----------------------------

Before repair, 1,791 endpoints were within 10 ps of a hold miss in func:

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Endpoints
     - Worst (ps)
     - Paths
   * - fabric_clk to shift_clk0 to 3
     - 4
     - -382.4
     - ``shift_enable_q[k]`` to ``u_shift_gate<k>.u_icg/ENA``
   * - core_clk to core_clk
     - 1,776
     - -283.8
     - partition outputs into the estimate collector's merge stages (1,032)
       and the column ports (146), ``pil_tdata`` and ``pil_tuser`` into the
       spine's input stage (520), lockup latches into the retiming flops
       (16), column port BIST flags into the BIST controller (8), and 54
       others
   * - fabric_clk to fabric_clk
     - 5
     - -167.5
     - ``ahb_hresetn`` into the fabric reset synchronizer, the test control
       synchronizer's second stage
   * - test_clk to test_clk
     - 6
     - +7.5
     - the TAP's status synchronizer

Shift gate enables. The timer took the enable's launch and the gate's
capture on the same fabric_clk edge::

    9250.0 9250.0   clock fabric_clk (rise edge)
    9685.4 ^ u_clock_control.shift_enable_q[0]$_SDFFE_PN0P_/CLK
    9842.3 ^ u_clock_control.u_shift_gate0.u_icg/ENA
    9250.0 9250.0   clock shift_clk0 (rise edge)
    9966.8 v u_clock_control.phase_q[0]$_SDFFE_PN0P_/QN
   10234.9 ^ u_clock_control.u_shift_gate0.u_icg/CLK
    -382.4   slack (VIOLATED)

The RTL changes ``shift_enable_q[k]`` only on the edge where shift_clk k
falls, half a shift period from either rise, so this check describes no
real transfer. In f7's log the worst endpoint stayed at -325.9 ps on gate 0
for some 1,800 iterations and then at -222.7 ps on gate 2, while repair
worked through the other endpoints, until the buffer limit stopped it
(RSZ-0060).

Everything else. Every top flop was clocked about 1,170 ps after core_clk
at the port at SS, and the partition pins at 837 to 841 ps. The tree stage
timed clock wires at 2.97e-2 kOhm/um, two and a half times single-width M6,
on the note that the estimate divides a net's resistance by its rule's
width. It does not: with ``htree_wide`` taken off every net, u_part0/clk
reads 839.0 ps at SS either way, and 488.4 ps with the single-width figure
that ``make top-clocks`` and ``make top-htree`` use. The long tree hurt hold
in two ways.

- The early and late derates (0.95 and 1.05) act on the whole clock path. A
  port's min input delay is counted from the arrival at a reference register
  (``at_mean_arrival``), and the path below reads no reconvergence credit
  although both clock paths share the trunk, so a ``pil_tdata`` bit reached
  its flop 45 ps after the reference's early arrival and had to wait for the
  flop's late one::

      1022.7 ^ scan_retime_0/CLK                       reference pin, early
      1067.4 v u_pilot_spine.u_input.entry_q[473]$_DFFE_PP_/D
      1176.4 ^ u_pilot_spine.u_input.entry_q[473]$_DFFE_PP_/CLK
         0.0   clock reconvergence pessimism
      -122.0   slack (VIOLATED)                      slow corner

- The top's tree is mostly wire, and its arrivals at FF are about 83% of
  those at SS, while the partition's budgeted insertion (254 ps at SS,
  ``part_clock_view.py``) is 121 ps at FF. The balance put the top's flops
  at 1,177.5 ps at SS against the partitions' 1,067.2 ps, and in the path
  below the capturing flop sees the edge 217 ps after the partition's flops
  (633.6 plus 121.2 ps)::

       633.6 ^ u_part0/clk                                     fast corner
       804.2 v u_part0/est_tdata[126]
       866.5 v u_estimate_collector.g_column[0].u_merge.out_data[126]$_DFFE_PP_/D
       971.7 ^ u_estimate_collector.g_column[0].u_merge.out_data[126]$_DFFE_PP_/CLK
       -81.9   slack (VIOLATED)

The lockup latch in front of each retiming flop hangs on its column's
selector output, at the partition pins' arrival, while the retiming flop
sits on the top's tree (813.4 ps early against 1,169.8 ps late at SS). In
func the retiming flop feeds only ``scan_out``, but in capture it takes the
latch's value on the same pulse, so these 16 paths are real there and are
left to repair.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Files
     - Reason
   * - Shift gate enables timed against the edges where they change: setup
       moved back one fabric_clk cycle (5 ns), hold to the phase's rise
       before the change (-5 ns)
     - constraints/ce_top/clocks.sdc
     - the timer's pairing above; tb/shift_enable_tb.sv fails if an enable
       changes on any other edge
   * - Clock wires in the tree stage at single-width M6 and M7, the figure of
       ``make top-clocks`` (``CE_TOP_CLOCK_WIRE_RC``)
     - flow/ce_top/clock.mk, post_cts.tcl
     - the figure used before was 2.5 times that and is not divided by the
       rule's width, which doubled the insertion
   * - Nets of the structure shorter than 20 um are left to the router
       (``CE_TOP_HTREE_LAY_MIN_UM``)
     - flow/ce_top/htree.tcl, clock.mk
     - the first f8 tree stage stopped on three spacing faults, the M7 stubs
       of ``htree_top`` and ``htree_net30`` into the top selector's A1 and
       B1, whose stacks are 0.162 um apart (gap 0.002 um)
   * - Hold repaired once more in shift after the tree
     - flow/ce_top/scan_hold.tcl, rules.mk (top-cts)
     - func leaves every scan input without a hold check, and the test clock
       controller's state flops have none in func either (scan_mode low
       holds them)
   * - The scan check times hops between two clocks after the tree only, and
       runs in the tree stage with the tree's clocks
     - flow/ce_top/scan_check.py, rules.mk (top-scan, top-cts)
     - see below
   * - The stitch's legalizer reaches 400 rows, as placement's does, and a
       failed legalization stops the stage
     - flow/ce_top/scan_stitch.py, rules.mk (top-scan)
     - f7's stitch left 40 scan enable buffers and chain repeaters over the
       partitions unplaced (DPL-0036) and carried on, since an error inside
       ``evalTclString`` does not stop the script
   * - Hold endpoints before repair printed by launch and capture clock
     - flow/ce_top/post_cts.tcl
     - the grouping above, in every tree stage's log
   * - On a spacing fault the tree stage writes its database
       (``4_1_faults.odb``) and names the nets
     - flow/ce_top/post_cts.tcl, htree.tcl
     - the faults were given as net ids of a database that was not kept

Scan check
----------

The check (``flow/ce_top/scan_check.py --hold``) traces the chains and reads
the hold slack of every hop at FF in shift. With ideal clocks it cannot judge
a hop between two clocks: the skew between them is the tree's. On f7's
placed database the ``scan_out`` hops read -129.6 ps because shift_clk0 is
ideal at the counter, 0.75 ns before the test_clk rise that strobes the
previous bit, while on the tree the same hops read +369.3 ps. A hop from
the short fabric_clk pulse into the shift_clk0 tree errs the other way.
Hops within one clock are timed after stitching as before, and the others
are left to the tree stage, which now runs the check with ``--propagated``
on its own database with the tree stage's clock wires, as sign-off times a
routed database. A hop with no hold check fails the check, and where the
hop ends on a partition pin that its view gives no arc the check says so.

The 128 hops without a hold check in f7 (48 from lockup latches, 64 into
them, 16 into partitions) were all hops at a partition's ``scan_in`` or
``scan_out``: f7's views have no arc there. With the stitched views every
hop has its check.

.. list-table:: Scan check on f8 (fast corner, shift)
   :header-rows: 1

   * - Hops
     - Count
     - After stitching, ideal (ps)
     - After the tree, propagated (ps)
   * - scan_in
     - 16
     - after the tree
     - +5,012.7
   * - top
     - 4,988
     - +13.4
     - +10.1
   * - top to partition
     - 16
     - +78.5
     - +277.0
   * - to lockup
     - 66
     - +41.8
     - +30.7
   * - from lockup
     - 66
     - after the tree
     - +568.2
   * - scan_out
     - 16
     - after the tree
     - +369.3

Before the shift repair, 38 hops between top flops on shift_clk0 missed
hold on the tree by up to 17.2 ps. The repair put delay cells on them.

Bad inputs, each of which the check must fail:

- f7's stitched database with f7's own views (``partviews2`` through
  ``part_clock_view.py``) fails with "64 to lockup hops have no hold check",
  "16 top to partition hops have no hold check" and "the partition view has
  no arc at 16 hop ends, such as ['u_part0/scan_in[0]', 'u_part0/scan_in[1]']".
- f7's tree database before repair, checked with ``--propagated``, fails with
  "26 top hops miss hold at fast, worst -26.4 ps": f7's tree had no shift
  repair.
- ``tests/cases/scan_check_bad/run_hold.sh`` on f8's stitched database still
  gives "hold cut: check fails with: 1 to lockup hops have no hold check".

Shift gate check
----------------

``tb/shift_enable_tb.sv`` runs the clock controller alone in Icarus on the
kit's cell models (``python3 tb/shift_enable_check.py``), with fabric_clk
1.75 ns after test_clk as in shift, through three scan sessions of 12
shifts, each stopped and followed by a capture. For every fabric_clk edge
at which ``shift_enable_q[k]`` changes it requires that shift_clk k was high
before that edge and low after it, and it fails if an enable changed fewer
than six times. The top bench cannot hold this check, since sign-off's bench
may not reach inside the design.

On the RTL it prints "SHIFT ENABLE PASS: 24 enable changes, each on the
falling edge of its phase". Two changed copies of
``rtl/top/ce_clock_control.sv`` in the build folder, not committed, took
``shift_enable_q[0]`` on Phase3 (one edge late) and on Phase0 (the edge where
the phase rises). Both fail, with six errors each, such as::

    SHIFT ENABLE ERROR: shift_enable_q[0] changed to 1 at 551.750 ns, on an edge where shift_clk0 went 0 to 0
    SHIFT ENABLE ERROR: shift_enable_q[0] changed to 1 at 554.250 ns, on an edge where shift_clk0 went 0 to 1

The first copy would pass the same pulses, since the gate's latch is open
while its clock is low and takes the enable at the next rise either way, so
a check on the gated clocks would not see it. The bench therefore watches
the enable itself.

Runs f9 and f10
---------------

The global route of f8 showed two faults of the clock controller's own
nets, which the tree stage's figures had hidden:

- ``scan_enable`` (the NOR2 that gates ``scan_enable_q`` with ``scan_mode``)
  drove the eight partitions' ``scan_en`` pins over 700 um with no buffer,
  so shift read -2,060.3 ps at SS against the 5 ns bound at
  ``u_part4/scan_en``, with 10.6 ns of slew there. In func ``scan_mode`` is
  held low, so the net is constant and the flow's repair, which runs in
  func, never buffered it.
- The 30 ungated fabric_clk registers of the clock controller lie from
  x = 89 to 441 um and y = 2 to 261 um, and the tree builder drove them from
  four leaf nets with an average of 402 um of wire to each sink and no leaf
  buffer. Their clock pins read up to 565 ps of slew after the tree and
  1,126 ps on the global route, and the synchronizers and test controller
  states among them missed hold on the route (-186.8 ps in func, -224.4 ps
  in shift at FF).

Run f9 gave the tree builder a buffer distance of 100 um. It buffers the
H-tree's segments only (66 and 48 um long here) and left the leaf wiring as
it was (402 um on average), so it was withdrawn and its route was not run.
Run f10 gives each partition's ``scan_en`` a repeated line of its own from a
buffer at the enable's driver (``flow/ce_top/scan_stitch.py``, 24 repeaters).
The fabric_clk tree is open.

Results
-------

f8 and f10 have the same tree stage in func: the partition lines of f10
carry a net that is constant there. The tree stage's figures are with
placement parasitics and the tree's clock wires, and the global route's with
its own parasitics and the structure's laid wires extracted by OpenRCX
(``make top-clocks``, and the same SPEF read in one session a mode).

.. list-table:: Tree stage
   :header-rows: 1

   * - Figure
     - f7
     - f8 and f10
   * - Hold endpoints found by repair in func
     - 1,832
     - 676
   * - Hold buffers in func
     - 10,841, stopped (RSZ-0060)
     - 2,439
   * - Hold endpoints and buffers in shift (scan_hold.tcl)
     - not run
     - 301 and 1,269
   * - Func setup WNS and TNS at SS, hold at SS and FF (ps)
     - not reached
     - -19.7 and -83.3, +26.1 and +10.6
   * - Partition pins, SS late (ps)
     - 839.0 at u_part0/clk (tree stage's clock wires)
     - 487.8 to 489.9
   * - Latest top flop, SS late (ps)
     - 1,181.0 (tree stage's clock wires)
     - 759.2
   * - Skew over all flops, SS late (ps)
     -
     - 179.4 (early to late 250.1)
   * - Clock pin slew, core_clk and any clock (ps)
     -
     - 147.0 and 564.9 (``capture_request_q``, fabric_clk)

On the old floorplan, tree c18 found 876 hold endpoints and added 3,048
buffers (runs/ce_top/top_g13.rst).

Global route
------------

The top's global route (``make top-groute``, 10 rounds, no repair on its
parasitics) took 18 min 18 s for f8 and 16 min 58 s for f10 and ended with
overflow on every layer but M8::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow   (f10)
    M2       3231325   604982     18.72%       6 /  0 / 10193
    M3       4043304   434712     10.75%       2 /  5 /   444
    M4       3499504   536898     15.34%       7 /  2 /  7209
    M5       2985285   228935      7.67%       1 /  3 /   328
    M6       2464244   373012     15.14%       8 /  1 / 116844
    M7      10317270   902049      8.74%       2 /  4 /   900
    Total   26540932  3080588     11.61%      26 / 15 / 135918

f8 read 135,109 in total (M6 114,688, M2 11,669, M4 7,113). Tree g13 on the
old floorplan read 4,864. In f8's congestion report, 9,355 of the 10,515
overflowing cells are horizontal demand over a partition, where M2 to M6 are
blocked and M8 carries no signal, on 1,790 nets. Most are repair buffers'
nets and the column buses (``column_pil_tdata`` 1,055 cells,
``column_mbist_addr`` 422, ``column_nv_value`` 396, ``column_cfg_wdata``
184); the stitch's repeated chain links take 283, 219 of them on links into
partition ``scan_in`` pins.

.. list-table:: Global route, worst slack (ps)
   :header-rows: 1

   * - Mode and corner
     - f8 setup / hold
     - f10 setup / hold
   * - func SS
     - -642.8 / -108.2
     - -778.0 / -191.5
   * - func FF
     - -334.0 / -186.8
     - -500.9 / -259.5
   * - shift SS
     - -2,060.3 / -183.2
     - -365.5 / -191.5
   * - shift FF
     - -236.5 / -224.4
     - -164.8 / -259.5
   * - capture SS
     - -2,060.3 / -183.2
     - -778.0 / -191.5
   * - mbist SS
     - -642.8 / -108.2
     - -778.0 / -191.5

mbist reads as func in both runs. In f10, 915 endpoints miss setup and 189
miss hold in func, and 21 and 64 in shift. The worst paths:

- func setup: ``u_register_file.slot_count_q[15]`` (-778.0 ps), and in f8
  ``column_core_rst_n[1]`` to column 1's spine stage pointer (-642.8 ps),
  through two repeated wires of 523.6 and 250.9 ps. Both are placement's
  paths (f7 read -441.4 ps at placement), lengthened by the route's detours.
- func hold: ``u_clock_control.u_test_clock_sync`` on fabric_clk (-259.5
  ps), and 188 core_clk endpoints at -20.4 ps at worst (130 partition
  outputs into the merge stages, 46 ``pil_tdata`` inputs).
- shift setup: a scan hop into column 3's spine stage (``entry_q[332]/SI``,
  -365.5 ps); the bound at the partitions' ``scan_en`` is met.
- shift hold: the clock controller on fabric_clk (13 endpoints, -259.5 ps),
  49 scan hops between top flops (-23.4 ps), and two ``est_tdata`` outputs
  (-1.3 ps).

Clocks on the global route (f10; f8's figures differ by 5 ps at most)::

    partition pins slow late: 436.3 to 444.3 ps, skew 8.1 ps
    partition flops slow late: 622.3 to 698.3 ps (pin plus 254 - 68 to 254 ps)
    all flops slow: insertion at most 762.7 ps, skew 209.2 ps, early to late 279.8 ps
    clock pin slew, core_clk: at most 429.0 ps (scan_lockup_0_2/CLK)
    clock pin slew, every clock: at most 1128.7 ps (u_clock_control.test_state_q[1]$_DFF_P_/CLK)

With the structure extracted the partition pins come 45 to 52 ps earlier than
in the tree stage's estimate, and the latest flop 3.5 ps later.

Not checked
-----------

- No detailed route, no repair on the global route's parasitics, no flat
  timing with the partitions' netlists and no sign-off run. The partition
  views are run 15's placed ones with the 254 ps budget, so every figure
  above is an estimate.
- The scan shift simulation was not run on f8 or f10.
- The shift repair puts delay cells on functional outputs too (250 paths
  to ``est_*`` and ``pil_tready`` in f8), which func setup at those ports
  must absorb. On f8's route ``est_*`` read -59.3 ps at SS at worst
  (``est_tvalid``); the worst ``est_tdata`` path there (-16.7 ps) has no
  such cell. On f8's route 280 of these outputs still missed hold in shift
  (-80.0 ps), on f10's two (-1.3 ps); the difference was not looked into.
- f9 and f10 were compared with f8 only at the stages they changed.

Open
----

- The clock controller's ungated fabric_clk tree (above): its leaf wires
  need buffers or its registers a common place.
- Horizontal overflow over the partitions, from the placement of the column
  buses and of repair's buffers.
- Func setup at the global route, on placement's paths.
- The stitch's links into partition ``scan_in`` pins cross partitions on
  their way; they could keep to the channels.
- doc/scan.rst still says the hop check after stitching covers every hop.
