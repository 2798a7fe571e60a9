Top floorplan and placement on the partition's placed views
===========================================================

These runs put the top on the partition's first real abstract, written from
its placed database: 219.024 x 183.600 um with 687 signal pins on the north
edge (M5), the scan pins on the side edges (M4) and its supply on M6. The
Liberty views come from the same database. The partition itself still misses
setup by some 720 ps and has no clock tree, so the data arcs will move, but
the outline and pins are close to final.

.. image:: floorplan_real.png

Floorplan
---------

``flow/ce_top/floorplan.py`` now takes the channels as the widest gap up to
12 um that keeps every partition pin on a routing track of the top, and lets
the south strip take whatever the 2:1 outline leaves over. With the real
partition the four columns set the width, so the south strip grew from the
planned 52 um to 75.6 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 935.280 x 467.640 um, 0.4374 mm2, aspect 2.000
   * - Columns (x of the west edge)
     - 12.096, 242.784, 473.472, 704.160 um
   * - Rows (y of the south edge)
     - 75.600 (R0), 271.080 (MX)
   * - Channels between columns
     - 11.664 um each
   * - Spine channel
     - 11.880 um (259.200 to 271.080 um)
   * - Margins
     - west 12.096, east 12.096, north 12.960, south 75.600 um
   * - Bumps
     - 19 x 10 on a 50 um pitch, 95 VDD and 95 VSS, 760 source points per
       net on the M9 straps under the pads

The floorplan stage now ends with ``floorplan.py --check`` on its own
database, which fails the stage on a wrong outline, row, mirror, channel,
margin, pin edge or grid layer::

    PASS outline: 935.280 x 467.640 um, 0.4374 mm2, aspect 2.000
    PASS partitions: 8 in 2 rows, south u_part0 R0 u_part1 R0 u_part2 R0 u_part3 R0, north u_part4 MX u_part5 MX u_part6 MX u_part7 MX, fixed
    PASS channels: columns 11.664, 11.664, 11.664 um, spine 11.880 um, at most 12.0
    PASS margins: west 12.096, east 12.096, north 12.960, south 75.600 um, at least west 12.0, east 12.0, north 12.0, south 52.0
    PASS pins: pilot west at the spine, estimates east below the south row, clocks at the southwest corner, the rest south, all on M2 to M7
    PASS grid: VDD on M1 M2 M3 M5 M6 M7 M8 M9; VSS on M1 M2 M3 M5 M6 M7 M8 M9
    check_floorplan ce_top: PASS

``scripts/check_floorplan.py`` knows only ``ce_part`` and stops with
``argument level: invalid choice: 'ce_top'``. Its checks (macros flush with
the south edge, 52% utilization, scan pins west and east) describe a
partition, so the top's check lives in the floorplan script for now. The
power sources in ``signoff/ce_top.toml`` were replaced with the ones this
floorplan writes.

Partition views at the top
--------------------------

