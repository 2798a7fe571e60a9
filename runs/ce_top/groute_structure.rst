Top global route: where the estimates cross, and what the router saw
=====================================================================

The top's global route had not converged in runs g1 to g3
(runs/ce_top/top_route.rst). This record follows the cause through a trial
placement and four global-route probes, and the changes that came of them.
All of it rests on the partition views of this landing's partition (run 11,
the partition of run 10 with its estimate pins 0.288 um apart), written after
its placement (trial t1) or its clock tree (the probes), so the figures are
estimates.

Partition pins
--------------

The partition's 291 estimate pins now stand six M5 tracks apart, from 108.2
to 192.4 um of the 215.6 um spine edge, where they were two tracks apart in
28.6 um (``ESTIMATE_SLOTS`` in flow/ce_part/floorplan.py). The partition's
placement read -3.3 ps at SS (run 9: +0.3), its tree +4.9 ps setup and
+5.8 ps hold at FF, and its global route +13.1 ps and +8.6 ps (run 9: +10.1
and +8.0).

Trial t1: the collector in regions, repair buffers over the partitions
----------------------------------------------------------------------

Placement had put the collector's merge stages in the spine channel, next to
the estimate pins, so that the 286-bit chain ran east beside the pilot bus.
Trial t1 placed them in regions along the south strip (flow/ce_top/regions.py:
the stage registers by name and the logic that serves them alone, 8,203 cells
in four regions 20 um high under the columns). Its placement repair then put
10,855 buffers into 4,622 nets (4,595 slew and 821 load violations), and 1,857
of them, on estimate nets, were legalized into the column channels at the
middle of the south row: the partition drives each estimate pin with a
BUFx2, repair buffered the 230 um to the strip along a line over the
partition, and legalization moved those buffers to the nearest rows. Each
such net would have needed a detour of about 100 um, horizontal over a
partition, where the top has no horizontal layer.

Each estimate pin now has a BUFx6f next to it in the spine channel, fixed
before placement (flow/ce_top/pin_buffers.py, 2,320 buffers, at most 2.1 um
from their pins), and the same placement repair inserted 3,618 buffers where
t1 inserted 10,855.

Probes: M7 over the partitions
------------------------------

A global route of the placed top (the first placement with pin buffers,
``global_route -congestion_iterations 0``) gave::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2       3196001   592277    18.53%        9 /  0 /  25460
    M3       3983511   889707    22.33%        2 /  7 / 592496
    M7       1882193     5467     0.29%        0 /  1 /    630

and the guides took the estimate wires straight south over the partition on
M3, which the partition's abstract blocks. The router's own grid held all
nine M7 tracks of a gcell over ``u_part0`` as used, with no wire there. With
M8 in the routing range the same gcells had 6 of 9 tracks used, and M7's
resource more than doubled (1,882,193 to 4,247,862 at the 0.25 adjustment):
the router counts the highest routing layer as blocked over a macro whose
obstructions cover the layers below it. So every estimate wire had to
overflow somewhere, which is why g1 to g3 did not converge whatever the pin
spacing.

flow/ce_top/fastroute.tcl now puts M8 in the router's range with its whole
capacity taken away (adjustment 1.0, no guide on it; detailed routing keeps
M7 as its highest layer), and gives M7 no adjustment: over a partition the
router still holds back 5 of 9 tracks a gcell on its own. The first pass then
read::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2       3196001   575486    18.01%        9 /  0 /  10295
    M3       3983511   273625     6.87%        2 /  3 /  37866
    M4       3048474   352024    11.55%       13 /  0 /  13934
    M6       1907506   183900     9.64%       12 /  0 /  26962
    M7       5954233   641155    10.77%        1 /  2 /   2088
    Total   21038024  2115582    10.06%       37 /  7 /  93290

The rest of the overflow lay in the spine channel and in the gcells along the
partitions' spine edges, where the short nets from the estimate pins to
their buffers ran up to 30 um along the edge (the first version of the
buffer placement filled the nearest row first). That placement now takes the
nearest free site over six rows.
