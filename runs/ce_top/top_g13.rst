Top on the RTL change and run 14's views: tree c18, global route g13
====================================================================

The top was built again from synthesis (RTL of commit f59647b; the routed
run 14 partition's views, before its ECO; ``TOP_PART_LATENCY`` 254 and
``TOP_PART_SPREAD`` 68 from run 14's clock report) in a build folder of its
own, beside the sign-off runs. The build met three faults, each fixed in the
flow before the next attempt:

- The scan swap destroys each flop and creates its scan twin; the twin lost
  its placement region's group, so the detailed placer moved the spine
  stages' flops out of their regions and failed (DPL-0036, 144 cells) in the
  tree stage of run g12. flow/ce_top/scan_stitch.py now puts the twin into
  the flop's group.
- The tree builder copied the fabric clock gate
  (``clone_1_u_clock_control.u_fabric_gate.u_icg``) and left the copy's CLK
  pin unconnected, so the AHB slave's flops behind it had no clock; the scan
  check after the tree caught it ("no lockup latch ... (no net)").
  flow/ce_top/post_cts.tcl now joins such a copy's CLK to its gate's clock
  net ("post_cts: clone_1_u_clock_control.u_fabric_gate.u_icg/CLK joined to
  clknet_1_0__leaf_fabric_clk"). A dont_touch on the clock gates was tried
  first and stopped repair_design at their enables (RSZ-3006).
- The repair after the tree now runs without gate cloning
  (``SKIP_GATE_CLONING``), so that it cannot copy a clock gate either.

Tree c18 (``make top-clocks``, runs/ce_top/clocks_c18.txt), clock wires as
M6 and M7::

    partition pins slow late: 287.3 to 288.0 ps, skew 0.7 ps
    partition flops slow late: 473.3 to 542.0 ps (pin plus 254 - 68 to 254 ps)
    all flops slow: insertion at most 623.1 ps, skew 203.0 ps, early to late 272.7 ps
    timing slow: setup WNS -170.7 ps, TNS -175.0 ps, hold WNS -6.7 ps
    timing fast: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -10.2 ps

against c17's 645.4 ps and 225.1 ps. The repair after the tree found 39
setup and 876 hold endpoints and added 3,048 hold buffers; its worst setup
endpoint was the scan hop into u_part4/scan_in[7] (-348.6 ps before repair),
which the flow's SDC times at core_clk since it leaves the scan enable free.

Global route g13 (no placement regions for the spine stages)::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2       3202849   571595   17.85%        2 /  0 /  349
    M4       3470766   403546   11.63%        2 /  0 /  786
    M6       2467168   193919    7.86%        2 /  0 / 3721
    Total   26493470  2325018    8.78%        9 /  0 / 4864

    [INFO GRT-0303] Global routing runtime = 00:10:10

(g11: 5,097). No detailed route was started on it: at about four hours it
could not end within this landing, and the overflow is the spine channel's
load (runs/ce_top/spine_cut.rst), which g13 does not change.