The views' clock pin carries the partition's whole untreed clock net.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` capacitance (fF)
     - Clock tree path, min to max (ps)
   * - slow
     - 1,046.5
     - 0 to 7,933.5
   * - typical
     - 1,106.0
     - 0 to 5,209.9
   * - fast
     - 1,201.9
     - 0 to 3,786.0

The data arcs count from an ideal clock at the pin (``clk`` to
``est_tdata[17]`` is 45 ps at the fast corner), but OpenSTA takes the clock
tree path off every output arc when clocks are ideal, so the top saw that
output at -3,738 ps. ``flow/ce_top/part_clock_view.py`` writes the top's
run-time copies in the form that ``write_timing_model`` gives a block with a
tree: 250 ps of insertion at the slow corner (164.2 typical, 119.3 fast,
scaled as the untreed net scales) added to the clock-to-output arcs and the
hold checks and taken off the setup checks, stated as the clock tree path,
and 5 fF on the pin. With ideal clocks the top then sees the partition's own
arcs again (within the 5% derate on the insertion), and with propagated
clocks it sees the partition's flops 250 ps behind the pin. A view from a
block with a tree is copied unchanged.

Placement
---------

The first placement on the partition's views (p3) stopped in timing-driven
global placement::

    /usr/include/c++/14/bits/stl_vector.h:1130: constexpr std::vector<_Tp, _Alloc>::reference
      std::vector<_Tp, _Alloc>::operator[](size_type) [with _Tp = sta::Delay; ...]:
      Assertion '__n < this->size()' failed.
    Signal 6 received
     6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
    10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
    12# gpl::TimingBase::executeTimingDriven(bool)

This is an open OpenSTA fault, reported for timing-driven placement with
macros. ``GPL_TIMING_DRIVEN`` is now 0 at the top, and the setup repair after
detailed placement does that work. Global placement then took 4.5 minutes
(routability iterations on the large die), detailed placement and repair
3.3 minutes.

With the shifted views, run p5 placed 30,906 cells (4,624 um2) and 21,005
taps. Utilization is 75.3% of the core with the partitions counted, and the
top's own cells take 4.1% of the area outside them. Slack below is from
``make top-modes`` with one corner loaded at a time (``CORNERS=slow`` and
``CORNERS=fast``), ideal clocks and placement parasitics.

.. image:: placed_real.png

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Setup WNS at FF (ps)
     - Hold WNS at FF (ps)
   * - func, capture, mbist
     - -401.0
     - -30,516.5
     - -156.5
     - -9.2
   * - shift
     - 633.5
     - 0
     - 772.1
     - -9.2

The hold miss at FF is the removal check of ``ahb_hresetn`` into the fabric
reset synchronizer, with ideal clocks. core_clk hold is met (6.9 ps). With both
corners in one session, OpenSTA took the slow corner's clock tree path off
the fast corner's partition arcs as well and showed -97.8 ps of hold on the
estimate collector, which a fast session alone does not. The flow's own log
printed -311.5 ps after repair because it reported before estimating the
parasitics of the legalized placement; ``post_place.tcl`` now estimates them
again first.

Of the 572 failing endpoints at SS, three groups make up all but nine
(inside the register file):

.. list-table::
   :header-rows: 1

   * - Start, end
     - Endpoints
     - Cause
   * - ``u_part4/pil_tready`` and ``u_part5/pil_tready`` to the spine stages
     - 429
     - every column's stage takes ``part_tready[group]``, which synthesis
       builds as a mux of all eight partitions' ready across the die, and the
       partition's ``pil_tready`` comes 262 ps or more after its clock (and
       also follows ``cfg_req`` combinationally)
   * - core reset synchronizer to the BIST controller, column ports,
       register file, collector and spine
     - 96
     - one synchronized reset net runs from the southwest corner to flops
       along the whole die in one cycle (1.36 ns)
   * - column ports to the inputs of partitions 2, 3, 6 and 7 (``nv_value``,
       ``rst_n``, ``nv_valid``)
     - 38
     - these inputs need up to 440 ps of setup in the views; not analysed
       further

The worst path::

    u_clock_control.u_core_reset_sync.sync_rst_n$_DFF_PN0_/CLK          0.0
    wire5690/Y (BUFx16f_ASAP7_75t_SL)                               685.3
    ...
    g_column[3].u_column_port.access_done[0]$_SDFF_PN0_/D          1364.8
    slack (VIOLATED)                                                -401.0

The first two groups do not yield to placement. A beat at column k's stage
is only ever for partitions k and k + 4, so selecting their two ready
signals (``part_tready[{group[2], column}]``) removes the cross-die paths,
and a registered ``pil_tready`` in the partition shortens what remains. A
synchronized reset pipelined once per column, as the column ports already do
for the partitions' reset, would remove the reset group.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition view
     - Setup WNS at SS (ps)
     - Note
   * - p2
     - provisional, 135.000 x 112.050 um
     - -10.3
     - previous record
   * - p3
     - placed abstract, clock pin only corrected
     - none
     - timing-driven global placement aborted
   * - p4
     - placed abstract, clock pin only corrected
     - -401.1
     - the partition's arcs misread by the 250 ps insertion with ideal
       clocks (TNS -128,852.4 ps)
   * - p5
     - placed abstract, arcs and clock pin corrected
     - -401.0
     - this record

What was not checked
--------------------

Routing, scan stitching and IR were not run. The placement slack above is
the flow's own estimate with placement parasitics. The partition's insertion
and its spread are the budget, not a measurement.
