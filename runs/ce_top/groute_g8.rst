Top global route g8: the tree keeps its rule, more room on M4 and M6
======================================================================

Route d3 (runs/ce_top/groute_capacity.rst) had two faults. Its H-tree and
trunk lost their double width and spacing for the global route and never got
them back, so the tree was laid at single width and the mean core_clk arrival
at the port registers read 1,032 ps at SS. And the spine channel's horizontal
demand stood a few percent above its tracks, so that g6 left 27,301 units of
overflow, which detailed routing turned into shorts with the partitions next
to the channel.

This run is on a rebuilt partition (run 13, the synthesis that keeps the
RTL's register names), whose outline grew a little, so the top's die is now
924.9 x 462.2 um (921.5 x 460.6 before) and its bumps moved with it
(signoff/ce_top.toml, power.sources).

Changes
-------

``flow/ce_top/fastroute.tcl``
   Every net still loses its non-default rule while ``global_route`` runs,
   but the rules are written back as soon as it returns, by the same trace
   that makes ``ce_part`` a block again. The route stage then runs
   ``flow/ce_top/restore_ndr.tcl``, which puts ``htree_wide`` on any
   ``htree_net*`` that has none, before detailed routing starts.

   M4 and M6 keep 90% of their tracks for the router (0.10 in place of the
   platform's 0.25). Their wires run straight along the channel with few cell
   pins to reach. M2, M3 and M5, which reach the pins, keep 0.25.

g7, stopped
   The first try kept ``htree_wide`` on the trunk and H-tree through the
   global route so that the router would reserve their tracks. With overflow
   left after its rounds, the router took the rule off three or four H-tree
   nets at a time and started its rounds again::

       [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: htree_net41
       [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: htree_net11
       [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: htree_net37

   It was stopped in its fourth set of rounds, after 55 minutes.

Global route g8
---------------

``make top-groute``, 10 rounds, 19 minutes of routing::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2       3231859   590051    18.26%        2 /  0 /   272
    M3       4047113   316320     7.82%        1 /  1 /     4
    M4       3500681   403843    11.54%        3 /  0 /   709
    M5       2990857    92186     3.08%        0 /  0 /     0
    M6       2506848   194551     7.76%        2 /  0 /  3347
    M7      10380920   792785     7.64%        1 /  0 /     9
    Total   26658278  2389736     8.96%        9 /  1 /  4341

    fastroute: 98 nets lose their rule for the global route
    fastroute: ce_part is a block again; 98 non-default rules restored
    restore_ndr: htree_wide kept on 69 nets, put back on 0:

.. list-table::
   :header-rows: 1

   * - Figure
     - g6
     - g8
   * - total overflow
     - 27,301
     - 4,341
   * - M6 overflow
     - 23,137
     - 3,347
   * - wirelength, um
     - 1,499,749
     - 1,461,812
   * - spine channel, mean horizontal tracks (M2, M4, M6)
     - 502
     - 498 (203, 176, 119)

Of the 3,697 gcells in the congestion report, 3,107 have no capacity on the
layer at all (3,118 units): single nets that the router ran sideways over a
partition, where M2 to M6 are blocked, between x = 200 and 550 um and
y = 150 and 350 um. The most frequent are the pilot spine's
``column_pil_tdata`` (346 gcells), scan repeater nets between the columns
(``scan_chain_7_31_repeater1_y`` 155, ``scan_chain_9_u_part4_in_repeater1_y``
141) and four H-tree nets (``htree_net41`` 98). The other 629 units lie in
the channel itself. The channel carries on average what it has, so what is
left is the peak in the middle columns, where the H-tree's splits, the
column stages and the scan hops between columns meet. It was not removed
before detailed routing.

Clock tree c15
--------------

The tree under g8 was built again on the new partition's views (``make
top-cts``, then ``make top-clocks``, runs/ce_top/clocks_c15.txt). With clock
wires estimated on M6 and M7 at SS::

    partition pins slow late: 367.9 to 368.8 ps, skew 0.9 ps
    partition flops slow late: 641.9 to 714.8 ps (pin plus 346 - 72 to 346 ps)
    all flops slow: insertion at most 746.7 ps, skew 245.8 ps, early to late 325.4 ps
    timing slow: setup WNS -43.3 ps, TNS -721.3 ps, hold WNS -6.1 ps

A dump of every top register's arrival from the same estimate (a scratch
script, not kept) splits the top's figure in two. The 65 lockup latches of
the scan chains arrive from 501.0 to 604.1 ps, and the 4,921 flops from 598.5
to 746.7 ps. The latest flops are 324 pilot spine registers of column 2, each
behind a balance buffer of its own at 746.5 ps, and the earliest are the
estimate collector's merge stages in the south strip at 598.5 to 604.8 ps.
Against the 595 ps limit and 100 ps of skew, both the partition pins (368 ps
plus the partition's 346 ps) and the top's spread are too late.

Nets over the partitions
------------------------

Three of the nets named above, read from g8's database (the spine channel
lies between y = 254.9 and 266.8 um, the first column channel between
x = 228.5 and 240.2 um):

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Load
   * - ``scan_chain_7_31_repeater1_y``
     - repeater at (238.5, 164.3), column channel, south row
     - pilot stage flop ``g_column[1].u_stage.entry_q[247]`` at (330.0, 256.9)
   * - ``scan_chain_9_u_part4_in_repeater1_y``
     - repeater at (347.7, 264.7), spine channel
     - repeater at (235.2, 298.8), column channel, north row
   * - ``htree_net41``
     - H-tree buffer at (463.3, 266.6)
     - H-tree buffer and balance buffer at (234.4, 261.2)

Each needs a horizontal leg along the spine channel of 90 to 230 um, and
where the channel was full the router laid the leg over a partition instead.
The scan hops between the pilot spine's flops in the channel and the
repeaters in the column channels add such legs to the channel's middle
columns; an order of the chains that keeps those hops short in x was not
tried.
