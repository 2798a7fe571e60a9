Integration notes
=================

Astorga-CE goes into the chip as one hard block, ``ce_top``. It holds eight
copies of the hardened partition ``ce_part`` and the top's own logic: the
pilot spine, the estimate collector, the AHB-Lite slave, the TAP, the BIST
controller and the clock controller. These notes give the chip team what it
needs to place, power, clock, reset and test the block at release 1.0.

The block is not signed off at this release. The routed top (run d4) still
has routing shorts, DRC and LVS faults, and it misses timing, so each figure
below names the run it comes from, and the last section lists what is open.
Figures marked (estimate) rest on the SRAM macros' typical-only timing or
power models (see Corners and timing models).

Outline
-------

The partition is 216.432 x 181.440 um (39,269 um2) and the top is
924.912 x 462.240 um (427,531 um2), from the full sign-off runs of the partition's
final database (run 17 after its late ECO, ``runs/ce_part/run17_eco.rst``)
and of top d4 (``runs/signoff.csv``). The top's core is
inset 1.08 um from the die edge, and its rows stop 1.08 um short of each
partition.

The partitions stand in two rows of four. Column ``k`` holds partition ``k``
in the south row (R0) and partition ``k + 4`` in the north row (mirrored about
X), so both rows turn their pin edge towards the spine channel between them.
The positions below are read from the d4 database
(``build/ce_top/final.odb``) and match ``flow/ce_top/floorplan.py``.

.. list-table::
   :header-rows: 1

   * - Item
     - Position or size (um)
   * - Columns, x of the west edge
     - 12.096, 240.192, 468.288 and 696.384
   * - South row, y of the south edge
     - 73.440
   * - North row, y of the south edge
     - 266.760
   * - Spine channel
     - 254.880 to 266.760 (11.880 wide)
   * - Channels between columns
     - 11.664
   * - Margins
     - west 12.096, east 12.096, north 14.040, south 73.440

The south strip below the south row holds the clock controller at the
southwest corner, the TAP, the BIST controller, the AHB slave and the
estimate collector. The spine channel carries the pilot bus, the
configuration buses, the column ports and the clock tree's H-tree.

Pins
----

All 724 top pins lie on the west, east and south edges of the d4 database.
The north edge has none.

.. list-table:: Top pins (d4)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Span (um)
   * - ``pil_*`` (275)
     - west
     - M4 and M6 in turn, 0.192 apart
     - y = 234.540 to 287.148, centred on the spine channel
   * - ``est_*`` (291)
     - east
     - M4 and M6 in turn, 0.192 apart
     - y = 3.996 to 59.676
   * - ``core_clk``
     - south
     - M5
     - x = 2.988
   * - ``test_clk``
     - south
     - M5
     - x = 5.004
   * - ``rst_n``
     - south
     - M5
     - x = 7.980
   * - ``tap_*`` (4)
     - south
     - M5
     - x = 12.012 to 14.892
   * - ``scan_en``, ``scan_in``, ``scan_mode``, ``scan_out`` (34)
     - south
     - M5
     - x = 19.980 to 32.652
   * - ``fabric_clk``
     - south
     - M5
     - x = 60.012
   * - ``ahb_*`` with ``ahb_irq`` (116)
     - south
     - M5
     - x = 61.980 to 106.140

Inside the top, each partition has its stream pins on the edge that faces
the spine, which is its north edge in the partition's frame, and its control
pins on its west edge, which faces the column channel. The table reads the
abstract of the partition's database of run 15 after its second ECO
(``build/ce_part/views/ce_part.lef`` then). Run 17, the final database, was
built with the same floorplan script, flow settings and ports (no change to
``flow/ce_part/floorplan.py``, ``flow/ce_part/config.mk`` or
``rtl/part/ce_part.sv`` since), and the table was not read again from its
abstract.

.. list-table:: Partition pins (run 15 after its second ECO)
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Span, in the partition's frame (um)
   * - ``pil_*`` (``pil_tdata`` 0.288 apart)
     - north
     - M5
     - x = 28.14 to 107.82
   * - ``clk``
     - north
     - M5
     - x = 108.20
   * - ``est_*`` (``est_tdata`` 0.288 apart)
     - north
     - M5
     - x = 108.59 to 192.88
   * - ``scan_mode``, ``scan_en``, ``mbist_*``
     - west
     - M4
     - y = 94.57 to 101.87
   * - ``rst_n``, ``stat_*``, ``nv_*``
     - west
     - M4
     - y = 102.25 to 109.93
   * - ``cfg_*``
     - west
     - M4
     - y = 110.32 to 140.27
   * - ``scan_in[7:0]``
     - west
     - M4
     - y = 143.87 to 173.96
   * - ``scan_out[7:0]``
     - east
     - M4
     - y = 143.87 to 173.96
   * - ``VDD``, ``VSS``
     - 65 and 66 straps
     - M6
     - 0.288 um wide from x = 2.16 to 214.27, every 2.7 um in y for each
       rail, the two rails 1.35 um apart

