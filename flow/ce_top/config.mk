# ORFS configuration of the top, ce_top
TOP_FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export DESIGN_NAME     = ce_top
export DESIGN_NICKNAME = ce_top
export PLATFORM        = asap7

# partition views, from the partition's placed abstract
CE_PART_VIEWS    ?= build/ce_part/views
CE_PART_LEF      ?= $(CE_PART_VIEWS)/ce_part.lef
CE_PART_LIB_SLOW ?= $(CE_PART_VIEWS)/ce_part_slow.lib
CE_PART_LIB_FAST ?= $(CE_PART_VIEWS)/ce_part_fast.lib

TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_PART_STUB ?= build/ce_top/ce_part_stub.sv
export TOP_FLOORPLAN ?= build/ce_top/floorplan

# synthesis
# The partition is a black box with its RTL's ports (flow/ce_top/part_stub.py),
# so that the top synthesises before the partition has views.
export VERILOG_FILES       = $(TOP_RTL) $(TOP_PART_STUB)
export SYNTH_BLACKBOXES    = ce_part
export SYNTH_SCRIPT        = flow/common/synth.tcl
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = constraints/ce_top/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1017.25
export CORNER              = WC
export ASAP7_USE_VT        = LVT SLVT RVT
# No full adders: hold repair after the tree stopped on an FAx1 output
# (ODB-1200, InsertBufferBeforeLoads: load pin SN is not connected).
export ADDER_MAP_FILE      =
export ADDITIONAL_LEFS     = $(CE_PART_LEF)
export ADDITIONAL_LIBS     = $(CE_PART_LIB_SLOW)

# timing corners for repair
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(CE_PART_LIB_SLOW)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(CE_PART_LIB_FAST)
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 10

# floorplan, written by floorplan.py from the synthesised netlist
-include $(TOP_FLOORPLAN)/floorplan.mk
export FOOTPRINT_TCL       = $(TOP_FLOORPLAN)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOORPLAN)/partitions.tcl
export PDN_TCL             = flow/ce_top/pdn.tcl
export LAYER_PARASITICS_FILE = flow/ce_top/parasitics.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# routing layers: M8 and M9 carry power only
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
# Timing-driven global placement aborts in OpenSTA (RequiredCmp::requiredsSave,
# an index past the end, from Rebuffer::fullyRebuffer) on the partition's real
# views, so it is off; setup repair after detailed placement does that work.
export GPL_TIMING_DRIVEN      = 0
export PLACE_DENSITY          = 0.45
export TNS_END_PERCENT        = 100
# Each pilot stage becomes a row with every bit at its own pil_ pins once
# global placement has spread the rest, so that repair buffers the hops and
# the enable trees from the rows' places.
export POST_GLOBAL_PLACE_TCL  = flow/ce_top/pilot_rows.tcl
export PRE_DETAIL_PLACE_TCL   = flow/ce_top/release_regions.tcl
export POST_DETAIL_PLACE_TCL  = flow/ce_top/post_place.tcl
export SKIP_REPORT_METRICS    = 1

# clock tree: own trunk and H-tree, then the port budgets again
export PRE_CTS_TCL            = flow/ce_top/htree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/ce_top/post_cts.tcl
export CE_TOP_SDC             = $(SDC_FILE)

# trunk, H-tree and balance settings, read by the tree stage alone
include $(TOP_FLOW_DIR)clock.mk

# final report
# The platform gives M8 and M9 no resistance, which stops the flow's own drop
# analysis, and sign-off runs its own, so the flow's is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
