Partition scan chains, clock tree and global route, first RTL
==============================================================

These runs take the placed database of run 2 (see the placement record),
which is still the first RTL, through the stages after placement. Timing is
not closed on this RTL (-724 ps after placement), so the aim was to build and
prove the stages, which ``make`` runs again once the re-pipelined RTL is
placed::

    make part-views     # abstract and Liberty views for the top
    make part-scan      # chains stitched by location
    make part-cts       # clock tree, balance, hold repair, timing of every mode
    make part-groute    # global route, timing on its parasitics

Each target keeps its database (``scanned.odb``, ``cts.odb``, ``groute.odb``
under ``build/ce_part``) and runs again only when its inputs change. The
settings after placement live in ``flow/ce_part/backend.mk``, which includes
``config.mk``, so that a change to the tree does not restart synthesis.

Run 4, the reworked RTL
-----------------------

The same stages on the placed database of run 4 (+21.2 ps after placement,
see the timing rework record) gave the figures below. Sections further down
describe the stages on the first RTL (run c2).

.. list-table:: Run 4 after the clock tree, placement parasitics
   :header-rows: 1

   * - Figure
     - Value
   * - Scan flops, chains
     - 15,484 in 8 chains of 1,935 to 1,936 (spread 0.05%)
   * - Latest flop at SS, TT, FF (ps)
     - 341.5, 267.9, 241.7
   * - Skew of the flops at SS (ps)
     - 27.6
   * - Clock-pin slew at SS (ps)
     - 55.1
   * - Setup WNS at SS, func, capture, mbist (ps)
     - -66.5 (TNS -2,280), no setup repair after the tree
   * - Setup WNS at SS, shift (ps)
     - +3,518.5
   * - Hold WNS at FF, func and shift (ps)
     - +5.3 and +7.1
   * - Cells, of them hold buffers
     - 113,392, 6,804
   * - SLVT share
     - 22.7%

The global route of run 4 had no overflow on any layer (M2 41.5%, M3 36.6%,
M4 24.3%, M5 9.0%, M6 12.7%), but timing on its parasitics fell to -439.9 ps
at SS and -8.3 ps of hold at FF. The worst path is the one seen on the first
RTL: a pilot RAM read register drives an INVx1 that placement repair left far
from its loads, and the routed wire makes it 742 ps::

     2   58.6  186.5   57.4  471.4 ^ u_pilot_ram0/u_collar/place12533/Y (BUFx3_ASAP7_75t_L)
     6   11.8  387.4  742.5 1213.9 v u_pilot_ram0/u_collar/_394_/Y (INVx1_ASAP7_75t_R)

So ``flow/common/groute.tcl`` now repairs on global-route parasitics (slew and
load, then a setup repair capped at 400 iterations, then hold), with each
round legalized and routed again, as run 5.

.. list-table:: Run 5, global route with repair, global-route parasitics
   :header-rows: 1

   * - Figure
     - Run 4, no repair
     - Run 5
   * - Overflow, every layer
     - 0
     - 0
   * - Setup WNS at SS, func, capture, mbist (ps)
     - -439.9
     - -27.8 (TNS -146.1)
   * - Setup WNS at SS, shift (ps)
     - not read
     - +3,616.5
   * - Hold WNS at FF, func (ps)
     - -8.3
     - +7.9
   * - Latest flop at SS, skew (ps)
     - 358.1, 38.7
     - 358.1, 38.7
   * - Cells, of them hold buffers
     - 113,392, 6,804
     - 114,328, 7,321

The repair inserted 64 buffers for slew and load, 214 for setup, resized 786
cells and added 567 hold buffers; it stopped with setup misses left
(``RSZ-0062``). The worst path left runs from a covariance RAM read register
through the updater's add into its wide register::

    Startpoint: u_cov_ram0/u_collar/rdata[36]$_DFFE_PP_
    Endpoint: u_cov_update/wide_q[2][23]$_DFFE_PP_

Run 5 used the RTL of the timing rework (run 4). Detailed routing was not
started.

Scan chains
-----------

