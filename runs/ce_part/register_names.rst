Register names in the rtl check
===============================

The rtl check of the sign-off command reads the partition's RTL flat and pairs
every flop of the final netlist with one RTL register by name. An RTL register
goes by every wire that carries its output, so ``inv_wdata[5]``,
``u_inverter.ram_wdata[5]`` and ``u_sequencer.inv_wdata[5]`` are one register,
and ``u_filter.g_engine[0].u_engine.arrive[5]`` is ``pipe[73]`` of the same
engine. The check prints the first of these names. Our synthesis names each
flop after the wire it drives, with Yosys' cell type appended
(``u_inverter/ram_wdata[69]$_DFF_P_``, ``arrive[15]$_DFF_P_``), and every such
name is one that the check knows. By name alone, each of the 15,455 flops of
run 13's routed netlist pairs with an RTL register.

Run 13's full sign-off run left the check open::

    fail registers: 1511 of 15844 registers' next states differ from the RTL: g_lane[0].u_lane.a_im_q[15], ...
    note: 259 registers of the RTL have no partner: u_filter.g_engine[0].u_engine.beat_pilot[1], ...
    unmatched registers g_lane[0].u_lane.a_im_q[15]
    only in the RTL: u_filter.g_engine[0].u_engine.arrive[5]
    only in the RTL: inv_wdata[5]

Merged flops
------------

The 259 registers without a partner are not misnamed flops. Synthesis merges
flops that hold the same value (opt_merge for flops with equal inputs, wreduce
for a flop whose input repeats the bit below it), and a merged flop can pair
with one of its registers only. The rest were removed as constant or unread.

.. list-table:: Run 13, RTL registers without a partner
   :header-rows: 1

   * - RTL registers
     - Count
     - In the netlist
   * - filter engines' ``pipe`` stages (``arrive`` is the last), the fields that the current and the following step share (tag, shift, operand A's source and negation, operand B's need, owner and power)
     - 120
     - merged into ``pipe_second`` and ``arrive_second``
   * - engines' ``queue[k][36]``, the operand's bit 15 below its sign bit 16
     - 20
     - merged into ``queue[k][37]``
   * - inverter's first RAM write word (``inv_wdata[0]`` to ``[63]``)
     - 64
     - merged into the second word, ``ram_wdata[64]`` to ``[127]``
   * - inverter's ``ram_we[1]``
     - 1
     - merged into ``ram_we[0]``
   * - inverter's lane operand bits (``inv_op``)
     - 28
     - merged into operand bits of equal value
   * - despreader's ``sample_re`` and ``sample_im`` bit 17 of each antenna
     - 16
     - merged into bit 16
   * - despreader's ``partial[0]``
     - 1
     - merged into ``first[0]``
   * - filter's ``slot_pilot`` bits 1 and 2 of each slot (printed as ``beat_pilot``)
     - 4
     - removed by the back end, since the engines read only bit 0
   * - updater's ``wide_q[k][0]``
     - 4
     - removed in synthesis
   * - ``u_pivot.seed_q[15]``
     - 1
     - tied high, listed under ``[[retimed]]``

The check is built to pair merged registers by their behaviour when names
leave them over, and it does so when it runs alone. We ran the rtl group by
itself on four databases of run 13, each copied to the ``odb`` path of
``signoff/ce_part.toml``::

    signoff run signoff/ce_part.toml --only rtl -j 4 --out build/signoff/rtl_run13final

On the routed database every item passed, and the group failed only on its
pending row, which nothing fails under any more::

    pass registers: 15771 of 16087 registers' next states proved equal to the RTL
    pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
    fail pending/*: nothing fails under the pending row ce_part:rtl: remove the row
    only in the RTL: u_filter.g_engine[0].u_engine.beat_pilot[1]
    only in the RTL: u_cov_update.wide_q[0][0]
    only in the RTL: u_inverter.u_pivot.seed_q[15]
    unmatched registers u_inverter.u_pivot.g_multiplier[0].carry[16]

The 98 unmatched points are the pivot multipliers' sum and carry rows behind
``seed_q[15]``. They rest on the random runs, as ``[[retimed]]`` allows. In the
full run the group's first comparison took about 42 minutes (the RTL read at
06:55, the optimised read at 07:37), and alone it took 3 minutes. We take it that
the pairing of merged registers did not finish while every group of the full
run shared the machine (``-j 8``), which left all of them without a partner.
This was not confirmed.

Keeping flops apart
-------------------

We also tried synthesis that never merges flops. The steps of Yosys'
``synth`` were written out in ``flow/common/synth.tcl``, every opt ran its
opt_merge with ``-keepdc``, which merges no flop without an initial value (none
has one here), and wreduce was kept off flops. The 250 merged registers then keep flops of their
own, and the check proves 42 more registers on the synthesized netlist. It
costs 250 flops (1.6%) for no change in the verdict, so the script is left as
it was.

.. list-table:: rtl check, run alone unless noted
   :header-rows: 1

   * - Netlist
     - Registers proved
     - Undecided, unmatched (random runs)
     - RTL registers without a partner
     - Flops, cells after synthesis
     - Check time
   * - run 13 routed, full sign-off run
     - 1,511 of 15,844 differ
     - 214, 1,511 (open)
     - 259
     - 15,479, 104,103
     - 2,837 s
   * - run 13 routed
     - 15,771 of 16,087
     - 218, 98
     - 9
     - 15,479, 104,103
     - 931 s
   * - run 13 after the tree (``4_cts.odb``)
     - 15,769 of 16,087
     - 220, 98
     - 9
     - 15,479, 104,103
     - 980 s
   * - run 13 after the floorplan (``2_floorplan.odb``)
     - 15,766 of 16,087
     - 223, 98
     - 9
     - 15,479, 104,103
     - 714 s
   * - run 13 synthesized (``1_synth.odb``)
     - 15,771 of 16,091
     - 222, 98
     - 5
     - 15,479, 104,103
     - 748 s
   * - synthesized, flops kept apart
     - 15,813 of 16,088
     - 177, 98
     - 5
     - 15,729, 103,913
     - 879 s

Cell area after synthesis is 17,695.3 um2 for run 13 and 17,728.0 um2 with
flops kept apart. The back end removes 24 unread flops (four ``slot_pilot``
bits, the lanes' tag bits 9 and 10 and ``res[89]``, ``res[90]``), which gives
the four extra registers without a partner after the floorplan.

The merged registers would pair at no cost in flops if the RTL held one
register for each value: ``pipe_second`` carrying only the fields that differ
from ``pipe``, one write word for both RAM ports of the inverter, 17-bit
despreader samples and ``partial`` without its copy of ``first[0]``. The RTL was
not changed.

No full sign-off run was made since run 13, so the full-run figure was not
repeated, and the synthesis with flops kept apart was not placed or routed.
``ce_top``, which shares the synthesis script, was not synthesized. The pending
row ``ce_part:rtl`` still stands, although nothing failed under it when the
group ran alone.
