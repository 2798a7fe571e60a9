Probe m8: M8 opened to top signals (withdrawn)
==============================================

A top build (synthesis to global route, the RTL of commit f59647b on the
routed run 14 partition's views) was run with ``MAX_ROUTING_LAYER = M8`` and
M8 given to the global router at an adjustment of 0.25, so that nets could
cross the partitions eastward or westward on M8 between its power straps.
Its global route (flow/common/groute.tcl, ``GROUTE_SKIP_REPAIR``) read::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2       3202474   543012   16.96%        0 /  0 /  0
    M3       4007485   265329    6.62%        0 /  0 /  0
    M4       3470766   382650   11.02%        0 /  0 /  0
    M5       2958454    67033    2.27%        0 /  0 /  0
    M6       2467168   183966    7.46%        0 /  0 /  0
    M7      10386748   811531    7.81%        0 /  0 /  0
    M8       3057900    85306    2.79%        0 /  0 /  0
    Total   29550995  2338827    7.91%        0 /  0 /  0

    [INFO GRT-0303] Global routing runtime = 00:02:08

against g11's 5,097 units of overflow (4,038 on M6) and 13 to 15 minutes
(runs/ce_top/route_d4.rst). It confirms that the top's overflow is
horizontal demand that the spine channel and the column channels cannot
hold on M2, M4 and M6: given a horizontal layer over the partitions, the
router needs 85,306 units of it and leaves no overflow anywhere.

The build was stopped and its settings withdrawn before detailed routing:
the specification (doc/specification.rst, section Floorplan) gives top
signals M2 to M7 and M8 and M9 to power only, and the limits set
``top_layer = "M7"`` (signoff/ce_top.limits.toml). The
top's horizontal demand has to fit the channels, so the fix stays with the
channel's own demand (runs/ce_top/route_d4.rst, "Global route g11").
