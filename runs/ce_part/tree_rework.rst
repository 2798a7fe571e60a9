Partition clock tree rework
===========================

The partition's clock enters at ``clk``, in the middle of the spine edge, and
reaches 15,455 scan flops, four SRAMs and the clock gates that synthesis put
in front of 13,074 of the flops. The tree stage (``make part-cts``) splits the
gates, has TritonCTS build a BUFx12f tree, moves the root (BUFx24) to the pin,
hangs the SRAM clock pins on the tree, evens the branches out with BUFx4
buffers and repairs setup and hold. Runs t1 to t4 below are that stage on the
placed and stitched database of run 13. Every figure is from the stage's own
reports (``part_tree_reports``), with placement parasitics, so run 13 is
measured again on its tree database rather than quoted from its routed one.

Cause
-----

In run 13 a gate hung on a leaf of the main tree like a flop, and TritonCTS
then built a tree of two BUFx12 levels under each gate. A gated flop thus saw
the leaf, the gate and two more buffers, about 75 ps more than a free flop on
the same leaf. The balance then lifted the free flops to the gated ones,
so the latest flop took five BUFx4 in a row::

    10   35.4   43.1   47.0  193.6 ^ clkbuf_4_10_0_clk/Y (BUFx12_ASAP7_75t_SL)
     1    0.9   13.3   32.5  226.1 ^ clock_balance_1353_buf/Y (BUFx4_ASAP7_75t_SL)
     1    0.8   11.2   22.7  248.8 ^ clock_balance_206_buf/Y (BUFx4_ASAP7_75t_SL)
     1    1.0   11.6   22.4  271.3 ^ clock_balance_207_buf/Y (BUFx4_ASAP7_75t_SL)
     1    1.4   12.4   23.1  294.4 ^ clock_balance_208_buf/Y (BUFx4_ASAP7_75t_SL)
    21   21.4   28.1   30.0  324.3 ^ clkbuf_leaf_152_clk/Y (BUFx12_ASAP7_75t_SL)
     1    0.6   11.5   27.3  351.6 ^ clock_balance_2890_buf/Y (BUFx4_ASAP7_75t_SL)

    clock balance: round 0, registers 195.4 to 345.7 ps at slow, 753 buffers

Fix
---

Gates and free flops now make up one last stage of the tree, so every flop
sits at the same depth:

#. Each gate is split by location until it has at most 16 flops within
   20 um, becomes ICGx5 and moves to the middle of its flops. The free flops
   are grouped the same way behind one BUFx8 a group (``clock_group_*``).
   The span matters as much as the count. With 32 flops and no span (run t1),
   some gates of the inverter's register file reached across 130 um and gave
   136 ps of clock-pin slew at SS.
#. TritonCTS is told to skip the nets of the gates and groups
   (``cts::set_skip_clock_nets``), so it clusters the 1,638 gates and group
   buffers as its sinks and puts nothing under them.
#. After the tree, the group buffers are sized to their load (BUFx8, BUFx10
   or BUFx12f at 12 and 24 fF). The SRAM clock buffers are fed from the net
   of the nearest group buffer.
#. The balance no longer enters a net that drives flops only. In run t2 it
   put a BUFx4 at single flops behind slow gates, where it took 35 ps instead
   of 22 and pushed the latest flop 12 ps past its own target. Its step is
   now 27 ps, just under the 28 ps that its buffers took on average in t2.

Two changes of run t3 were dropped again. Gates with more than 12 fF became
ICGx5p33DC or ICGx8DC, and tree buffers with more than 40 ps of slew became
BUFx24. The large gates have 5.9 fF inputs and BUFx24 has 30 ps of intrinsic
delay, so the leaves got slower by more than the gates gained (latest flop
284.1 ps against 284.6 ps in t2).

After the fix the latest flop's path at SS is::

     2   30.3   18.2   28.4   41.7 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
     2   12.4   21.6   61.0  102.7 ^ clkbuf_1_0_0_clk/Y (BUFx12f_ASAP7_75t_SL)
     4   19.9   26.2   23.6  126.3 ^ clkbuf_2_0_0_clk/Y (BUFx12f_ASAP7_75t_SL)
     8   38.6   44.8   38.1  164.4 ^ clkbuf_4_1_0_clk/Y (BUFx12f_ASAP7_75t_SL)
     1    2.4   16.6   40.4  204.7 ^ clock_balance_77_buf/Y (BUFx4_ASAP7_75t_SL)
     9   27.2   31.6   25.9  230.6 ^ clkbuf_leaf_2_clk/Y (BUFx12f_ASAP7_75t_SL)
    13   10.4   29.4   34.2  264.8 ^ u_cov_update/_16265__split195/GCLK (ICGx5_ASAP7_75t_SL)
                29.8    2.1  266.9 ^ u_cov_update/wide_q[3][16]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

    clock balance: round 0, registers 229.5 to 267.5 ps at slow, 82 buffers

Results
-------

Latest and earliest are the late and early arrivals at the flops' clock pins,
so the spread includes the 5% derates (about 25 ps at these latencies). The
latest gate output is read from the same timing. Setup is func at SS and hold
func at FF, both after the stage's own repair.

.. list-table:: Tree stage, placement parasitics
   :header-rows: 1

   * - Figure
     - Run 13
     - t2
     - t4
   * - Latest flop at SS (ps)
     - 351.6
     - 284.6
     - 266.9
   * - Earliest flop at SS (ps)
     - 278.9
     - 212.0
     - 203.8
   * - Spread at SS (ps)
     - 72.7
     - 72.6
     - 63.1
   * - Latest gate output at SS (ps)
     - 307.5
     - 275.0
     - 266.2
   * - Clock-pin slew at TT (ps)
     - 61.5
     - 50.8
     - 33.9
   * - Setup WNS, func at SS (ps)
     - +1.3
     - +0.4
     - +8.6
   * - Hold WNS, func at FF (ps)
     - -0.2
     - +4.0
     - +6.6
   * - Clock gates, group buffers
     - 344, none
     - 1,009, 186
     - 1,348, 290
   * - Balance buffers
     - 3,421
     - 1,586
     - 209
   * - Hold buffers
     - 7,708
     - 5,417
     - 5,001
   * - Cells at the stage's last placement
     - 115,263
     - 109,091
     - 107,802

The SRAM clock pins arrive 4 to 9 ps after the flops' mean at SS in t4. The
scan check traced all 15,455 flops in their 8 chains after the tree.

Open
----

The aim of 250 ps for the latest flop and 50 ps of spread is not reached.
Most of what is left sits above the leaves. The root at the pin drives
150 um of M5 to the two level-1 buffers, which takes 61 ps, and each of the
16 buffers of the last H-tree level drives 8 to 12 leaves over 64 to 92 um,
with 44 to 60 ps of slew. The leaves' outputs therefore range from 198 to
228 ps, and the balance lifts the early ones to the latest. By the library
tables a repeater in the root net would cost about as much as the wire it
splits, so we did not try one. Wider wires or a non-default rule on the upper
levels would only show after routing, since the estimates put every clock
net on M5. Smaller regions at the last H-tree level are the next thing to
try.

Not run on t4 itself: global and detailed routing, extraction and the
routed clock figures, sign-off, and a check that the netlist with 1,123 gate
copies and 290 group buffers equals the synthesised one. Run 14 then took
this tree through routing (runs/ce_part/route.rst), and its sign-off run's
equiv group passed. ``clock_gate_split.tcl`` and ``clock_balance.tcl`` were
not among the tree stage's inputs in ``rules.mk`` during these runs; they
are now, at both levels.
