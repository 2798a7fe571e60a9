Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it, and a second time once the specification existed.
Each row below is a fault that was shown with a failing case, the fix taken
and the test or run that covers it. The status column says where the covering
test stands today.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - Two users and an interferer on one pilot all learn from the same
       ``S_0`` and converge to it, so both users get the same estimate, the
       interferer passes at gain 0.33, and noise is counted twice.
     - serious
     - per-slot LEARN flags (a user learns only while it holds its pilot
       alone), ``sigma^2 I`` removed from ``S``
     - model case and bench run ``learn`` against floating-point MMSE
     - bench run passes bit-exact; the model study passes only with the
       rule changes of the chapter Accuracy
   * - DR-2
     - One rank-1 user at 30 dB: a 16-bit explicit inverse keeps the signal
       part near 4 LSB and adds error at -21 dB against -39 dB.
     - serious
     - LDL factors with per-matrix and per-pivot exponents, substitution in
       the filter, and ``z`` at 20 bits
     - accuracy sweep 0 to 35 dB (chapter Accuracy), bench run ``highsnr``
     - bench run passes bit-exact; the sweep misses from 15 dB on the
       workload's load (7.05 dB at 15 dB) and at 35 dB with one user
       (3.05 dB)
   * - DR-3
     - Memories start random or all ones, so slot 1 differs from the model and
       a negative diagonal reaches the LDL.
     - serious
     - covariance clear after reset and after BIST, RESTART flag, covariance
       access over the configuration bus
     - sign-off gate-level runs from random and all-ones starts, bench runs
       ``regs`` and ``resets``
     - bench runs pass; sign-off's gate-level runs pass 24 of 24 on the
       partition (run 17 after its late ECO) and fail 9 tests from ones on
       the routed top d4 (``est_tvalid`` high in reset)
   * - DR-4
     - With sequential phases ``N_RE = 64`` needs 48,168 cycles.
     - moderate
     - filter each subband as it arrives
     - bench runs ``workload`` and ``workload64``, both within 40,000
     - fixed, 32,151 cycles in both
   * - DR-5
     - With test_clk stopped and TRST* low, a synchronously reset TAP comes up
       random and may start BIST, which overwrites the covariances.
     - serious
     - TAP, test-control and BIST-start flops reset asynchronously by
       ``tap_trst_n``, unscanned
     - four-state reset simulation with test_clk stopped
     - ``scripts/reset_sim.py`` passes on the synthesized netlists; to be
       repeated on the final ones
   * - DR-6
     - Column selectors switched by scan_en release columns at different times,
       so core_clk pulse counts differ by up to seven between columns.
     - serious
     - selectors on scan_mode only, test clock controller with one launch and
       one capture pulse to all columns
     - scan simulation on the final netlist (load, capture, unload)
     - not built yet
   * - DR-7
     - ``sigma^2 = 0`` with a rank-1 covariance gives a pivot of 0 or below,
       which the seed table cannot take, and a negative pivot inverts with the
       wrong sign and no flag.
     - serious
     - pivot clamp to a positive floor with ERR_PIVOT, ``sigma^2`` floor of
       4 LSB with ERR_SIGMA, both in the model
     - model case and bench run ``clamp``
     - fixed, bench run passes
   * - DR-8
     - A broadcast of slot N+1's ``sigma^2`` lands while slot N is still to be
       factored, and ``N_RE`` written mid-slot moves later subband boundaries.
     - moderate
     - shadow settings copied into the active set at a slot's first beat
     - bench run ``random`` with settings written during slots
     - fixed, bench run passes
   * - DR-9
     - Spine-edge pins planned on M6, a horizontal layer, cannot cross the
       horizontal spine edge.
     - serious
     - spine-edge pins on M5, side-edge scan pins on M4, supply pins on M6
     - floorplan check in CI, first placement
     - fixed, checked on the placed partition
   * - DR-10
     - About 2,100 SRAM hold buffers per partition were missing from the cell
       and area budgets.
     - moderate
     - ``LANES`` sized on the placed estimate with the buffers, room in the
       alleys
     - placed-cell count after clock tree and hold repair against 24,000
     - measured by ``scripts/check_cells.py``: 113,392 cells after the tree,
       6,804 of them hold buffers (missed, the partition is four times the
       plan)
   * - DR-11
     - With checkerboard bumps each VDD bump carries about 10.4 mA, which gives
       2.4 to 4.9% drop at the top against its 2.0% share.
     - moderate
     - top 2.5%, partition 0.5%, M8 and M9 meshes, bump sources on the M9
       straps under each whole pad
     - sign-off ir at both levels and the two IR scenario runs
     - not built yet

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-12
     - A user moves alone from pilot 0 to pilot 1. The factors made at the end
       of the slot come from the old map, so ``Q_1`` lacks the user's
       covariance and ``h`` saturates at about 3,000 times its size. With
       back-to-back slots the eight inverses can even mix two maps.
     - serious
     - the next SOS beat is accepted only after the update, the settings are
       taken then, and the factorization runs at the start of the slot from
       them
     - bench run ``random`` (maps change between slots), model case
     - fixed, bench run ``random`` passes
   * - DR-13
     - A truncating update ``R += (S - R) >> s`` loses about half an LSB per
       slot, so ``R`` settles ``2**s`` LSB low, noise pivots clamp, and a weak
       user's covariance never moves from its first estimate.
     - serious
     - dithered rounding from a modelled LFSR, ``s`` from 1 to 8
     - accuracy study with covariances learned over hundreds of slots at every
       ``s``
     - the drift is gone (within 0.6 noise variances), but learned
       covariances still miss 1 dB above 25 dB
   * - DR-14
     - After ``rst_n`` in mid-slot a partition takes the next beat as the first
       of a slot and stays misaligned for good, with no flag.
     - serious
     - SOS flag in ``pil_tuser``, and after reset a partition discards beats
       until it sees one
     - bench run ``resync``
     - fixed, bench run passes
   * - DR-15
     - A slot can take a half-written set of settings, or partitions can take
       different sets when a write lands between their first beats.
     - serious
     - COMMIT register, TAKE sampled once at group 0's SOS beat and sent with
       every group's SOS beat, shadow writes rejected while a commit is
       pending or until every partition has accepted its SOS beat with TAKE;
       a partition that has accepted its SOS beat refuses FACTOR_START, so
       it copies the settings within the access that meets the beat
     - bench runs ``random`` (ERROR response and consistent estimates) and
       ``commit`` (a partition that holds its SOS beat in the spine, and
       FACTOR swept across a partition's acceptance of its SOS beat)
     - fixed, bench run passes
   * - DR-16
     - The shift clocks have one of four phases to test_clk, and scan_out
       changes just after 7.5 ns, so no test_clk edge samples it safely.
     - serious
     - Johnson counter aligned to a sampled test_clk edge, scan_out retimed on
       shift_clk0 behind a lockup latch, scan ports timed against test_clk
     - scan shift simulation on the final netlist, shift-mode timing
     - not built yet
   * - DR-17
     - The fabric_clk scan flops get an uncontrolled number of 400 MHz edges in
       capture, or core_clk pulses on 2.5 ns paths, or no capture at all.
     - moderate
     - own gated branch of fabric_clk for those flops, and launch and capture
       pulses to one clock domain at a time
     - scan simulation with a capture in each domain
     - not built yet

Layout review
-------------

The layout review's one case was numbered DR-18 until the review at RTL
freeze took the numbers from DR-18 on; it is LR-1 here.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - LR-1
     - Each column's 582 estimate wires cross the south-row partition on
       M7, the top's only layer there. With the estimate pins 0.096 um apart
       in 28.6 um of the spine edge they met about 400 free M7 tracks, the
       merge stages, placed by wire length, stood in the spine channel beside
       the pilot bus, and repair buffers on the estimate nets were moved into
       the column channels. The top's global route did not converge.
     - serious
     - estimate pins 0.288 um apart; a fixed BUFx6f at each estimate pin in
       the spine channel; the merge stages in placement regions along the
       south row; M8 in the global router's range at no capacity, so that it
       counts M7 as free over a partition
     - top global route and detailed route (runs/ce_top/groute_structure.rst)
     - vertical overflow gone at global route; 107,598 units of horizontal
       overflow left on M6 along the spine edges (run g4)

Review at RTL freeze
--------------------

The first routed top (d4) and its sign-off run showed faults of the floorplan,
the clock plan and the power plan, which the revised plan answers
(doc/specification.rst, Floorplan, Clock tree and Budgets).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-18
     - Both rows' estimate buses (about 291 wires each) cross each south-row
       partition on M7. Where the router takes those tracks no M7 strap
       reaches the partition's M6 pins, and a 37 um band fed sideways along
       M6 drops about 6.4 mV against the partition's 3.15 mV.
     - serious
     - the top's M7 straps keep their pitch through the estimate bands on
       fixed tracks; the partition's IR runs take their sources at the
       crossings of that strap pattern with its M6 pins
     - both IR scenarios at both levels on the final databases, with the
       band's worst instance named
     - partition, final database (run 15 after its second ECO, lane grid,
       crossing sources): func 0.248% and 0.245%, shift 0.126% and 0.106%
       with the activity of a gate-level scan load; top f7 (placed, no tree):
       func 2.075% and 2.166%, shift 2.964% to 3.226%, over the top's 2.5%,
       and the sum up to 3.332% (runs/ir_scenarios.rst,
       runs/ir/drop_maps.rst); no final top database yet
   * - DR-19
     - Partition 7's clock pin lies about 1,050 um from the port; at 0.27 to
       0.30 ps/um the trunk, H-tree and selector take 324 to 357 ps with OCV,
       over the 310 ps share.
     - serious
     - split 595 ps as 330 top, 230 partition, 35 margin, with a
       double-width trunk inside the partition
     - insertion to every flop on the routed, extracted hierarchy by flat
       timing at SS
     - open: the partition tree reads 269.6 ps latest at SS on its final
       database (run 15 after its second ECO; the wide trunk is not seen by
       extraction); the top's partition pins read 436 to 444 ps extracted
       at global route f10 (runs/ce_top/tree_f8.rst)
   * - DR-20
     - A top flop clocked ahead of the H-tree shares about 50 ps of clock
       path with a partition flop; 5% OCV on the other 370 ps each side is
       about 37 ps against a 20 ps margin. The column-port hold misses of d4
       (-146 to -240 ps) fit this pattern.
     - serious
     - skew is the spread of late arrival over every flop; every top flop
       that exchanges data with a partition takes its clock from that
       partition's H-tree leaf
     - flat timing hold at FF on every column port; the skew script over all
       flops
     - open: the top flops are not yet clocked from the partition
       leaves; no routed top with the structure
   * - DR-21
     - 8 x 108,000 + 14,000 is about 878,000 placed cells against the
       requirements' 206,000.
     - serious
     - none before release 1.0; the planned size is corrected to the
       measured one (doc/specification.rst, Sizes)
     - scripts/check_cells.py against 108,000 placed; the README states the
       size against the requirements' estimate
     - check_cells.py passes at 108,000 (108,408 placed in run 14,
       108,131 in run 15); README states the size
   * - DR-22
     - The outline's sums did not add up (925.6 um of columns and channels
       in a 924.9 um die).
     - moderate
     - the plan states the real margins and areas; die-area goals of 39,500
       and 431,000 um2
     - flow/ce_top/floorplan.py --check (column channels at most 12 um,
       spine at most 20 um), sign-off goals
     - passes: channels 11.664 um, spine 18.360 um (floorplan.py --check,
       top run f18); die areas 39,269 and 427,530 um2 within the goals
       (signoff --only placement,goals)
   * - DR-23
     - Column 0's pilot stage (about 360 um2 of cells) had only 320 um2 of
       channel over its pins (27 um of edge); stage regions of 470 um2 gave
       42,414 units of overflow (g12).
     - serious
     - ``pil_`` pins at 0.288 um over about 79 um of the spine edge, each stage
       a row over them
     - placed density over each stage; scripts/spine_cut.py on the first
       global route after the change
     - passes at placement: with each stage packed as rows over its pins
       (flow/ce_top/pilot_rows.tcl, top run s3) spine_cut.py reads at most
       356 nets (62.5%) at every cut, against 433 to 650 at the column cuts
       of f5 and f7 (runs/ce_top/pilot_rows.rst); not yet on a global
       route

