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
     - bench run passes bit-exact; the sweep misses (3.05 dB at 35 dB)
   * - DR-3
     - Memories start random or all ones, so slot 1 differs from the model and
       a negative diagonal reaches the LDL.
     - serious
     - covariance clear after reset and after BIST, RESTART flag, covariance
       access over the configuration bus
     - sign-off gate-level runs from random and all-ones starts, bench runs
       ``regs`` and ``resets``
     - bench runs pass; gate-level runs not yet made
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
       covariances still miss 1 dB above 25 dB on loaded REs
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
       pending or being taken
     - bench run ``random`` (ERROR response and consistent estimates)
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