Layers and blockages
--------------------

The partition's abstract blocks M1 to M6 over its outline, all but a 1.606 um
strip along the edge away from the spine, so the top reaches a partition only
at its pins. Over the partitions the top has M7 alone
for signals, which it uses for the estimate buses. Each column's 582 estimate
wires leave the partitions at the spine edge and run south on M7 over the
south-row partition to the collector in the south strip.

Top signals route on M2 to M7 (``MAX_ROUTING_LAYER`` in
``flow/ce_top/config.mk``, ``top_layer`` in ``signoff/ce_top.limits.toml``).
M8 and M9 carry only the power meshes. The block therefore uses all layers
from M1 to M9 over its whole area, and the chip can route nothing across it.
The chip connects to ``ce_top`` at its pins and through the bumps above M9.
The d4 database has no placement or routing blockage besides the partitions'
abstracts.

Power
-----

The top's grid is built by ``flow/ce_top/pdn.tcl``. The M8 and M9 offsets
come from ``flow/ce_top/floorplan.py``, which places the straps under the
bumps.

.. list-table:: Top grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Where
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
     - rows of the channels and strips
   * - M5
     - vertical
     - 0.12
     - 5.4
     - outside the partitions
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - outside the partitions
   * - M7
     - vertical
     - 0.544
     - 10.368 per net, VDD and VSS 5.184 apart
     - whole die, joined to the partitions' M6 pins, through the estimate
       bands on fixed tracks
   * - M8
     - horizontal
     - 1.6
     - 6.25 per net, VDD and VSS 3.125 apart
     - whole die
   * - M9
     - vertical
     - 1.6
     - 6.25 per net, VDD and VSS 3.125 apart
     - whole die

The partitions' grid (M1 and M2 rails, M5 and M6 straps) ends in their M6
supply pins. The top keeps its core straps 0.54 um off each partition, which
lets its M5 straps reach the outermost rails of each channel.