All 13,410 scan flops (SDFH, QN only) sit in 8 chains. The die is cut by
height into 8 stripes of equal count, and each stripe is walked west to east
in columns of about 24 flops, up one column and down the next. A buffer next
to each side pin drives ``scan_out[k]`` and takes ``scan_in[k]``. The chain
file ``build/ce_part/scan/ce_part_chains.txt`` lists chain, position,
inversion parity and instance for each flop. We found no flop that has to stay
out of the chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Flops
     - 1,676
     - 1,676
     - 1,677
     - 1,676
     - 1,676
     - 1,677
     - 1,676
     - 1,676
   * - ``scan_out`` inverted
     - no
     - no
     - yes
     - no
     - no
     - yes
     - no
     - no

The spread is 0.06%, and the links measure 22,380 um from pin to pin. After
stitching and again after the tree and its hold repair, ``scan_check.py``
traced every chain through buffers from ``scan_in`` to ``scan_out`` and found
the order and parities of the chain file, every flop in exactly one chain and
every SE pin on ``scan_en``::

    scan check: 13410 of 13410 scan flops in 8 chains, lengths 1676 1676 1677 1676 1676 1677 1676 1676, spread 0.06%

Clock tree
----------

The tree is built in five steps:

#. Before the tree, the SRAM clock pins leave ``clk``, and the 28 clock gates
   with more than 64 flops are cloned by location (126 copies), so that no
   gate drives a deep tree of its own. Every gate becomes ICGx3 in SLVT.
#. TritonCTS builds a BUFx12 tree with ``-no_insertion_delay``.
#. The two roots move next to the ``clk`` pin and the trunk root becomes
   BUFx24.
#. Each SRAM clock pin gets its own buffer, fed one level above the nearest
   leaf of the ungated register tree.
#. ``clock_balance.tcl`` takes the latest register at SS as the target and
   puts BUFx4 delay buffers in front of every branch that is at least 22 ps
   early, as high in the tree as they fit, over five rounds.

Then the port budgets are read again from the built tree, ``repair_design``
fixes the new scan links, and hold is repaired at both corners with a 10 ps
margin.

.. list-table:: Run c2, placement parasitics, clock pins of the 13,410 flops
   :header-rows: 1

   * - Corner
     - Latest arrival (ps)
     - Mean (ps)
     - Skew of the means (ps)
     - Clock-pin slew (ps)
   * - SS
     - 355.3
     - 316.5
     - 28.6
     - 61.9
   * - TT
     - 279.1
     - 247.9
     - 24.0
     - 57.9
   * - FF
     - 237.5
     - 210.0
     - 22.3
     - 57.4

The SRAM clock pins arrive between 2.5 ps before and 17.4 ps after the flops'
mean at SS. The stage added 1,863 tree buffers, 2,517 balance buffers, 4 SRAM
clock buffers, 126 gate copies, 32 buffers from ``repair_design`` and 7,463
hold buffers, so the block holds 145,463 instances.

.. list-table:: Timing of every mode after the tree (placement parasitics)
   :header-rows: 1

   * - Mode
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Hold WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - func
     - -750.4
     - -735,097
     - 26.7
     - 0.3
   * - capture
     - -750.4
     - -735,097
     - 26.7
     - 0.3
   * - mbist
     - -750.4
     - -734,482
     - 26.7
     - 0.3
   * - shift
     - -2,178.7
     - -2,179
     - 28.4
     - 6.2

The shift-mode miss is still the unregistered ``cfg_req`` to ``pil_tready``
path of the placement record. Setup was not repaired after the tree (see
below), so the functional WNS moved from -723.9 to -750.4 ps with the
propagated clocks.

Before and after
----------------

.. list-table:: Latest register and skew at SS
   :header-rows: 1

   * - Run
     - Tree
     - Latest flop (ps)
     - Flop spread (ps)
     - SRAM against the flops' mean (ps)
   * - c0
     - TritonCTS with its own balance, no gate split
     - 298 (clock nets without wire parasitics)
     - 73
     - not measured
   * - c1
     - gate split, own balance, SRAMs on copies of leaf buffers
     - 348.2
     - 33.0
     - +27 to +49
   * - c2
     - as c1, roots at the pin, SRAMs fed a level up and balanced
     - 355.3
     - 28.6
     - -2.5 to +17.4

In c0 TritonCTS put a chain of eight BUFx12 delay buffers (160 ps) ahead of
the free register tree to match its estimate of the gated branches, which
made those 1,097 flops the latest by 70 ps::

    group u_despread/_37181_ 301 225.8 225.8 225.9
    group ungated 1097 269.0 297.2 298.3

Global route
------------

