Scan chains
===========

The top has 16 scan chains, ``scan_in[c]`` to ``scan_out[c]``. Chain ``c``
starts with a share of the top's own flops, then runs through chain ``c mod 8``
of the four partitions of its row, west to east (partitions 0 to 3 for chains
0 to 7, partitions 4 to 7 for chains 8 to 15), and ends in a retiming flop on
shift_clk0 in front of ``scan_out[c]``. The top's shares are sized so that all
16 chains have the same length to within one flop.

Every top flop is a scan flop except those of the clock controller (reset
synchronizers, shift counter, test clock controller and clock selectors) and
of the TAP (with its test-control and BIST-start bits). The fabric_clk flops of
the AHB slave sit together in the middle of one chain's top share, and never
at its start, because ``scan_in`` is timed from test_clk and the timer clocks
that branch every 2.5 ns.

A lockup latch sits at every change of clock along a chain, clocked by the
launching side: after each partition, on its column's shift clock, and on both
sides of the fabric_clk flops. These are ``DLLx1``, transparent while their
clock is low, except the last one of each chain. That one sits between
column 3 and the retiming flop, which shifts 2.5 ns later on shift_clk0 at the
start of the next period, so it is a ``DHLx1``, transparent while shift_clk3 is
high. A ``DLLx1`` there would still hold the old bit at that edge and add a
stage. Latches hold no bit of their own, so they take no position in a chain.
The top's share and the first partition both shift on shift_clk0 and need
none. ASAP7 scan flops have only ``QN``, so the data inverts at every flop.

The flow writes the chains in ``build/ce_top/scan/ce_top_chains.txt`` when it
stitches them (``make top-scan``), and checks the netlist against that file
after stitching and after the clock tree.

Chain file
----------

The file is plain text with one record a line. A line that starts with ``#``
is a comment, except for the ``# segment`` and ``# latch`` records below,
which have a fixed form. Every other line is a position of a chain, in the
form of the partition's own chain file, so a reader of that file also reads
this one. Instance names are those of the final netlist, with a partition's
cells prefixed by the partition instance and a slash.

.. list-table::
   :header-rows: 1

   * - Record
     - Fields
     - Meaning
   * - ``C P PARITY INSTANCE``
     - chain, position, parity, instance
     - The flop at position ``P`` of chain ``C``. Position 0 is the first flop
       after ``scan_in``, and the last position is the retiming flop, which
       drives ``scan_out``. ``PARITY`` is the number of inversions, modulo 2,
       between ``scan_in`` and the bit that the flop stores.
   * - ``# segment C FIRST LAST CELLS CLOCK``
     - chain, first and last position, owner, shift clock
     - A run of positions owned by ``top``, a partition instance (such as
       ``u_part2``) or ``retime``, and the clock it shifts on. A note in
       parentheses may follow.
   * - ``# latch C AFTER INSTANCE CLOCK``
     - chain, position, instance, clock
     - A lockup latch between positions ``AFTER`` and ``AFTER + 1``, and the
       shift clock that opens it.
   * - ``# chain C: ...``
     - free text
     - Length, latch count and whether ``scan_out[c]`` is inverted
       (the parity of the length).

The tester loads chain ``c`` by applying, at the k-th shift (counted from 0),
the bit meant for the flop at position ``L - 1 - k``, where ``L`` is the chain's
length, inverted where that flop's parity is 1. A bit read on ``scan_out[c]``
after the k-th shift is the content of position ``L - 1 - k``, inverted where the
parity of that flop differs from the parity of ``L``. For example, chain 3 of
the run on the placed top reads

.. code-block:: text

   # segment 3 0 311 top shift_clk0 (103 on fabric_clk)
   # segment 3 312 2246 u_part0 shift_clk0 (chain 3)
   # latch 3 2246 scan_lockup_3_0 shift_clk0
   3 0 0 u_pilot_spine.g_column\[0\].u_stage.entry_q\[487\]$_DFFE_PP_
   3 1 1 g_column\[0\].u_column_port.part_rst_n$_DFF_P_
   3 8052 0 scan_retime_3

so its length is 8,053. After 8,053 shifts the first bit applied sits in
``scan_retime_3``, the last one sits as applied in ``entry_q[487]``, and the one
before it sits inverted in ``part_rst_n``. The latch after position 2,246 sits
between the last cell of ``u_part0`` and the first of ``u_part1``.

Shift timing
------------