Floorplan rework review
-----------------------

The revised floorplan, clock tree and grid were worked through once more from
the requirements and the revised plan alone, before the first global route of
the rework. Its cases, with figures from the kit's technology LEF, wire RC and
SS libraries:

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Case
     - Verdict
     - Fix taken
     - Status
   * - R-1
     - Spine tracks: about 305 of the channel's horizontal tracks at any cut
       (275 pilot bits, clocks, stage controls), 54% of 570 counting half of
       M2, 70% of M4 and M6 alone
     - at risk
     - scripts/spine_cut.py counts the placed spine before global route
       against 75%
     - passes at placement in s3: 1 to 356 nets at every cut (62.5% at
       most), after misses of 433 to 650 at the column cuts of f5 and f7
       (runs/ce_top/pilot_rows.rst)
   * - R-2
     - An unbuffered 228 um pilot hop has over 400 ps of slew on M2 and 320
       to 390 ps on M4 behind an x2 flop
     - fails on M2
     - placement's repair sees the top's long wires at M4 to M7 resistance
       (flow/ce_top/parasitics.tcl) and buffers or sizes what still misses
     - s3: 3,202 repeaters on 786 hops, at most 5 in a row, worst hop slew
       153.5 ps at placement (f7: 453.4 ps); slew after global route not
       yet read
   * - R-3
     - A column channel carries about 290 of its 749 vertical tracks
     - holds
     -
     - not measured
   * - R-4
     - 582 estimate wires take 49% of the free M7 tracks over a south-row
       partition; the pins stand 4.5 M7 tracks apart, so each needs a short
       jog
     - holds
     - the plan's wording corrected
     - no change needed
   * - R-5
     - 0.12 um M5 straps fit only centred between two stream pins
     - at risk
     - the straps end at the core edge, 2.16 um inside the pins, which the
       pins' wires reach on M4 and M6
     - run 15 routed with 0 violations (runs/ce_part/run15.rst)
   * - R-6
     - The control pins might face pilot RAM 0 if it reached above half the
       height
     - at risk
     - the RAM is 84 um tall and ends at 86.2 um, below the band's start at
       90.7 um
     - holds (scripts/check_floorplan.py on the placed partition)
   * - R-7
     - A pilot stage fits over its pins' span at 36 to 38% density
     - holds
     - stage regions of 83.7 x 9.7 um (flow/ce_top/floorplan.py)
     - stage regions at 36% to 47% with their repair buffers (f4)
   * - R-8
     - Twice the minimum width is not in the width tables of M5, M6 or M7
     - fails
     - partition trunk at 0.12 um on M5 and 0.16 um on M6 with 0.072 um
       spacing; the top's tree rule taken to the same legal widths
     - both rules changed; run 15 routed with 0 router violations, but the
       full sign-off run of its final database finds 46 spacing markers
       between the trunk and signal wires 0.024 um from it (the ECO routed
       every signal net beside the kept trunk, runs/ce_part/signoff_r15.rst);
       the top not yet routed
   * - R-9
     - 1,073 um from the port to partition 7's pin takes 362 to 427 ps with
       the selector and OCV, over the 330 ps share
     - fails
     - fixed trunk and H-tree of 0.16 um wire with repeaters every 240
       um (flow/ce_top/htree.tcl)
     - open: 352 ps to the partition pins in the estimate, 416 ps
       extracted after a global route on the earlier floorplan
   * - R-10
     - 230 ps from the partition pin over 290 um needs SLVT cells and few
       levels
     - at risk
     - SLVT tree buffers and gates, wide trunk
     - open: 269.6 ps at SS on the final database (268.7 ps routed, 251.7
       ps at global route)
   * - R-11
     - The capture-pulse registers, clocked ahead of the taps, would alone
       spread the skew by 230 ps
     - fails as written
     - the skew window leaves them out (doc/specification.rst, Budgets);
       scripts/flat_timing.tcl already did
     - closed by the plan's wording
   * - R-12
     - At 158 mW a partition is at 4 W/mm2; M7 joins every 21 um or less
       are needed for 3.15 mV
     - at risk
     - lane grid with M5 pairs every 1.35 um over the lanes, M6 every
       2.7 um; the top's M7 every 10.368 um
     - both scenarios within 0.5% on the final database: func 0.248%,
       shift 0.126% with the measured shift activity (runs/ir_scenarios.rst)
   * - R-13
     - Without M7 straps over a 37 to 84 um estimate band the M6 pins would
       drop 10.8 to 41.5 mV
     - holds as planned
     - the top's M7 straps keep their pitch over the partitions
     - the top grid keeps the straps over every partition (flow/ce_top/pdn.tcl)
   * - R-14
     - A driver that just passes 320 ps at the partition pin reaches about
       332 ps at the merge stage
     - at risk
     - 250 ps maximum transition on the estimate outputs
       (constraints/ce_part/common.sdc)
     - in run 15's constraints; top slew at the merge stages not yet read
   * - R-15
     - Output budgets counted from the partition pin leave 135 ps after
       230 ps of clock
     - does not apply
     - the port budgets count from the mean clock arrival at the registers
       (at_mean_arrival in constraints/ce_part/common.sdc)
     - run 15 at global route: +14.5 ps setup at SS, ports included
   * - R-16
     - A column port reaches its north partition's pins in about 255 ps with
       buffers in the channel
     - holds
     -
     - not measured
   * - R-17
     - 4 x 216.432 + 3 x 11.664 + 2 x 12.096 = 924.912 um; the areas sit
       0.59% and 0.81% under the goals
     - holds
     - the plan's margins corrected to the built ones
     - holds (flow/ce_top/floorplan.py log)