.. list-table:: Run c2, final congestion report
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow
   * - M2
     - 46.0%
     - 0
   * - M3
     - 39.3%
     - 0
   * - M4
     - 27.3%
     - 0
   * - M5
     - 9.4%
     - 0
   * - M6
     - 11.1%
     - 0

Clock nets are held to M5 and M6. The first pass left overflow, and none was
left after 14 of the 30 extra iterations, in which the router dropped the
double-spacing rule on 18 root nets of gated branches::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_inverter\/_26305_

The route took 7.5 minutes after 8 minutes of pin access, and the stage
22 minutes with its timing.

.. list-table:: Run c2 with global-route parasitics
   :header-rows: 1

   * - Mode
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Hold WNS at FF (ps)
   * - func
     - -1,370.8
     - -876,532
     - -10.8
   * - capture
     - -1,370.8
     - -876,532
     - -10.8
   * - mbist
     - -1,370.8
     - -875,892
     - -10.8
   * - shift
     - -2,177.8
     - -2,178
     - 2.1

.. list-table:: Clock pins of the flops with global-route parasitics
   :header-rows: 1

   * - Corner
     - Latest arrival (ps)
     - Skew of the means (ps)
     - Clock-pin slew (ps)
   * - SS
     - 383.0
     - 50.2
     - 97.6
   * - TT
     - 305.1
     - 43.8
     - 96.2
   * - FF
     - 263.1
     - 41.4
     - 98.1

Two nets account for most of the loss. The worst setup path starts at
``u_pilot_ram0/u_collar/rdata[124]``, whose QN drives a buffer that placement
repair left 110 um east, beyond the covariance RAMs. Its guides add up to
796 um, so the net carries 109 fF and a slew of 884 ps::

     4  109.2  884.1  184.3  513.9 v u_pilot_ram0/u_collar/rdata[124]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     1    1.8  137.8 1665.3 2179.2 v u_pilot_ram0/u_collar/place43496/Y (BUFx3_ASAP7_75t_L)

The clock figures come from one leaf, ``clknet_2_1_0_g_lane[0].u_lane/_21969__split0_gclk``,
whose 17 flops see 96 to 98 ps of slew over 139 um of guides. No other clock
pin is above 70 ps at SS, and the 7 hold misses at FF end on the same flops
(``g_lane[0].u_lane/total_re[10]``, -10.8 ps).

Problems met
------------

``estimate_parasitics`` gives clock nets no wire parasitics while the clocks
are ideal. Our first measurements ran it before ``set_propagated_clock`` and
read 232 ps where the tree had 363 ps. Every script now propagates the clocks
first.

``insert_buffer -load_pins`` crashed on this netlist, so the balance buffers
are made in odb::

    3# odb::_dbBlock::makeNewName[abi:cxx11](odb::dbModInst*, char const*, ...
    Signal 11 received

``repair_timing -setup -max_iterations 1000`` after the tree ran past 2,300
iterations in 17 minutes with WNS unchanged at -739.9 ps and was stopped.
``CTS_REPAIR_ITERATIONS = 0`` now skips setup repair after the tree.

``estimate_parasitics -spef_file NAME`` writes one file a corner with the
corner appended to the name (``NAME_slow.spef``), which stopped the first
global route stage after routing.

Open
----

The latest flop sees the clock 355 ps after ``clk`` at SS against the budget
of 250 ps. The die is 219 x 184 um with 13,600 sinks, where the budget was set
for about 135 x 112 um. TritonCTS gives about nine stages of 35 to 45 ps on
M5 here. Bigger clusters (30 sinks within 40 um) and smaller gate groups (32)
came out 9 ps later. Moving the roots to the pin took 8 ps off the latest
register before the balance (363 to 355 ps), and a BUFx24 root gave nothing
more.

Clock-pin slew at TT is 57.9 ps against 60 ps with placement parasitics,
which leaves little room, and one leaf reaches 96 ps after global route. The
detoured nets and that leaf have to be mended before detailed routing, by
repair after global route or by moving the far buffer.

The hold repair added 7,463 buffers, mostly on the QN to SI links of the
chains, where neighbouring flops differ by up to 29 ps and the 5% derates
apply to 300 ps of insertion.

Not run: sign-off, detailed routing, a scan shift simulation, and a proof
that the netlist with copied clock gates equals the synthesised one. The
views (``make part-views``) come from the tree's database with propagated
clocks and placement parasitics.