The bumps form a 19 x 9 array on a 50 um pitch with 16 um pads, centred on the
die, with VDD and VSS alternating as a checkerboard. The first bump, at
(12.456, 31.120) um, is VDD, which gives 86 VDD and 85 VSS bumps. Sign-off
models each bump as eight source points on the two M9 straps of its net under
the pad, which are the 688 VDD and 680 VSS points of ``signoff/ce_top.toml``
(written by ``flow/ce_top/floorplan.py``, whose ``--check`` holds each point
on its net's straps).

The static drop budget is 3% of the 0.63 V SS supply per rail, 2.5% for the
top (bumps to partition pins) and 0.5% for the partition (pins to cells). Our
own scenarios (``scripts/ir_scenarios.py``) follow the specification's
rules, section Budgets.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level and analysis
     - Database
     - VDD
     - VSS
     - Share
     - Source
   * - Partition, sign-off
     - run 17 after its late ECO
     - passes
     - 0.183% (1.15 mV)
     - 0.5%
     - ``runs/ce_part/run17_eco.rst``
   * - Partition, functional scenario (51.3 mW)
     - run 15 after its second ECO
     - 0.248%
     - 0.245%
     - 0.5%
     - ``runs/ir/drop_maps.rst``
   * - Partition, shift scenario (34.4 mW)
     - run 15 after its second ECO
     - 0.126%
     - 0.106%
     - 0.5%
     - ``runs/ir/drop_maps.rst``
   * - Top, sign-off
     - d4
     - 2.73% (17.2 mV at ``u_part5``)
     - passes
     - 2.5%
     - ``runs/ce_top/signoff_d4.rst``
   * - Top, functional scenario (451.0 mW)
     - f7, placed, no tree
     - 2.075%
     - 2.166%
     - 2.5%
     - ``runs/ir/drop_maps.rst``
   * - Top, shift scenario, worst window (150.5 mW)
     - f7, placed, no tree
     - 3.133%
     - 3.226%
     - 2.5%
     - ``top_ir``, ``runs/ir/drop_maps.rst``

All figures in this table are estimates, because the SRAMs draw their stated
power (2.0 mW per active 256x64 and 3.5 mW per active 256x128) rather than a
modelled one. The partition's functional scenario takes its activity from a
gate-level simulation of its routed netlist over the workload's peak window
at 1.25 times the clock (51.3 mW, 1.02 times sign-off's 41.6 mW at the clock
rate), and its shift scenario from a gate-level scan load (0.5275 flop
toggles per shift cycle), as ``runs/ir_scenarios.rst`` states. At the top,
each partition's current enters at the crossings of the top's M7 straps with
its M6 pins. Drop maps of every scenario and rail are in ``runs/ir/``.

Clocks
------

Three clocks enter at the south edge, and the shift clocks are made inside.
The arrivals below are the mean over the registers of each clock, which is
also the reference of the port budgets. They come from the full sign-off run
of d4 (``runs/ce_top/signoff_d4.rst``, figures of its report), which timed
run 13's partition views.

.. list-table::
   :header-rows: 1

   * - Clock
     - Enters at
     - Period
     - Reaches
     - Mean arrival, SS / TT / FF (ps)
   * - ``core_clk``
     - south edge, x = 2.988 um
     - 1017.25 ps
     - the partitions through the column selectors, and the top's core logic
     - 992 / 871 / 811
   * - ``fabric_clk``
     - south edge, x = 60.012 um
     - 2.5 ns
     - the AHB slave through a separate clock gate, the fabric reset
       synchronizer, the shift counter and the test clock controller
     - 362 / 308 / 281
   * - ``test_clk``
     - south edge, x = 5.004 um
     - 10 ns
     - the TAP, and the shift counter as data
     - 439 / 386 / 360
   * - ``shift_clk0`` to ``shift_clk3``
     - ``u_clock_control.u_shift_clock0`` to ``3``
     - 10 ns
     - column ``k`` on ``shift_clk`` k, the top's scan flops on ``shift_clk0``
     - 1,828, 988, 1,095 and 1,158 at SS, from the ``fabric_clk`` pin

core_clk runs from the southwest corner along a trunk to the middle of the
spine, where an H-tree of BUFx16f repeaters on a wire four times the width
reaches the eight partition clock pins. The five core_clk registers of the
test clock controller take their clock from the top's branch ahead of the
H-tree taps on purpose, so that the capture pulse reaches the column gates
within one period. They are left out of the skew figures below (475 ps ahead
of the taps in d4's flat timing).

.. list-table:: core_clk insertion and skew
   :header-rows: 1

   * - Figure
     - Budget
     - Value
     - Run
   * - ``core_clk`` pin to the partition clock pins, SS
     - 330 ps
     - 421.4 to 434.1 ps at global route f12 (structure extracted)
     - ``make top-clocks TOP_CLOCKS_STAGE=groute``,
       ``runs/ce_top/floorplan_f11.rst``
   * - Partition clock pin to its flops, SS
     - 230 ps
     - 198.1 to 269.7 ps, mean 230.3 ps
     - run 17 after its late ECO, flow's extracted timing
       (``part_clock_ps``)
   * - ``core_clk`` pin to the latest flop, SS
     - 595 ps
     - 799.3 ps at global route f12; 1,251.8 ps in the routed d4 (1,051.4 ps
       at FF)
     - f12 as above, and ``make flat-timing`` on d4 with run 13's partitions
   * - Skew over all flops
     - 100 ps
     - 249.1 ps at global route f12, 430.0 ps in d4 (357.7 ps at FF)
     - as above
   * - Port register skew about the mean, SS
     - 50.9 ps
     - 161.4 ps (527 of 816 port registers over)
     - d4 sign-off
   * - Clock-pin slew, TT
     - 60 ps
     - 784.7 ps at ``u_clock_control.test_state_q[4]``, 117 pins over (top),
       and 45.3 ps (partition)
     - d4 sign-off, partition sign-off on run 17 after its late ECO

d4 was built on run 13's partition, whose tree reached 356.6 ps, and the
routed d4 tree reads about twice its estimate. No top has been routed on the
final partition yet, so the d4 figures are the latest routed ones and the f12
figures the latest estimates, not the final ones.

What each mode expects of the clocks and test controls:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``core_clk``
     - ``fabric_clk``
     - ``test_clk``
   * - func
     - 0
     - 0
     - 983.04 MHz
     - 400 MHz, asynchronous
     - 100 MHz, or stopped with ``tap_trst_n`` low
   * - mbist
     - 0
     - 0
     - 983.04 MHz
     - 400 MHz, asynchronous
     - 100 MHz, asynchronous, for the TAP
   * - shift
     - 1
     - 1
     - running (reset synchronizer and capture control)
     - 400 MHz, locked to ``test_clk``
     - 100 MHz
   * - capture
     - 1
     - 0
     - running, two pulses released
     - 400 MHz, locked to ``test_clk``
     - 100 MHz

Outside scan mode the three clocks are asynchronous to each other. Each
crossing passes a two-flop synchronizer or a bus held until its request has
been synchronized, and each is bounded in ``constraints/ce_top/crossings.sdc``.
mbist is functional operation while the BIST controller owns the SRAMs.

Port budgets
------------

``constraints/ce_top/ports.sdc`` gives each port a share of its clock's
period outside the block. Each input delay is the time that the chip's logic
takes from its launching edge to the pin, and each output delay is the time
that the chip needs from the pin to its capturing edge. For example,
``pil_tready`` must leave ``ce_top`` within 1017.25 - 407 = 610 ps of the
clock edge, less the 30 ps uncertainty, and the chip's wire and register get
the other 407 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Modes
     - Max (ps)
     - Min (ps)
   * - ``pil_tvalid``, ``pil_tdata``, ``pil_tuser``, ``pil_tlast``
     - in
     - ``core_clk``
     - func, capture, mbist
     - 407
     - 0
   * - ``pil_tready``
     - out
     - ``core_clk``
     - func, capture, mbist
     - 407
     - 0
   * - ``est_tready``
     - in
     - ``core_clk``
     - func, capture, mbist
     - 508
     - 0
   * - ``est_tvalid``, ``est_tdata``, ``est_tuser``, ``est_tlast``
     - out
     - ``core_clk``
     - func, capture, mbist
     - 508
     - 0
   * - ``pil_*``, ``est_*``
     - in and out
     - ``test_clk``
     - shift
     - 4000
     - 0
   * - ``ahb_*`` inputs, ``ahb_hresetn`` included
     - in
     - ``fabric_clk``
     - all
     - 1250
     - 0
   * - ``ahb_*`` outputs, ``ahb_irq`` included
     - out
     - ``fabric_clk``
     - all
     - 1250
     - 0
   * - ``tap_tms``, ``tap_tdi``, ``tap_trst_n``
     - in
     - ``test_clk``
     - all
     - 4000
     - 0
   * - ``tap_tdo`` (launched on the falling edge)
     - out
     - ``test_clk``
     - all
     - 4000
     - 0
   * - ``scan_mode``, ``scan_en``, ``scan_in``
     - in
     - ``test_clk``
     - shift
     - 4000
     - 0
   * - ``scan_out``
     - out
     - ``test_clk``
     - shift
     - 4000
     - 0
   * - ``rst_n``
     - in
     - none
     - all
     - 1017.25 to the core reset synchronizer
     - no hold check

Outside shift, ``scan_in`` and ``scan_out`` are held to one ``test_clk``
period with no hold check, because the test clock controller keeps the
scan enables low there.

The SDC makes three assumptions about the chip.

* Each input is driven by a BUFx4_ASAP7_75t_L and each output sees 5 fF,
  which is a receiving register close to the pin. A longer wire in the chip
  must come out of the chip's share.
* The delays count from the clock's mean arrival at ``ce_top``'s registers.
  The SDC's ``at_mean_arrival``, which comes with the sign-off command, takes
  the register nearest that mean as the reference pin. The chip's registers
  on these paths must therefore be clocked at that arrival, 992 ps after the
  ``core_clk`` pin at SS in d4, and any difference comes out of the budget one
  for one.
* All clocks carry 30 ps of setup and 8 ps of hold uncertainty, and cells and
  nets a 5% derate, early and late.

d4's sign-off misses the ``pil_tready`` output budget by 73.9 ps of setup and
the removal of ``ahb_hresetn`` at its synchronizer by 10.2 ps at TT
(``signoff/pending``, ``ce_top:slack``). The same run's func path report at FF
shows that removal at -17.4 ps and ``ahb_hwrite`` short of hold by 6.4 ps.

Resets
------

Each reset is asserted asynchronously into a two-flop synchronizer of its
domain and released on that domain's clock. Every other flop resets
synchronously from the synchronized reset, because ASAP7 scan flops have no
reset pin, so the domain's clock must run while its reset is low. The TAP is
the exception, and ``tap_trst_n`` resets it asynchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Release
     - Resets
   * - ``rst_n``
     - 16 ``core_clk`` cycles
     - asynchronous, settled at the synchronizer within one ``core_clk``
       period
     - all ``core_clk`` flops, partitions included
   * - ``ahb_hresetn``
     - 4 ``fabric_clk`` cycles
     - on ``fabric_clk``, timed like the AHB inputs
     - the AHB slave, the fabric side of the bridge and the interrupt
       synchronizer
   * - ``tap_trst_n``
     - 2 ns, with or without ``test_clk``
     - timed against ``test_clk`` like the TAP inputs
     - the TAP controller, its instruction (IDCODE), BIST_START and
       ``tap_tdo``

After ``rst_n`` rises, the synchronizer releases on the second ``core_clk``
edge, the relays on the third and the top's core logic and the estimate
output register on the fourth. The column ports release the partitions'
``rst_n`` on the fifth, and the partitions' units leave reset on the
seventh, because each partition registers its ``rst_n`` once and then once
per unit. Each partition then clears both covariance RAMs (256 cycles)
before it raises ``pil_tready`` or acknowledges a configuration access. AHB
transfers issued meanwhile wait. On assertion, ``pil_tready`` and
``est_tvalid`` fall after the second ``core_clk`` edge.

At power-up we hold all three resets low with ``core_clk`` and ``fabric_clk``
running, and ``scan_mode`` and ``scan_en`` low. The two functional resets can
then be released in either order once they have been low for their minimum
lengths. In mission mode ``tap_trst_n`` and ``test_clk`` stay low. The
four-state reset simulation (``scripts/reset_sim.py``) runs this case
with both resets at their minimum lengths and finds all control outputs of
``ce_part`` and ``ce_top`` known for 600 cycles from the end of reset. It has
run on the synthesized netlists only.

The shift counter, the test clock controller and the column selectors have no
reset. ``scan_mode`` low holds them idle, and since commit f59647b it also
holds the internal scan enable low from any start state.

Scan
----

The top has 16 chains, ``scan_in[c]`` to ``scan_out[c]``. In d4 each holds
8,041 or 8,042 flops (128,662 in all, the figure of d4's scan simulation in
``runs/ce_top/signoff_d4.rst``), listed in shift order in
``build/ce_top/scan/ce_top_chains.txt``. The file format, the load order and
the inversions are given in the chapter Scan chains. In d4, chains 0 to 5 have
even length and chains 6 to 15 odd length, so ``scan_out`` is inverted on
chains 6 to 15.

Entering scan mode
~~~~~~~~~~~~~~~~~~

1. Run ``fabric_clk`` at 400 MHz locked to ``test_clk``, with the rising edges
   of ``test_clk`` away from those of ``fabric_clk`` (see the next section).
   ``core_clk`` keeps running. Hold ``rst_n`` and ``ahb_hresetn`` released and
   ``tap_trst_n`` low.
2. Raise ``scan_mode`` and keep it high for the whole session. The column
   selectors switch over at once, with no handshake. A column whose
   shift-clock gate powered up open can take one clock edge then, and no
   register holds a defined state until the first load.
3. The shift counter starts on the first rising edge of ``test_clk`` that it
   samples and runs until ``scan_mode`` falls. ``scan_en`` can rise any time
   after ``scan_mode``, and the test clock controller waits for the counter.

Shift counter alignment
~~~~~~~~~~~~~~~~~~~~~~~

Let ``d`` be the time from a rising edge of ``test_clk`` to the next rising
edge of ``fabric_clk``. The synchronizer in ``u_clock_control`` takes
``test_clk`` high on that ``fabric_clk`` edge, the edge detector starts the
counter two edges later, and the counter leaves Phase0 on the third.
``shift_clk0`` therefore rises 7.5 ns + ``d`` after the ``test_clk`` edge, and
every 10 ns from then on. The interface fixes ``d`` at 1.75 ns within 0.2 ns
(doc/interface.rst, Scan), so ``shift_clk0`` rises 9.25 ns after each rising
edge of ``test_clk``, and ``constraints/ce_top/clocks.sdc`` times shift mode
with that offset. If the two clocks rose together, the synchronizer's first
flop would sample ``test_clk`` in its setup window and the offset could be
7.5 or 10 ns from one session to the next.

The edge detector starts from 0 when ``scan_mode`` rises. If ``scan_mode``
rises while the synchronized ``test_clk`` is still high, the counter starts at
once, with no rising edge of ``test_clk``, and the phase of that session is
off. The tester must therefore raise ``scan_mode`` while ``test_clk`` is low.
A testbench run from an all-ones start (seed 2 of the testmode run) showed
the outputs moving 1.563 ns after the ``test_clk`` edge against 8.4 to 10.0 ns
in every other run, which fits this case.

Shift phases
~~~~~~~~~~~~

The Johnson counter divides ``fabric_clk`` by four into four 100 MHz phases
with 50% duty, 2.5 ns apart.

.. list-table::
   :header-rows: 1

   * - Clock
     - Rises after ``shift_clk0``
     - After a ``test_clk`` rise, with ``d`` = 1.75 ns
     - Shifts
   * - ``shift_clk0``
     - 0 ns
     - 9.25 ns
     - column 0 (``u_part0``, ``u_part4``), the top's scan flops and the
       ``scan_out`` retiming flops, and the AHB slave's flops on one
       ``fabric_clk`` pulse at the same edge
   * - ``shift_clk1``
     - 2.5 ns
     - 1.75 ns
     - column 1 (``u_part1``, ``u_part5``)
   * - ``shift_clk2``
     - 5.0 ns
     - 4.25 ns
     - column 2 (``u_part2``, ``u_part6``)
   * - ``shift_clk3``
     - 7.5 ns
     - 6.75 ns
     - column 3 (``u_part3``, ``u_part7``)

Each clock adds its insertion delay to these times (the mean arrivals in
the Clocks table).

Load, capture and unload
~~~~~~~~~~~~~~~~~~~~~~~~

The tester controls a session with ``scan_en`` alone, and the test clock
controller turns it into clocks.

1. When ``scan_en`` rises, the controller raises the internal scan enable
   with all clocks stopped, waits 8 ``fabric_clk`` cycles and starts the
   phases at the next shift-cycle boundary.
2. Each shift cycle gives each column one edge, in phase order.
3. When ``scan_en`` falls, the controller stops the phases at the first
   shift-cycle boundary after its synchronizer sees the fall, so all columns
   take the same number of edges. In the scan simulation of d4, with
   ``scan_en`` falling 1 ns after a column-0 edge, column 0 took one
   more edge after the fall, and by the RTL the same holds for a fall on the
   falling edge of ``test_clk``.
4. 8 ``fabric_clk`` cycles later the internal scan enable falls, and 8 cycles
   after that the controller has the ``core_clk`` side give one launch and one
   capture pulse to all four columns and the top in the same cycles. It then
   gives two ``fabric_clk`` pulses to the AHB slave's flops. By the RTL the
   capture ends about 80 ns after ``scan_en`` falls. ``scan_en`` must stay
   low until then, and the scan simulation of d4 raised it again only 200 ns
   after the last ``fabric_clk`` pulse.
5. The next load, which also unloads the captured state, starts when
   ``scan_en`` rises again.

As an example, take ``d`` = 1.75 ns and ``scan_en`` driven on the falling edge
of ``test_clk``, and count ``test_clk`` periods from the one in which
``scan_en`` rises. By the RTL, column 0's first shift edge comes 9.25 ns into
period 3 and edge ``k`` in period ``3 + k``. A load of ``L`` shifts therefore
keeps ``scan_en`` high until the falling edge of period ``L + 2``, which for
``L`` = 8,042 is 8,044 periods (80.44 us). The simulation saw the one extra
edge with other drive times, and no run has timed the first edge.

To leave scan mode we assert ``rst_n`` and ``ahb_hresetn``, lower
``scan_mode`` and then reset both domains at their minimum lengths, as the
testbench's scan run does. Resets act only through clock edges in scan mode,
and the capture's two pulses are shorter than the reset's minimum length.

Tester timing
~~~~~~~~~~~~~

The tester drives ``scan_in`` 0 to 4 ns after a falling edge of ``test_clk``
and strobes ``scan_out`` on the rising edge of ``test_clk`` that comes 10.75 ns
after the ``shift_clk0`` edge that moved the bit out, with 4 ns of setup and no
hold (doc/interface.rst, Scan). ``scan_mode`` and ``scan_en`` change 0 to 4 ns
after a rising edge of ``test_clk``; ``scan_en`` passes a synchronizer and
``scan_mode`` is static. ``constraints/ce_top/clocks.sdc`` and ``ports.sdc``
time the ports that way, with ``fabric_clk`` 1.75 ns after ``test_clk``.

With the earlier SDC, which put the rise of ``shift_clk0`` on the rise of
``test_clk``, d4's worst shift hold misses were these scan port paths (-1,619 ps
at SS, -1,283 ps at FF). With the offset modelled they fall to -209.5 ps at
SS, on the hop after the lockup latch from the AHB slave's flops, which needs
about 0.5 ns more delay in the layout (runs/ce_top/constraints_shift.rst). No
timed simulation has checked the port timing, because the scan simulation
runs without delays and drives ``scan_in`` from the shift edges it sees.

Memory BIST
-----------

The BIST controller runs March C- on all 32 SRAMs at once, and it is started
and read through the TAP. The TAP follows IEEE 1149.1 on ``test_clk`` with a
4-bit instruction register that captures 0b0001. ``tap_tdo`` changes on the
falling edge of ``test_clk`` and is low outside the shift states.

.. list-table:: TAP instructions
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0b0001, selected after reset
     - 32 bits, 0x1CE0A001
   * - TEST_CTRL
     - 0b0010
     - 4 bits
   * - BIST_STATUS
     - 0b0011
     - 34 bits, captured in Capture-DR
   * - BYPASS
     - 0b1111 and every other code
     - 1 bit

.. list-table:: Data register fields
   :header-rows: 1

   * - Register
     - Bits
     - Field
   * - TEST_CTRL
     - 0
     - BIST_START, loaded on the ``test_clk`` edge that leaves Update-DR and
       cleared in Test-Logic-Reset
   * - TEST_CTRL
     - 3:1
     - zero
   * - BIST_STATUS
     - 0
     - DONE, shifted out first
   * - BIST_STATUS
     - 1
     - FAIL, the OR of the 32 fail flags
   * - BIST_STATUS
     - 33:2
     - fail flag of RAM ``r`` of partition ``g`` at bit ``2 + 4g + r``, with
       ``r`` 0 and 1 for ``u_pilot_ram0`` and ``u_pilot_ram1``, 2 and 3 for
       ``u_cov_ram0`` and ``u_cov_ram1``

A run goes as follows.

1. Reset the TAP (``tap_trst_n`` low, or five ``test_clk`` cycles with
   ``tap_tms`` high) and go to Run-Test/Idle.
2. Load TEST_CTRL and shift 0b0001 into its data register. BIST_START rises
   as the TAP leaves Update-DR.
3. The controller synchronizes BIST_START into ``core_clk``, takes the SRAMs
   from the partitions, clears the fail flags and runs the six March elements
   (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) with all-zero
   and all-one words. By the RTL that is 2,560 ``core_clk`` cycles (256 plus
   4 x 512 plus 256) and 16 cycles for the last compares, about 2.6 us. The
   controller then registers the fail flags and raises DONE two cycles later.
4. Load BIST_STATUS and poll it. Each Capture-DR takes DONE, FAIL and the fail
   flags through two ``test_clk`` synchronizer flops. Because the flags settle
   before DONE arrives, the first capture that shows DONE 1 holds the final
   flags.
5. When DONE is 1, FAIL 0 means all RAMs passed, and a set fail flag names
   the RAM that failed.
6. Clear BIST_START (TEST_CTRL 0b0000, or a TAP reset). DONE falls, and the
   fail flags stay readable until the next run clears them.

If BIST_START is cleared before the run ends, the run still completes but DONE
never rises. A core reset returns the controller to idle and leaves the TAP as
it was, so a BIST_START still set from an earlier run starts nothing after
``rst_n`` is released until it is cleared and set again. BIST takes the RAMs
at once, even in the middle of a slot, whose results are then undefined. While
it runs, each partition reports BUSY and drops covariance accesses with
ERR_ACCESS. When BIST releases the RAMs, each partition clears its covariance
RAMs as after reset and then waits for the next SOS beat. The testbench's
``bist`` run holds the time from the Update-DR edge of BIST_START to the first
pilot beat that column 0 takes after the clear to 2,844 ``core_clk`` cycles,
one more for each further column.

The ``bist`` run passes in the RTL testbench, on the partition's final
netlist (run 17 after its late ECO) in sign-off's gate-level runs from
three random start states and from all ones (``final/test=bist``, build
folder build/signoff/ce_part), and in d4's gate-level runs from three random
start states. From an all-ones start it fails on d4 before BIST
begins, through the ungated scan enable that commit f59647b has since fixed in
the RTL (``runs/ce_top/scan_enable.rst``).

Corners and timing models
-------------------------

Sign-off times each mode at three corners of the ASAP7 kit with the kit's
one set of extraction rules.

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply
     - Temperature
     - Figures quoted here
   * - SS
     - 0.63 V
     - 100 C
     - setup, power and IR (the shares are of 0.63 V)
   * - TT
     - 0.70 V
     - 25 C
     - clock-pin slew
   * - FF
     - 0.77 V
     - 0 C
     - hold

The SRAM macros (fakeram_256x64 and fakeram_256x128) have a single Liberty
view, at 0.70 V and 25 C, which all corners read. The partition's SDC
(``constraints/ce_part/common.sdc``) derates them by 10%, early and late,
twice the cells' 5%. The top's SDC and the flat timing apply only the common
5%. Any slack that includes an SRAM path is therefore an estimate. This
covers the partition's sign-off slack (setup +3.1 ps at SS and hold +4.0 ps at
FF on run 17 after its late ECO, ``runs/ce_part/run17_eco.rst``), the top's
sign-off slack and the flat timing, and also the power and IR figures, where
the SRAMs draw their stated power.

