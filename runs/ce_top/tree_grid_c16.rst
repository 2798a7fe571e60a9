Top tree c16 and grid g10: a wider H-tree and the channels' outer rails
=======================================================================

Both levels were rebuilt from committed files on a new machine. The
partition's run 13 came out as before (after its tree setup +1.3 ps at SS,
hold -0.2 ps at FF, latest flop 351.6 ps; after global route +14.0 ps and
+8.7 ps, no overflow), and the top was placed, stitched and treed on its
views after the tree.

H-tree width
------------

The trunk's stages are bound by their wires. On tree c15 each 360 um stage
of BUFx16f took 104 to 109 ps at SS, which left the partition pins at
368 ps. The estimate of ``make top-htree`` on the placed top, with the
clock wires as M6 and M7 and the resistance divided by the rule's width,
gave for the first partition pin:

.. list-table::
   :header-rows: 1

   * - Stage pitch
     - Width
     - Pin at SS (ps)
   * - 360 um
     - 2x
     - 371.6
   * - 240 um
     - 2x
     - 357.8
   * - 180 um
     - 2x
     - 366.8
   * - 240 um
     - 4x
     - 294.2
   * - 360 um
     - 4x
     - 291.1
   * - 360 um
     - 6x
     - 264.4

Shorter stages gain little because each extra buffer brings its own delay.
The rule ``htree_wide`` is now four times the width with twice the spacing
(``flow/ce_top/clock.mk``). Six times was left out because the estimate
keeps the single width's capacitance per um, which a wider wire does not
have, and only extraction on a routed top can tell how much of the gain is
real. The tree's settings moved from ``config.mk`` into ``clock.mk``, which
only the tree stage reads, so that the next change of them restarts the top
at its tree and not at synthesis.

Tree c16 (``make top-clocks``, runs/ce_top/clocks_c16.txt), clock wires as
M6 and M7 at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - c15
     - c16
   * - partition pins
     - 367.9 to 368.8 ps
     - 288.7 to 289.2 ps
   * - latest flop (limit 595 ps)
     - 746.7 ps
     - 649.5 ps
   * - skew over all flops (limit 100 ps)
     - 245.8 ps
     - 227.9 ps
   * - setup WNS, SS
     - -43.3 ps
     - -19.7 ps
   * - hold WNS, FF
     - -14.1 ps
     - -2.1 ps

The partition's own tree (346 ps from its pin to its latest flop at SS,
274 ps to its earliest) now decides most of the insertion, and the top's
flops still spread from 421.6 to 649.5 ps behind the taps.

Channel rails cut off
---------------------

The top's IR run on the tree of g9 (c15's settings, rebuilt here, halo
1.08 um) read 13.70% on VSS in func and 46.78% in shift, against 9.13% and
5.20% on VDD.
Both worst pins were top cells in the spine channel (``wire2599`` at
(540.9, 265.7) um, 294.7 mV in shift). The grid showed why. The macro grid
of the partitions had a halo of 1.08 um, the rows' own keep-out, and pdngen
keeps the core grid's straps out of that halo. The M5 straps of the channel
therefore ended at the last rail inside it (VSS straps from 256.477 to
265.163 um), and the channel's outermost rails, VSS at 255.96 and 265.68 um,
met no strap at all. Cells on them took their VSS along 100 um or more of
18 nm M1 and M2.

``flow/ce_top/pdn.tcl`` gives the partitions' grid a halo of 0.54 um. The
VSS straps now run from 255.937 to 265.703 um and cover both rails. The grid
also gains a VDD strap on M6 at the channel's south edge (255.633 to
255.921 um), which a halo of 0.81 um keeps as well.

``python3 scripts/ir_scenarios.py top --part-results build/ir/ce_part.json``
(partition figures from run 13 after global route):

.. list-table::
   :header-rows: 1

   * - Scenario, rail
     - Halo 1.08 um
     - Halo 0.54 um
   * - func, VDD
     - 9.126%
     - 9.126%
   * - func, VSS
     - 13.703%
     - 7.237%
   * - shift column 0, VDD
     - 5.204%
     - 5.202%
   * - shift column 0, VSS
     - 46.780%
     - 4.369%

With the fault gone, every worst pin is a partition's own terminal, where
psm joins the partition's current to the centre of each of its 33 M6 supply
pins. The current then runs along each pin strap to the top's M7 straps,
which a partition that draws its current over its whole area does not do,
so these figures include a share of the partitions' own pin straps. The top's
cells alone read 18.35 mV (2.91%) on VDD and 18.68 mV (2.97%) on VSS in func,
at H-tree buffers in the spine channel, still over the 2.5% share. The script
had also counted the partitions' pin buffers (``u_part5_est_tdata_*``) as
partition pins; it now counts only the partition instances.

Global route g10
----------------

``make top-groute`` on tree c16 and the new grid, ten rounds, 13 minutes of
routing::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2       3231058   598549    18.52%        2 /  0 /   376
    M3       4043441   315156     7.79%        1 /  1 /     2
    M4       3499627   394847    11.28%        3 /  0 /   714
    M5       2985426    90531     3.03%        0 /  0 /     0
    M6       2489953   190177     7.64%        3 /  0 /  4453
    M7      10386748   790347     7.61%        1 /  0 /     8
    Total   26636253  2379607     8.93%       10 /  1 /  5553

Against g8 (4,341 units, 3,347 on M6) the overflow rose by 1,212 units,
1,106 of them on M6. The rule of the H-tree is off during global routing,
so the rise comes from the channel's added M6 strap. g9, the same top on
c15's tree with the grid of the earlier halo, repeated g8 exactly.

Not run
-------

No detailed route of the top was started in this run, because the
partition's detailed route held 33 GB of the 47 GB machine. The wider
H-tree's gain is an estimate until the top is routed and extracted.