The hops between chain cells are hold paths. Column ``k`` shifts 2.5 ns after
column ``k - 1``, so without a latch the next partition would take the bit that
the previous one had just launched. The latch keeps the old bit for the 5 ns
that the launching phase is high, which leaves about 2.5 ns of hold margin
at the next column. Note that the timer sees a hop without its latch as a
2.5 ns setup path and passes it, so the latches are checked on the netlist
and not by timing. The retiming flop sits beside the last latch and drives the
long wire to the south edge, so that the core_clk path from column 3 in func
and capture stays short. Each hop's hold slack at the fast corner in shift mode
(``constraints/ce_top/shift.sdc``) is checked twice. After stitching, the hops
within one clock are timed (``build/ce_top/scan/placed/hops.csv``). The hops
between two clocks (lockup hops, the ``scan_out`` hops and the hops into the
partitions) depend on the shift phases' tree, so they are timed in the tree
stage on the tree's clocks (``build/ce_top/scan/cts/hops.csv``), as sign-off
times them. With ideal clocks the ``scan_out`` hops read -129.6 ps on run f7,
and +369.3 ps on f8's tree. A hop must have positive slack, and a hop with no
hold check fails.

Hand-off chain description
--------------------------

A release hands each level's chains to the pattern generator as a chain
description, ``build/handoff/ce_part/ce_part_scan.txt`` and
``build/handoff/ce_top/ce_top_scan.txt`` (``make handoff-scan``). Unlike the
chain file, which the stitching step writes from its own plan, the
description is traced from the final database by
``scripts/handoff/scan_chains.py``. It starts at ``scan_in[c]``, follows the
net through buffers and inverters to the next scan input (a scan flop's
``SI``, a lockup latch's ``D``, a partition's ``scan_in`` or the retiming
flop's ``D``), and goes on from the flop's ``QN`` until the chain reaches
``scan_out[c]``. The shift clock of every cell is found by following its
clock pin back through the clock buffers, the clock gates and the column
selectors (their shift input) to a shift phase or a clock port. The top's
description takes the partition's chains from the partition's own
description, so the partition is always traced first.

The description keeps the records of the chain file, so a reader of one
reads the other, and adds fixed forms for what was free text there. Every
line is one record:

.. list-table::
   :header-rows: 1

   * - Record
     - Fields
     - Meaning
   * - ``# format astorga-ce scan description 1``
     - version
     - Must be present. A reader rejects a file without it.
   * - ``# design NAME, N chains``
     - design, chain count
     - ``ce_part`` with 8 chains or ``ce_top`` with 16.
   * - ``# shift PORT VALUE``
     - port, constant
     - A port held at a constant through the shift, taken from the case
       analysis of the level's ``shift.sdc`` (``scan_mode 1`` and ``scan_en 1``,
       and ``mbist_en 0`` at the partition).
   * - ``# chain C SCAN_IN SCAN_OUT LENGTH LATCHES INVERTED``
     - chain, ports, cell count, latch count, 0 or 1
     - ``INVERTED`` is 1 where ``scan_out[c]`` gives the complement of the
       bit that entered ``scan_in[c]`` ``LENGTH`` shifts earlier.
   * - ``# segment C FIRST LAST OWNER CLOCK``
     - chain, positions, owner, shift clock
     - A run of positions with one owner and one clock. ``OWNER`` is ``top``,
       ``retime``, a partition instance (``u_part2``) or, in the partition's
       own file, ``ce_part``. ``CLOCK`` is a shift phase (``shift_clk0`` to
       ``shift_clk3``), ``fabric_clk``, or ``clk`` at the partition. A
       partition's segment ends in ``(chain K)``, its own chain that the
       segment runs through.
   * - ``# latch C AFTER INSTANCE CLOCK``
     - chain, position, instance, clock
     - As in the chain file: a lockup latch between positions ``AFTER`` and
       ``AFTER + 1``, opened by ``CLOCK``.
   * - ``C P PARITY INSTANCE``
     - chain, position, parity, instance
     - As in the chain file. A partition's cells carry its instance name and
       a slash, and their parity counts from the top's ``scan_in[c]``.

Each chain's records come together, in the order chain, segments, latches
and positions. Unlike the chain file, the top share of a chain with the
fabric_clk flops is split into three segments, so that every segment has a
single clock. For chain 3 of the routed top d4 this gives

.. code-block:: text

   # chain 3 scan_in[3] scan_out[3] 8042 6 0
   # segment 3 0 104 top shift_clk0
   # segment 3 105 207 top fabric_clk
   # segment 3 208 312 top shift_clk0
   # segment 3 313 2244 u_part0 shift_clk0 (chain 3)
   ...
   # segment 3 8041 8041 retime shift_clk0
   # latch 3 104 scan_lockup_3_to_fabric shift_clk0
   # latch 3 207 scan_lockup_3_from_fabric fabric_clk

The loading and unloading rules of the chain file apply unchanged.

Three checks must pass before a description is handed off. The first,
``scan_chains.py verify``, reads the file alone: the chain records cover
chains 0 to N-1 on their own ports, every length equals the positions
listed, no cell sits in two chains, the segments cover each chain in order,
every latch sits at the end of a segment and on its clock, every change of
clock has a latch, and in the top's file every partition segment equals the
named chain of the partition's description. The other two are the flow's
own tracers, ``flow/common/scan_check.py`` on the partition's database and
``flow/ce_top/scan_check.py`` on the top's, which trace the database again
and compare the order, parity and latches with the description.