The top times the partition through views that ``make part-views`` writes
from the partition's final database (``flow/common/views.tcl`` with
``constraints/ce_part/views.sdc``). There is one Liberty view a corner
(``ce_part_slow.lib``, ``ce_part_typ.lib`` and ``ce_part_fast.lib``) and one
abstract (``ce_part.lef``). The views use the routed database's extracted
parasitics and its propagated clock, so each arc includes the partition's clock
tree. Their inputs have no driving cell, because the top times its drivers and
tree itself. All modes' arcs sit on ``clk`` at 1017.25 ps, and in shift
the same arcs hold under the column's shift clock, since none depends on the
period. The views hold only for the database that wrote them and for a top
tree balanced to that partition's clock (``TOP_PART_LATENCY`` 270 ps and
``TOP_PART_SPREAD`` 68 ps for run 15 after its second ECO, as in f11 and
f12, and kept for run 17 after its late ECO, whose tree reads 269.7 ps to
its latest flop at SS). d4 was built and timed on run 13's views, so its timing does not
describe the final partition.

The chip receives no abstract or timing view of ``ce_top`` itself at this
release. The block exists as the d4 database and GDS (``make top-gds``).

Open items
----------

Each of these stands in ``signoff/pending`` or in the run named, unless the
row says otherwise.

