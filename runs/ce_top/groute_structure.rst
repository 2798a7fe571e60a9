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

Placement p9 and tree c14
-------------------------

With the pin buffers, the collector regions and the test clock controller's
region at the middle of the spine, placement's repair ended at +0.2 ps, and
``make top-modes`` read +0.4 ps setup at SS in func, capture and mbist and
+515.7 ps in shift. The partition views are those of run 11's tree.

The tree step (``make top-cts``) hung the capture request's synchronizer and
the capture pulse registers on ``htree_capture``, a buffer of the top's branch
at the middle of the spine, and the core reset synchronizer alone stayed on
the ungated line. Its repair inserted 4,133 hold buffers and ended at
-33.8 ps setup and -48.7 ps hold; ``make top-clocks`` then read, with clock
wires estimated on M6 and M7::

    partition pins slow late: 367.3 to 367.7 ps, skew 0.4 ps
    top flops (4986) slow late: min 499.0 mean 659.8 max 728.1 ps, spread 229.1 ps
    test clock controller registers ahead of the taps (5) slow late: 259.8 to 259.9 ps, left out below
    all flops slow: insertion at most 728.1 ps, skew 229.1 ps, early to late 307.5 ps
    timing slow: setup WNS -43.6 ps, TNS -68.0 ps, hold WNS -17.6 ps
    timing fast: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -17.0 ps

against -203.6 ps setup and -178.2 ps hold in c13: the path from the capture
pulse register to the column capture gates, c13's worst, is gone. The five
registers on ``htree_capture`` sit 108 ps ahead of the partition pins on
purpose, and the skew figure leaves them out (with them it would be
468.3 ps); both limits are missed either way.

Global route g4 and g5
----------------------

Run g4 took the tree's database through 10 rounds of overflow repair. After
nine rounds the router took the double-width rule off five H-tree nets
(GRT-0273) and started its rounds again, and again after the next ten; the
rules are now taken off every net before routing (flow/ce_top/fastroute.tcl).
Its route ended with::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2       3176969   725504    22.84%        5 /  0 /  10034
    M3       3983511   567054    14.24%        2 /  2 /     22
    M4       3048538   417465    13.69%        5 /  0 /   8484
    M5       2948299   246200     8.35%        1 /  1 /     21
    M6       1907506   277653    14.56%        6 /  0 /  88957
    M7       5954233   525145     8.82%        1 /  1 /     80
    Total   21019056  2759021    13.13%       20 /  4 / 107598

The vertical overflow is gone; what is left runs horizontally on M6, in the
gcells along the partitions' spine edges (10,700 units over the partitions'
edges, 2,142 in the spine channel in the congestion report), where the
estimate, pilot and buffer nets reach their pins. g4's repair_design on
global-route parasitics had done 23,000 of 44,000 nets after 25 minutes and
was stopped; g5 repeats the route without the repairs (``GROUTE_SKIP_REPAIR``),
which are left to the routed database.

Detailed route d1: M8 left in the range
---------------------------------------

g5 gave the same route as g4 (18 minutes, the same overflow to the unit),
and ``make top-route`` started the detailed route on ten threads, capped at
20 rounds. Its first pass took 42 minutes and ended with 177,411
violations, a good part of them on M8::

    Viol/Layer       M2     M3     M4     M5     M6     V6     M7     V7     M8
    Metal Spacing   776   1074    651     95    475      0   9004      0  27092
    Min Step          0      0      0      0      0      0      0      0  14062
    Short          3503   1448   2240   1616  13770   3556  14677   2618   4044
    eolKeepOut     5527   1301   2590    750   1260      0  17017      0      0

The detailed router takes its layer range from the database, and the global
route had written M8 into it (``set_routing_layers -signal M2-M8`` in
flow/ce_top/fastroute.tcl), so signal wires went onto M8 beside the power
mesh, against the plan and the limits' top layer M7. The run was stopped.
flow/common/groute.tcl now puts the level's own range back before it writes
the database. The shorts on M6 and M7 and their vias lie where the global
route left its overflow.

Detailed route d2: M2 to M7
---------------------------

The same global-route database, with the layer range set back to M2 to M7
by a short script (the step that flow/common/groute.tcl now takes), went
into the flow's detailed route directly, outside the stage, on ten threads.
Its first pass read "Completing 80% with 220465 violations." about 30 minutes in, against
d1's 105,637 at 80%: without M8 the overflow left along the spine edges has
nowhere else to go. It was still running, so the top has no routed database,
GDS or sign-off run yet. The spine channel and the gcells along the
partitions' spine edges need less horizontal demand before detailed routing
can close: fewer pilot-stage registers and hold buffers in the channel, or
the estimate pin buffers moved off the rows that the pilot pins reach
through.
