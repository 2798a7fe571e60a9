# ORFS configuration of ce_part after placement: scan chains, clock tree, routing
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export LAYER_PARASITICS_FILE = $(PART_FLOW)/parasitics.tcl

# clock tree
# A BUFx12f tree in SLVT, with wires estimated on M5 where the router puts them.
export MIN_CLK_ROUTING_LAYER = M5
# The builder's own balance of gated against free branches put 160 ps of
# delay buffers ahead of the free registers, 70 ps more than they needed, so
# it is turned off and clock_balance.tcl evens the branches out afterwards.
# Its sinks are the gates and group buffers of pre_cts.tcl, about 2.2 fF each.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -sink_clustering_size 12 -sink_clustering_max_diameter 30 -buf_list BUFx12f_ASAP7_75t_SL
# Gates with more flops than this, or with flops further apart (um), are
# cloned by location, and the free flops are grouped to the same size
# (pre_cts.tcl). The span keeps the gated nets short: some gates of 32 flops
# reach across 130 um, which gave 136 ps of clock-pin slew. With 32 flops an
# ICGx5 took up to 55 ps (run t2), with 16 it stays near 35.
export CLOCK_GATE_SPLIT = 16
export CLOCK_GATE_SPAN = 20
export CLOCK_GATE_LEAF_CELL = ICGx5_ASAP7_75t_SL
# Copies of one gate take their enable through a buffer a group of this many.
export CLOCK_GATE_ENABLE_FANOUT = 4
export CLOCK_GATE_ENABLE_CELL = BUFx4f_ASAP7_75t_L
export CLOCK_GROUP_CELL = BUFx8_ASAP7_75t_SL
# After the tree, group buffers take the next size up at each of these loads
# (fF), which keeps them at 27 to 33 ps at SS like the gates (post_cts.tcl).
# Gates stay ICGx5: the larger ones have 5.9 fF inputs, which slowed the
# leaves more than they gained (run t3).
export CLOCK_GATE_SIZES = ICGx5_ASAP7_75t_SL
export CLOCK_GROUP_SIZES = BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CLOCK_SIZE_LOADS = 12 24
export CLOCK_ROOT_CELL = BUFx24_ASAP7_75t_SL
# The tree's upper levels route at the layers' minimum width. A wider rule on
# them gained nothing in extraction, and detailed routing left signal wires
# inside its spacing (run 15).
export CLOCK_SRAM_CELL = BUFx12_ASAP7_75t_SL
export CLOCK_BALANCE_BUFFER = BUFx4_ASAP7_75t_SL
# A BUFx4 in front of a gate took 22 to 33 ps in run t2, 28 on average.
export CLOCK_BALANCE_STEP = 27
export PRE_CTS_TCL = $(PART_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(PART_FLOW)/post_cts.tcl
# The port budgets count from the built tree, so the flow's own repair is
# skipped and post_cts.tcl repairs after reading the SDC again.
export SKIP_CTS_REPAIR_TIMING = 1
export PART_FLOW_SDC = $(PROJECT_ROOT)/constraints/ce_part/flow.sdc
# Setup repair after the tree, bounded (post_cts.tcl). The re-pipelined RTL
# left -66.5 ps after the tree without it (run 4).
export CTS_REPAIR_ITERATIONS = 300
# Hold inside a block reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 10
# The global route's own repair margins (flow/common/groute.tcl). From the
# global route's estimate to the extracted detailed route, worst setup at SS
# fell by 65.5 ps in run 17 (+14.9 to -50.6) and 44.4 ps in run 18 (+7.6 to
# -36.8), hold at FF by 4.9 ps in run 18 (+7.9 to +3.0), and 105 and 38 pins
# went over their slew limit at SS. An ECO that routes every signal net again
# then cost as long as the route itself. The margins below let the routed
# database close with Vt swaps alone, which keep every wire (part-final).
export GROUTE_SETUP_MARGIN = 40
export GROUTE_HOLD_MARGIN = 15
export GROUTE_SLEW_MARGIN = 15
# report_checks from a port that gates the clock (scan_en) does not end.
export SKIP_REPORT_METRICS = 1