.. list-table::
   :header-rows: 1

   * - Item
     - State at release 1.0
     - Source
   * - Top routing, DRC and LVS
     - d4 ends with 5,809 router violations. Sign-off finds 7,325 routing
       markers, 1,981 DRC markers and 167 shorts in LVS, VDD to VSS among
       them, so the GDS is not yet fit for a chip
     - ``runs/ce_top/route_d4.rst``, ``runs/ce_top/signoff_d4.rst``
   * - Spine channel and global route
     - with the spine at 18.36 um, global route f23 has no overflow and
       meets setup after its repair (hold -6.9 ps at FF on two partition
       outputs); no detailed route on this floorplan yet
     - ``runs/ce_top/floorplan_f23.rst``
   * - Top timing (estimate)
     - setup -471.2 ps at SS on a scan path into ``u_part4/scan_in[5]``, hold
       down to -240.5 ps at FF on the column ports into the partitions, flat
       setup -596.0 ps at SS
     - ``ce_top:slack``, ``flat_timing``
   * - core_clk tree
     - 1,251.8 ps insertion and 430.0 ps skew at SS in d4 against 595 and
       100 ps, port skew 161.4 ps, clock-pin slew 784.7 ps, slew up to
       13.29 ns at the inputs of ``u_clock_control.u_column_mux3``
     - ``clock_insertion_ps``, ``clock_skew_ps``, ``ce_top:clocks``,
       ``ce_top:electrical``
   * - RTL change of commit f59647b
     - not yet in a routed top. d4's gate-level (10 of 22 runs fail),
       equivalence, rtl and crossing failures follow from the enable it
       gates
     - ``runs/ce_top/scan_enable.rst``
   * - Top IR
     - 2.73% VDD in sign-off on d4; on f7's placement the scenarios read
       2.075% and 2.166% in func and 2.964% to 3.226% in shift, against 2.5%
       (sum up to 3.332% against 3%)
     - ``ce_top:ir``, ``top_ir``
   * - Scan port timing
     - the shift SDC models the phase of the shift clocks to ``test_clk``;
       the testmode run checks the shift outputs at the documented 9.25 ns
       in RTL, and no timed gate-level simulation checks the tester's timing
     - this chapter, section Tester timing
   * - Partition
     - final database run 17 after its late ECO: clock 269.7 ps against
       230 ps, hold +4.0 ps at FF, the rtl group's pairing (a ``tool:``
       row; the group alone passes)
     - ``part_clock_ps``, ``ce_part:rtl``, ``runs/ce_part/run17_eco.rst``
   * - Partition views at the top
     - the top's global-route run f22 uses the views of run 17 after its
       ECOs (f11 and f12 used run 15's); the routed top d4 still holds run
       13's partition
     - ``runs/ce_top/floorplan_f18.rst``, ``runs/ce_top/floorplan_f11.rst``
   * - Abstract of ``ce_top``
     - no LEF or Liberty view of the block is written yet
     - not in ``signoff/pending``
   * - Reset simulation
     - run on the synthesized netlists only
     - ``scripts/reset_sim.py``, not in ``signoff/pending``

The open items that do not touch integration, such as the fixed-point
accuracy from 15 dB on the workload's load, are in ``signoff/pending``.
