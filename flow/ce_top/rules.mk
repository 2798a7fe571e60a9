# Make targets of the top ce_top, included by the top Makefile
TOP_WORK := build/ce_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/ce_top/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_FLOORPLAN := $(TOP_WORK)/floorplan

# Partition views and the top's run-time copies of their Liberty. The flow
# takes the partition's final views (build/ce_part/views, from part-views or
# part-restore) throughout; CE_PART_PLAN_VIEWS=build/ce_part/views_routed
# starts it up to its detailed route on the routed partition's views before
# the late ECO, whose Vt swaps keep every pin and wire (top-views), while its
# ECO, GDS and sign-off take the final ones (top-views-final).
CE_PART_PLAN_VIEWS ?= build/ce_part/views
CE_PART_VIEWS ?= build/ce_part/views
TOP_VIEWS := $(TOP_WORK)/views
TOP_FINAL_VIEWS := $(TOP_WORK)/views_final
CE_PART_LEF ?= $(CE_PART_PLAN_VIEWS)/ce_part.lef
CE_PART_LIB_SLOW := $(TOP_VIEWS)/ce_part_slow.lib
CE_PART_LIB_FAST := $(TOP_VIEWS)/ce_part_fast.lib

TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := $(sort $(wildcard constraints/ce_top/*.sdc))
TOP_TOOLS := $(shell yosys -V 2>/dev/null) $(shell openroad -version 2>/dev/null)

# Synthesis maps to LVT alone; repair may then take SLVT and RVT, which keeps
# the SLVT share low. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

TOP_PART_STUB := $(TOP_WORK)/ce_part_stub.sv

TOP_ORFS_BASE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/ce_top/config.mk WORK_HOME=$(CURDIR)/$(TOP_WORK) NUM_CORES=4 \
  TOP_RTL="$(TOP_RTL)" TOP_FLOORPLAN=$(TOP_FLOORPLAN) TOP_PART_STUB=$(TOP_PART_STUB)
TOP_ORFS = $(TOP_ORFS_BASE) \
  CE_PART_LEF=$(CE_PART_LEF) CE_PART_LIB_SLOW=$(CE_PART_LIB_SLOW) CE_PART_LIB_FAST=$(CE_PART_LIB_FAST)
# A stage restarts only when the content of its inputs changes.
TOP_STAGE_BASE = python3 flow/common/stage.py --setting "$(TOP_TOOLS)" \
  --input flow/ce_top/config.mk --input flow/common/stage.py
TOP_STAGE = $(TOP_STAGE_BASE) --setting "$(CE_PART_LEF) $(CE_PART_LIB_SLOW) $(CE_PART_LIB_FAST)"

# The stages take the committed functional SDC afresh, so that a change of
# constraints restarts the flow at the floorplan and not at synthesis.
TOP_SDC_COPY = cp constraints/ce_top/func.sdc

.PHONY: top-synth top-synth-early top-views top-floorplan top-place top-early top-modes top-htree \
  top-cts top-clocks

# Synthesis sees the partition as a black box with the ports of its RTL and
# reads none of its views, so it runs from a clean checkout.
top-synth:
	$(TOP_STAGE_BASE) --stamp $(TOP_STAMPS)/synth \
	  $(foreach f,$(TOP_RTL),--input $f) --input rtl/part/ce_part.sv \
	  --input flow/ce_top/part_stub.py --input flow/common/synth.tcl \
	  --output $(TOP_RESULTS)/1_2_yosys.v --output $(TOP_WORK)/synth.v \
	  -- sh -c 'mkdir -p $(TOP_WORK) && \
	     python3 flow/ce_top/part_stub.py rtl/part/ce_part.sv ce_part $(TOP_PART_STUB) && \
	     $(TOP_ORFS_BASE) CE_PART_LEF= CE_PART_LIB_SLOW= CE_PART_LIB_FAST= \
	       DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys && \
	     cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v'

# sign-off's early checks on the synthesised netlist, without the partition's
# views: the top's check in CI
top-synth-early: top-synth
	signoff run signoff/ce_top.toml -j $(SIGNOFF_CORES) --early $(TOP_WORK)/synth.v \
	  --out build/signoff/ce_top.early_synth

# The partition's views come from its placed database, whose clock pin still
# carries the whole untreed clock net (about 1 pF and several ns), while its
# arcs count from an ideal clock at the pin. Until they come from a block with
# a tree, the top's copies put the budget in its place: 250 ps from the pin to
# the flops at the slow corner (scaled to the others), included in the arcs
# and stated as the clock tree path, and a root buffer's input on the pin.
# The partition's own spread enters only the balance and the report. Views
# from the partition's tree need neither: the top's tree is then balanced to
# the insertion that the partition's clock report gives for its latest flop at
# the slow corner and the spread of its flops (run 15 after its ECO: 269.6 and
# 67.7 ps, build/ce_part/reports/eco/clock_slow.csv; routed run 14: 253.9 and
# 68.0 ps). A view whose own tree path at the slow corner exceeds the latency
# is taken to be untreed, so the latency must not fall below it.
TOP_PART_LATENCY := 270
TOP_PART_SPREAD := 68

# the top's copies of one set of views: $(1) partition views, $(2) copies
define top_views_run
mkdir -p $(2) && for corner in slow typ fast; do \
  python3 flow/ce_top/part_clock_view.py $(1)/ce_part_$$corner.lib $(1)/ce_part_slow.lib \
    $(2)/ce_part_$$corner.lib --latency $(TOP_PART_LATENCY) || exit 1; \
done
endef

.PHONY: top-views-final
top-views:
	$(TOP_STAGE_BASE) --stamp $(TOP_STAMPS)/views \
	  --input $(CE_PART_PLAN_VIEWS) --input flow/ce_top/part_clock_view.py \
	  --output $(CE_PART_LIB_SLOW) --output $(CE_PART_LIB_FAST) --output $(TOP_VIEWS)/ce_part_typ.lib \
	  -- sh -c '$(call top_views_run,$(CE_PART_PLAN_VIEWS),$(TOP_VIEWS))'

top-views-final:
	$(TOP_STAGE_BASE) --stamp $(TOP_STAMPS)/views_final \
	  --input $(CE_PART_VIEWS) --input flow/ce_top/part_clock_view.py \
	  $(foreach c,slow typ fast,--output $(TOP_FINAL_VIEWS)/ce_part_$c.lib) \
	  -- sh -c '$(call top_views_run,$(CE_PART_VIEWS),$(TOP_FINAL_VIEWS))'

# partitions, pins and grid from the synthesised netlist, then ORFS
top-floorplan: top-synth top-views
	$(TOP_STAGE) --stamp $(TOP_STAMPS)/floorplan \
	  --input $(TOP_STAMPS)/synth $(foreach f,$(TOP_SDC),--input $f) \
	  --input flow/ce_top/floorplan.py --input flow/ce_top/pdn.tcl --input flow/ce_top/regions.py \
	  --input $(CE_PART_LEF) --input $(CE_PART_LIB_SLOW) --input $(CE_PART_LIB_FAST) \
	  --output $(TOP_WORK)/floorplan.odb \
	  -- sh -c '$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-1_synth && \
	     mkdir -p $(TOP_FLOORPLAN) && \
	     openroad -python -exit flow/ce_top/floorplan.py $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN) \
	       > $(TOP_FLOORPLAN)/floorplan.log && \
	     $(TOP_SDC_COPY) $(TOP_RESULTS)/1_synth.sdc && \
	     $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-floorplan && \
	     openroad -python -exit flow/ce_top/regions.py $(TOP_RESULTS)/2_floorplan.odb \
	       $(TOP_FLOORPLAN)/regions.json >> $(TOP_FLOORPLAN)/floorplan.log && \
	     cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_WORK)/floorplan.odb && \
	     openroad -python -exit flow/ce_top/floorplan.py --check $(TOP_WORK)/floorplan.odb && \
	     python3 flow/ce_top/floorplan.py --compare $(TOP_FLOORPLAN)/power_sources.toml signoff/ce_top.toml'

# placement, with setup repair after detailed placement
# Repair puts repeaters of the nets that cross a partition over it, where
# there are no rows. The legalizer's default reach (500 sites, 100 rows)
# left 179 of them unplaced in run f5; half a partition's height takes 340
# rows.
TOP_DPL_ARGS := -max_displacement {1000 400}
top-place: top-floorplan
	$(TOP_STAGE) --stamp $(TOP_STAMPS)/place \
	  --input $(TOP_STAMPS)/floorplan $(foreach f,$(TOP_SDC),--input $f) \
	  --input flow/ce_top/post_place.tcl --input flow/ce_top/ideal_latency.tcl --input flow/ce_top/release_regions.tcl \
	  --input flow/ce_top/pilot_rows.tcl \
	  --setting "$(TOP_PART_LATENCY) $(TOP_PART_SPREAD) $(TOP_DPL_ARGS)" \
	  --output $(TOP_WORK)/placed.odb \
	  -- sh -c '$(TOP_SDC_COPY) $(TOP_RESULTS)/2_floorplan.sdc && \
	     $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" CE_TOP_PART_INSERTION=$(TOP_PART_LATENCY) \
	       CE_TOP_PART_SPREAD=$(TOP_PART_SPREAD) DETAIL_PLACEMENT_ARGS="$(TOP_DPL_ARGS)" do-place && \
	     cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb'

# sign-off's early checks on the placed database
top-early: top-place
	$(TOP_STAGE) --stamp $(TOP_STAMPS)/early \
	  --input $(TOP_STAMPS)/place $(foreach f,$(TOP_SDC),--input $f) \
	  --input signoff/ce_top.toml --input signoff/ce_top.limits.toml \
	  --input designs/ce_top.json \
	  --output build/signoff/ce_top.early_placed/report.json \
	  -- signoff run signoff/ce_top.toml -j $(SIGNOFF_CORES) --early $(TOP_WORK)/placed.odb \
	       --out build/signoff/ce_top.early_placed

# slack of every mode at both corners on the placed database (build/ce_top/modes)
TOP_MODES_DB ?= $(TOP_WORK)/placed.odb
# The mode's SDC is read with ideal_latency.tcl behind it (a wrapper in the
# report folder), as at placement.
top-modes:
	mkdir -p $(TOP_WORK)/modes
	for mode in func capture mbist shift; do \
	  printf "source constraints/ce_top/%s.sdc\nsource flow/ce_top/ideal_latency.tcl\n" $$mode \
	    > $(TOP_WORK)/modes/$$mode.ideal.sdc && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/mode_timing.tcl RUN_LOG_NAME_STEM=modes_$$mode \
	    CE_TOP_PART_INSERTION=$(TOP_PART_LATENCY) CE_TOP_PART_SPREAD=$(TOP_PART_SPREAD) \
	    TIMING_MODE=$$mode TIMING_ODB=$(CURDIR)/$(TOP_MODES_DB) TIMING_SDC=$(TOP_WORK)/modes/$$mode.ideal.sdc \
	    TIMING_REPORTS=$(CURDIR)/$(TOP_WORK)/modes || exit 1; \
	done

# the planned core_clk trunk and H-tree, timed on the placed database
top-htree:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ce_top/htree_estimate.tcl RUN_LOG_NAME_STEM=htree \
	  CE_TOP_DB=$(CURDIR)/$(TOP_WORK)/placed.odb CE_TOP_REPORTS=$(CURDIR)/$(TOP_WORK)/htree

# Scan chains through the partitions: the top's flops swapped for scan flops
# and stitched on the placed database with the partition's chain file, then
# traced again from the netlist, with the hold slack at the fast corner in
# shift mode of every hop within one clock (scan/placed/hops.csv). The hops
# between two clocks wait for the tree (top-cts). The legalizer reaches as
# far as placement's (TOP_DPL_ARGS).
CE_PART_CHAINS ?= build/ce_part/scan/ce_part_chains.txt
TOP_SCANNED := $(TOP_WORK)/scanned.odb
TOP_SCAN := $(TOP_WORK)/scan
TOP_CHAINS := $(TOP_SCAN)/ce_top_chains.txt
TOP_LOGS := $(TOP_WORK)/logs/asap7/ce_top/base

# the check on a database: $(1) database, $(2) log name, $(3) report folder,
# $(4) extra options
define top_scan_check
$(TOP_ORFS) CORNERS=fast run RUN_LOG_NAME_STEM=$(2) \
  RUN_SCRIPT="$(CURDIR)/flow/ce_top/scan_check.py $(CURDIR)/$(1) $(TOP_CHAINS) $(CE_PART_CHAINS) \
    --hold constraints/ce_top/shift.sdc $(CURDIR)/$(3) $(4)" | grep "scan check"
endef

.PHONY: top-scan top-scan-hold
top-scan: top-place
	$(TOP_STAGE) --stamp $(TOP_STAMPS)/scan \
	  --input $(TOP_STAMPS)/place --input $(CE_PART_CHAINS) $(foreach f,$(TOP_SDC),--input $f) \
	  --input flow/ce_top/scan_stitch.py --input flow/ce_top/scan_check.py \
	  --output $(TOP_SCANNED) --output $(TOP_CHAINS) \
	  -- sh -c 'set -o pipefail; mkdir -p $(TOP_LOGS) && \
	     openroad -python -exit flow/ce_top/scan_stitch.py $(TOP_WORK)/placed.odb $(CE_PART_CHAINS) \
	       $(TOP_SCANNED) $(TOP_CHAINS) --displacement "1000 400" 2>&1 | tee $(TOP_LOGS)/4_0_scan.log | grep "scan stitch" && \
	     $(call top_scan_check,$(TOP_SCANNED),4_0_scan_check,$(TOP_SCAN)/placed,)'

# clock tree: the trunk and H-tree (PRE_CTS_TCL), CTS below them, then the top's
# flops balanced to the partitions' and timing repaired (POST_CTS_TCL). The
# flow's tree step reads 3_place.odb, so the stitched database takes its place.
# Hold is then repaired once more in shift (scan_hold.tcl), the chains are
# traced again, and every hop's hold is timed at the fast corner with the
# tree's clocks (scan/cts/hops.csv).
top-cts: top-scan
	$(TOP_STAGE) --stamp $(TOP_STAMPS)/cts \
	  --input $(TOP_STAMPS)/scan $(foreach f,$(TOP_SDC),--input $f) \
	  --input flow/ce_top/clock.mk --input flow/ce_top/htree.tcl --input flow/ce_top/post_cts.tcl \
	  --input flow/common/clock_balance.tcl \
	  --input flow/ce_top/scan_check.py --input flow/ce_top/scan_hold.tcl \
	  --output $(TOP_WORK)/cts.odb \
	  -- sh -c 'set -o pipefail; cp $(TOP_SCANNED) $(TOP_RESULTS)/3_place.odb && \
	     $(TOP_SDC_COPY) $(TOP_RESULTS)/3_place.sdc && \
	     $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" CE_TOP_PART_INSERTION=$(TOP_PART_LATENCY) \
	       CE_TOP_PART_SPREAD=$(TOP_PART_SPREAD) do-cts && \
	     $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/ce_top/scan_hold.tcl \
	       RUN_LOG_NAME_STEM=4_2_scan_hold SCAN_HOLD_INPUT=$(CURDIR)/$(TOP_RESULTS)/4_cts.odb \
	       SCAN_HOLD_OUTPUT=$(CURDIR)/$(TOP_WORK)/cts.odb >/dev/null && \
	     $(call top_scan_check,$(TOP_WORK)/cts.odb,4_3_scan_check,$(TOP_SCAN)/cts,--propagated)'

# the same check on the tree's database alone
top-scan-hold:
	$(call top_scan_check,$(TOP_WORK)/cts.odb,4_4_scan_hold,$(TOP_SCAN)/cts,--propagated)

# insertion and skew of core_clk on the built tree (build/ce_top/clocks), or
# with TOP_CLOCKS_STAGE=groute on the global route (build/ce_top/clocks_groute)
TOP_CLOCKS_STAGE ?= cts
top-clocks: top-$(TOP_CLOCKS_STAGE)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ce_top/clock_report.tcl RUN_LOG_NAME_STEM=clocks_$(TOP_CLOCKS_STAGE) \
	  CE_TOP_DB=$(CURDIR)/$(TOP_WORK)/$(TOP_CLOCKS_STAGE).odb \
	  CE_TOP_REPORTS=$(CURDIR)/$(TOP_WORK)/clocks$(if $(filter groute,$(TOP_CLOCKS_STAGE)),_groute) \
	  CE_TOP_PARASITICS=$(if $(filter groute,$(TOP_CLOCKS_STAGE)),global_routing,placement) \
	  CE_TOP_GROUTE_SPEF=$(CURDIR)/$(TOP_GROUTE_REPORTS) \
	  CE_TOP_PART_INSERTION=$(TOP_PART_LATENCY) CE_TOP_PART_SPREAD=$(TOP_PART_SPREAD)

# Global route with repair on its parasitics (flow/common/groute.tcl), then
# detailed route, fill, the final database and a GDS that takes in the
# partition's GDS
TOP_GROUTED := $(TOP_WORK)/groute.odb
TOP_GROUTE_REPORTS := $(TOP_WORK)/reports/groute
CE_PART_GDS ?= build/ce_part/final/6_final.gds
TOP_FINAL := $(TOP_RESULTS)/6_final.odb

# Rounds of overflow repair in the top's global route, which then ends with
# what is left (flow/common/groute.tcl). Setup and hold are repaired on the
# global route's parasitics; repair_design is left out (slow at the top).
# Before top run f23 the top left every repair to the routed database, and
# f22 read hold -18.8 ps at FF after global route.
TOP_GROUTE_ITERATIONS := 10

.PHONY: top-groute top-route top-gds
top-groute: top-cts
	$(TOP_STAGE) --stamp $(TOP_STAMPS)/groute \
	  --input $(TOP_STAMPS)/cts --input flow/common/groute.tcl --input flow/ce_top/fastroute.tcl \
	  --setting "$(TOP_GROUTE_ITERATIONS) GROUTE_SKIP_REPAIR_DESIGN=1" \
	  --output $(TOP_GROUTED) \
	  -- sh -c '$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" FASTROUTE_TCL=$(CURDIR)/flow/ce_top/fastroute.tcl \
	       GROUTE_ITERATIONS=$(TOP_GROUTE_ITERATIONS) GROUTE_ALLOW_CONGESTION=1 GROUTE_SKIP_REPAIR_DESIGN=1 run \
	       RUN_SCRIPT=$(CURDIR)/flow/common/groute.tcl RUN_LOG_NAME_STEM=5_1_groute \
	       GROUTE_INPUT=$(CURDIR)/$(TOP_WORK)/cts.odb GROUTE_OUTPUT=$(CURDIR)/$(TOP_GROUTED) \
	       GROUTE_SDC=$(CURDIR)/constraints/ce_top/func.sdc \
	       GROUTE_REPORTS=$(CURDIR)/$(TOP_GROUTE_REPORTS) >/dev/null'

# Detailed route on twelve threads, run alone (d4 took 18 GB on eight),
# ending after at most TOP_DROUTE_ITERATIONS rounds with what is left, so
# that a run that does not converge still gives
# a database, its violations and a GDS to judge within a working day. Route
# d3 fell from 9,627 to 8,060 violations over its last five rounds.
TOP_DROUTE_ITERATIONS := 5
top-route: top-groute
	$(TOP_STAGE) --stamp $(TOP_STAMPS)/route --input $(TOP_STAMPS)/groute \
	  --setting "$(TOP_DROUTE_ITERATIONS)" --input flow/ce_top/restore_ndr.tcl --input flow/ce_top/pre_droute.tcl \
	  --output $(TOP_WORK)/routed.odb \
	  -- sh -c 'cp $(TOP_GROUTED) $(TOP_RESULTS)/5_1_grt.odb && \
	     cp $(TOP_RESULTS)/4_cts.sdc $(TOP_RESULTS)/5_1_grt.sdc && \
	     NDR_ODB=$(TOP_RESULTS)/5_1_grt.odb openroad -exit -no_init flow/ce_top/restore_ndr.tcl \
	       > $(TOP_WORK)/restore_ndr.log && grep restore_ndr $(TOP_WORK)/restore_ndr.log && \
	     $(subst NUM_CORES=4,NUM_CORES=12,$(TOP_ORFS)) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	       DETAILED_ROUTE_END_ITERATION=$(TOP_DROUTE_ITERATIONS) \
	       PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/ce_top/pre_droute.tcl \
	       TOP_ROUTE_GUIDES=$(CURDIR)/$(TOP_GROUTE_REPORTS)/route.guide \
	       do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	       do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report >/dev/null && \
	     cp $(TOP_FINAL) $(TOP_WORK)/routed.odb'

# ECO on the routed database (flow/ce_top/eco.tcl): drivers sized for slew,
# setup by sizing and Vt swaps, hold buffers at FF, and only the edited nets
# routed again; then drivers still over their slew limit on the new route.
# Its database is the top's final one. It works in a folder of its own, so
# the routed results stay as they are.
TOP_ECO := $(TOP_WORK)/eco
TOP_ECO_RESULTS := $(TOP_ECO)/results/asap7/ce_top/eco
TOP_ECO_ORFS = $(subst WORK_HOME=$(CURDIR)/$(TOP_WORK) ,WORK_HOME=$(CURDIR)/$(TOP_ECO) FLOW_VARIANT=eco ,$(subst NUM_CORES=4,NUM_CORES=12,$(TOP_ORFS))) \
  CE_PART_LEF=$(CE_PART_VIEWS)/ce_part.lef CE_PART_LIB_SLOW=$(TOP_FINAL_VIEWS)/ce_part_slow.lib \
  CE_PART_LIB_FAST=$(TOP_FINAL_VIEWS)/ce_part_fast.lib
TOP_ECO_HOLD_MARGIN := 5
TOP_ECO_DROUTE_ITERATIONS := 10
# The routed database comes from the top's chain, or with
# TOP_ROUTED=top-restore from its release (below).
TOP_ROUTED ?= top-route
.PHONY: top-eco
top-eco: $(TOP_ROUTED) top-views-final
	$(TOP_STAGE) --stamp $(TOP_STAMPS)/eco --input $(TOP_STAMPS)/route \
	  --input $(CE_PART_VIEWS)/ce_part.lef --input $(TOP_FINAL_VIEWS) \
	  --input $(TOP_WORK)/routed.odb --input $(TOP_RESULTS)/6_final.spef --input flow/ce_top/eco.tcl \
	  --setting "$(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_DROUTE_ITERATIONS) $(TOP_DPL_ARGS)" \
	  $(foreach f,6_final.odb 6_final.v 6_final.spef eco.rpt,--output $(TOP_ECO)/$f) \
	  --output $(TOP_WORK)/final.odb \
	  -- sh -c '$(TOP_ECO_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/ce_top/eco.tcl \
	       RUN_LOG_NAME_STEM=5_4_eco ECO_INPUT=$(CURDIR)/$(TOP_WORK)/routed.odb \
	       ECO_SPEF=$(CURDIR)/$(TOP_RESULTS)/6_final.spef ECO_SDC=$(CURDIR)/constraints/ce_top/func.sdc \
	       ECO_DIR=$(CURDIR)/$(TOP_ECO) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	       ECO_DROUTE_ITERATIONS=$(TOP_ECO_DROUTE_ITERATIONS) DETAIL_PLACEMENT_ARGS="$(TOP_DPL_ARGS)" >/dev/null && \
	     cp $(TOP_ECO)/6_final.odb $(TOP_WORK)/final.odb && cat $(TOP_ECO)/eco.rpt'

# The top's released layout (release/ce_top, scripts/release.py): the routed
# database before its ECO, with its netlist and the router's violations, the
# digest of the top's sources, the partition views that it was built on and
# the settings of its stages. top-release writes it from the build;
# top-restore, when the digest matches, unpacks it, extracts its SPEF
# (flow/common/release.tcl), fails if the database's facts or the SPEF's
# total capacitance differ from the release's, and then stands for the route
# stage, whose stamp it writes, so that `make top-gds TOP_ROUTED=top-restore`
# runs the ECO and the GDS on it. The ECO's script, the release's own script
# and the make files are not among the sources; the make files' settings are.
TOP_RELEASE := release/ce_top
TOP_SOURCES = $(TOP_RTL) rtl/part/ce_part.sv $(TOP_SDC) flow/ce_top/config.mk flow/ce_top/clock.mk \
  $(filter-out flow/ce_top/eco.tcl,$(sort $(wildcard flow/ce_top/*.tcl flow/ce_top/*.py))) \
  $(filter-out flow/common/release.tcl,$(sort $(wildcard flow/common/*.tcl flow/common/*.py))) \
  $(CE_PART_LEF) $(foreach c,slow typ fast,$(CE_PART_PLAN_VIEWS)/ce_part_$c.lib)
TOP_RELEASE_SETTING = $(TOP_TOOLS) | $(TOP_DONT_USE) | $(TOP_SYNTH_DONT_USE) | $(TOP_PART_LATENCY) \
  $(TOP_PART_SPREAD) | $(TOP_DPL_ARGS) | $(TOP_GROUTE_ITERATIONS) | $(TOP_DROUTE_ITERATIONS)
TOP_RELEASE_ARGS = --level ce_top --release $(TOP_RELEASE) --build $(TOP_WORK) \
  $(foreach f,$(TOP_SOURCES),--source $f) --setting "$(TOP_RELEASE_SETTING)"

.PHONY: top-release top-release-check top-restore
top-release:
	mkdir -p $(TOP_WORK)/release
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/release.tcl RUN_LOG_NAME_STEM=release_facts \
	  RELEASE_DB=$(CURDIR)/$(TOP_WORK)/routed.odb > $(TOP_WORK)/release/facts.log 2>&1
	python3 scripts/release.py write $(TOP_RELEASE_ARGS) --facts $(TOP_WORK)/release/facts.log

top-release-check:
	python3 scripts/release.py check $(TOP_RELEASE_ARGS)

top-restore: top-release-check
	$(TOP_STAGE) --stamp $(TOP_STAMPS)/route --input $(TOP_RELEASE) \
	  --output $(TOP_WORK)/routed.odb --output $(TOP_RESULTS)/6_final.spef \
	  -- sh -c 'python3 scripts/release.py unpack $(TOP_RELEASE_ARGS) && \
	     mkdir -p $(TOP_WORK)/release $(TOP_RESULTS) && \
	     $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/release.tcl RUN_LOG_NAME_STEM=release_restore \
	       RELEASE_DB=$(CURDIR)/$(TOP_WORK)/routed.odb RELEASE_SPEF=$(CURDIR)/$(TOP_RESULTS)/6_final.spef \
	       > $(TOP_WORK)/release/restore.log 2>&1 && \
	     python3 scripts/release.py facts $(TOP_RELEASE_ARGS) --facts $(TOP_WORK)/release/restore.log \
	       --spef $(TOP_RESULTS)/6_final.spef'

# The GDS takes in the routed partition's, so it waits for that alone.
top-gds: top-eco
	$(TOP_STAGE) --stamp $(TOP_STAMPS)/gds --input $(TOP_STAMPS)/eco --input $(CE_PART_GDS) \
	  --output $(TOP_WORK)/final.gds \
	  -- sh -c '$(TOP_ECO_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" ADDITIONAL_GDS=$(CURDIR)/$(CE_PART_GDS) \
	       do-gds >/dev/null && cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_WORK)/final.gds'

# Flat timing of the routed top with the eight routed partitions, each netlist
# with its own SPEF, every mode at SS and FF, and core_clk insertion and skew
# over every flop (build/flat)
FLAT_REPORTS := build/flat
FLAT_CORNERS := slow fast
FLAT_MODES := func capture mbist shift
FLAT_PART := build/ce_part/final/6_final
FLAT_TOP := $(TOP_ECO)/6_final

.PHONY: flat-timing
# OpenSTA links the hierarchy from the netlists alone, with the flow's own
# library lists of each corner.
FLAT_LIBS_slow = $(shell $(TOP_ORFS) print-SLOW_LIB_FILES 2>/dev/null | sed -n 's/^SLOW_LIB_FILES: //p')
FLAT_LIBS_fast = $(shell $(TOP_ORFS) print-FAST_LIB_FILES 2>/dev/null | sed -n 's/^FAST_LIB_FILES: //p')
flat-timing:
	mkdir -p $(FLAT_REPORTS)
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  if [ $$corner = slow ]; then libs="$(FLAT_LIBS_slow)"; else libs="$(FLAT_LIBS_fast)"; fi; \
	  [ -n "$$libs" ] || { echo "flat timing: no libraries for $$corner"; exit 1; }; \
	  rm -f $(FLAT_REPORTS)/$${mode}_$$corner.csv; \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_LIBS="$$libs" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    FLAT_PART_NETLIST=$(CURDIR)/$(FLAT_PART).v FLAT_PART_SPEF=$(CURDIR)/$(FLAT_PART).spef \
	    FLAT_TOP_NETLIST=$(CURDIR)/$(FLAT_TOP).v FLAT_TOP_SPEF=$(CURDIR)/$(FLAT_TOP).spef \
	    FLAT_REPORTS=$(CURDIR)/$(FLAT_REPORTS) \
	    sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT_REPORTS)/flat_$${mode}_$$corner.log 2>&1; \
	  grep "flat timing" $(FLAT_REPORTS)/flat_$${mode}_$$corner.log; \
	  [ -s $(FLAT_REPORTS)/$${mode}_$$corner.csv ] || exit 1; \
	done; done
	cat $(FLAT_REPORTS)/*.csv $(FLAT_REPORTS)/clock_*.txt
