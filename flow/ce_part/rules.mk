# Make targets of the partition ce_part, included by the top Makefile
PART_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PART_ROOT := $(abspath $(PART_DIR)/../..)
PART_WORK := build/ce_part
PART_RESULTS := $(PART_WORK)/results/asap7/ce_part/base
PART_STAMPS := $(PART_WORK)/stamps
PART_MODES := func capture mbist shift

PART_RTL ?= $(sort $(wildcard rtl/part/*.sv)) $(sort $(wildcard rtl/common/*.sv))
# The views SDC is read by the views alone, so it stays out of the stages' inputs.
PART_VIEWS_SDC := constraints/ce_part/views.sdc
PART_SDC := $(filter-out $(PART_VIEWS_SDC),$(sort $(wildcard constraints/ce_part/*.sdc)))
PART_TOOLS := $(shell yosys -V 2>/dev/null) $(shell openroad -version 2>/dev/null)

PART_PLACED := $(PART_WORK)/placed.odb
PART_CTS := $(PART_WORK)/cts.odb

PART_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PART_ROOT)/flow/ce_part/config.mk \
  WORK_HOME=$(PART_ROOT)/$(PART_WORK) NUM_CORES=4 \
  VERILOG_FILES="$(abspath $(PART_RTL))"

# after placement
PART_BACK_ORFS = $(subst flow/ce_part/config.mk,flow/ce_part/backend.mk,$(PART_ORFS))

# Each stage runs again only when the content of its inputs changes, because
# the checkout is laid anew each session and its dates mean nothing.
PART_STAGE = python3 flow/common/stage.py --setting "$(PART_TOOLS)" \
  --input flow/ce_part/config.mk \
  $(foreach f,$(PART_SDC),--input $f)

.PHONY: part-synth part-floorplan part-place part-early

part-synth:
	$(PART_STAGE) --stamp $(PART_STAMPS)/synth \
	  $(foreach f,$(PART_RTL),--input $f) --input flow/common/synth.tcl \
	  --output $(PART_RESULTS)/1_synth.odb \
	  -- $(PART_ORFS) do-yosys-canonicalize do-yosys do-1_synth

part-floorplan: part-synth
	$(PART_STAGE) --stamp $(PART_STAMPS)/floorplan --input $(PART_STAMPS)/synth \
	  --input flow/ce_part/floorplan.py --input flow/ce_part/post_floorplan.tcl --input flow/ce_part/pdn.tcl \
	  --input flow/common/scan_swap.tcl \
	  --output $(PART_RESULTS)/2_floorplan.odb \
	  -- sh -c 'openroad -python -exit flow/ce_part/floorplan.py \
	       $(PART_RESULTS)/1_synth.odb $(PART_WORK)/floorplan && \
	     $(PART_ORFS) do-floorplan'

# Placement ends with a bounded timing repair in place of the flow's own 3_6
# step, and then times every sign-off mode on the placed database.
part-place: part-floorplan
	$(PART_STAGE) --stamp $(PART_STAMPS)/place --input $(PART_STAMPS)/floorplan \
	  --input flow/common/place_repair.tcl --input flow/common/mode_timing.tcl \
	  --input flow/common/picture.py \
	  --output $(PART_WORK)/placed.odb \
	  -- sh -c '$(PART_ORFS) do-place && \
	     $(PART_ORFS) run RUN_SCRIPT=$(PART_ROOT)/flow/common/place_repair.tcl \
	       RUN_LOG_NAME_STEM=3_6_place_repair PLACED_ODB=$(PART_ROOT)/$(PART_WORK)/placed.odb \
	       >/dev/null && \
	     pids=; for mode in $(PART_MODES); do \
	       $(PART_ORFS) run RUN_SCRIPT=$(PART_ROOT)/flow/common/mode_timing.tcl \
	         RUN_LOG_NAME_STEM=3_7_timing_$$mode TIMING_MODE=$$mode \
	         TIMING_ODB=$(PART_ROOT)/$(PART_WORK)/placed.odb \
	         TIMING_SDC=constraints/ce_part/$$mode.sdc \
	         TIMING_REPORTS=$(PART_ROOT)/$(PART_WORK)/reports/placed >/dev/null & pids="$$pids $$!"; \
	     done; for p in $$pids; do wait $$p || exit 1; done && \
	     cat $(foreach m,$(PART_MODES),$(PART_WORK)/reports/placed/$m.csv) && \
	     openroad -python -exit flow/common/picture.py $(PART_WORK)/placed.odb \
	       $(PART_WORK)/reports/placed/placed.png >/dev/null'

part-early: part-place
	$(PART_STAGE) --stamp $(PART_STAMPS)/early --input $(PART_STAMPS)/place \
	  --input signoff/ce_part.toml --input signoff/ce_part.limits.toml \
	  --input designs/ce_part.json \
	  --output build/signoff/ce_part.early/report.json \
	  -- signoff run signoff/ce_part.toml --early $(PART_WORK)/placed.odb

# Views for the top: abstract LEF and one Liberty file a corner, each corner
# in its own session. They follow the latest database, the tree's once built.
PART_VIEWS := $(PART_WORK)/views
PART_VIEW_CORNERS := slow typ fast
PART_FINAL := $(PART_RESULTS)/6_final.odb
PART_FINAL_SPEF := $(PART_RESULTS)/6_final.spef
# The late ECO's database (part-final), once it exists, is the partition's
# final one; make signoff runs part-final after part-route, and the stage
# restarts whenever the routed database changes.
PART_ECO_FINAL = $(PART_WORK)/final/6_final
PART_VIEWS_ODB = $(or $(wildcard $(PART_ECO_FINAL).odb),$(wildcard $(PART_FINAL)),$(wildcard $(PART_CTS)),$(PART_PLACED))
PART_VIEWS_CLOCKS = $(if $(wildcard $(PART_CTS)),propagated,ideal)
PART_VIEWS_SPEF = $(if $(wildcard $(PART_ECO_FINAL).odb),$(PART_ECO_FINAL).spef,$(if $(wildcard $(PART_FINAL)),$(PART_FINAL_SPEF)))
PART_VIEWS_GDS = $(if $(wildcard $(PART_ECO_FINAL).odb),$(PART_ECO_FINAL).gds,$(PART_RESULTS)/6_final.gds)

# the views of one database: $(1) database, $(2) clocks, $(3) SPEF or empty,
# $(4) folder
define part_views_run
for corner in $(PART_VIEW_CORNERS); do \
  $(PART_BACK_ORFS) run RUN_SCRIPT=$(PART_ROOT)/flow/common/views.tcl \
    RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
    VIEWS_ODB=$(PART_ROOT)/$(1) VIEWS_CLOCKS=$(2) \
    VIEWS_SDC=$(PART_VIEWS_SDC) VIEWS_DIR=$(PART_ROOT)/$(4) \
    VIEWS_SPEF=$(if $(3),$(PART_ROOT)/$(3)) >/dev/null || exit 1; \
done
endef

.PHONY: part-views part-views-routed
part-views: part-place
	$(PART_STAGE) --stamp $(PART_STAMPS)/views --input $(PART_VIEWS_ODB) \
	  --input $(PART_VIEWS_SDC) --input flow/common/views.tcl \
	  --input flow/ce_part/backend.mk --input flow/ce_part/parasitics.tcl \
	  --setting "$(PART_VIEWS_ODB) $(PART_VIEWS_CLOCKS) $(PART_VIEWS_SPEF)" \
	  --output $(PART_VIEWS)/ce_part.lef \
	  $(foreach c,$(PART_VIEW_CORNERS),--output $(PART_VIEWS)/ce_part_$c.lib) \
	  -- sh -c '$(call part_views_run,$(PART_VIEWS_ODB),$(PART_VIEWS_CLOCKS),$(PART_VIEWS_SPEF),$(PART_VIEWS)) \
	     $(if $(PART_VIEWS_SPEF),&& cp $(PART_VIEWS_GDS) $(PART_VIEWS)/ce_part.gds)'

# Views of the routed database before its ECOs, which the top's flow takes
# up to its detailed route (flow/ce_top/rules.mk). The ECOs keep the
# partition's pins, layers and clock tree, so the top need not wait for them;
# its ECO and sign-off read the final views.
PART_ROUTED_VIEWS := $(PART_WORK)/views_routed
part-views-routed: part-route
	$(PART_STAGE) --stamp $(PART_STAMPS)/views_routed --input $(PART_STAMPS)/route \
	  --input $(PART_FINAL) --input $(PART_FINAL_SPEF) \
	  --input $(PART_VIEWS_SDC) --input flow/common/views.tcl \
	  --input flow/ce_part/backend.mk --input flow/ce_part/parasitics.tcl \
	  --output $(PART_ROUTED_VIEWS)/ce_part.lef \
	  $(foreach c,$(PART_VIEW_CORNERS),--output $(PART_ROUTED_VIEWS)/ce_part_$c.lib) \
	  -- sh -c '$(call part_views_run,$(PART_FINAL),propagated,$(PART_FINAL_SPEF),$(PART_ROUTED_VIEWS))'

# Scan chains, stitched by location after placement. The chain file goes to
# the top with the views.
PART_SCANNED := $(PART_WORK)/scanned.odb
PART_CHAINS := $(PART_WORK)/scan/ce_part_chains.txt
PART_LOGS := $(PART_WORK)/logs/asap7/ce_part/base

.PHONY: part-scan
part-scan: part-place
	$(PART_STAGE) --stamp $(PART_STAMPS)/scan --input $(PART_STAMPS)/place \
	  --input flow/common/scan_stitch.py --input flow/common/scan_check.py \
	  --output $(PART_SCANNED) --output $(PART_CHAINS) \
	  -- sh -c 'set -o pipefail; mkdir -p $(PART_LOGS) && \
	     openroad -python -exit flow/common/scan_stitch.py $(PART_PLACED) $(PART_SCANNED) $(PART_CHAINS) \
	       2>&1 | tee $(PART_LOGS)/4_0_scan.log | grep "scan stitch" && \
	     openroad -python -exit flow/common/scan_check.py $(PART_SCANNED) $(PART_CHAINS) \
	       2>&1 | tee -a $(PART_LOGS)/4_0_scan.log | grep "scan check"'

# Clock tree, balance and hold repair (post_cts.tcl), then the chains traced
# again, every mode timed and the tree measured at each corner.
# The flow's CTS step reads 3_place.odb, so the stitched database takes its place.
PART_CLOCK_CORNERS := slow typ fast

.PHONY: part-cts
part-cts: part-scan
	$(PART_STAGE) --stamp $(PART_STAMPS)/cts --input $(PART_STAMPS)/scan \
	  --input flow/ce_part/backend.mk --input flow/ce_part/parasitics.tcl \
	  --input flow/ce_part/pre_cts.tcl --input flow/ce_part/post_cts.tcl \
  --input flow/common/clock_gate_split.tcl --input flow/common/clock_balance.tcl \
	  --input flow/common/tree_timing.tcl --input flow/common/clock_report.tcl \
	  --output $(PART_CTS) \
	  -- sh -c 'set -o pipefail; cp $(PART_SCANNED) $(PART_RESULTS)/3_place.odb && \
	     $(PART_BACK_ORFS) do-cts >/dev/null && cp $(PART_RESULTS)/4_cts.odb $(PART_CTS) && \
	     openroad -python -exit flow/common/scan_check.py $(PART_CTS) $(PART_CHAINS) \
	       2>&1 | tee $(PART_LOGS)/4_2_scan_check.log | grep "scan check" && \
	     $(call part_tree_reports,$(PART_CTS),cts,)'

# Timing of every mode and the clock figures of every corner for a database
# with its tree: $(1) database, $(2) report folder, $(3) folder of one SPEF a
# corner, or empty for placement estimates. It is one subshell, so that after
# "A && " a failure of A is the stage's status; with bare ";" between its
# loops, the late ECO's first step failed and the stage still ended with 0.
# The four modes run side by side, then the three corners, each a session of
# its own with its own log and report files; every one is waited for and a
# failure of any ends the subshell with 1.
define part_tree_reports
( pids=; for mode in $(PART_MODES); do \
  $(PART_BACK_ORFS) run RUN_SCRIPT=$(PART_ROOT)/flow/common/tree_timing.tcl \
    RUN_LOG_NAME_STEM=$(2)_timing_$$mode TIMING_MODE=$$mode TIMING_ODB=$(PART_ROOT)/$(1) \
    TIMING_SDC=constraints/ce_part/$$mode.sdc TIMING_SPEF_DIR=$(3) \
    TIMING_REPORTS=$(PART_ROOT)/$(PART_WORK)/reports/$(2) >/dev/null & pids="$$pids $$!"; \
done; \
for p in $$pids; do wait $$p || exit 1; done; \
pids=; for corner in $(PART_CLOCK_CORNERS); do \
  $(PART_BACK_ORFS) run RUN_SCRIPT=$(PART_ROOT)/flow/common/clock_report.tcl \
    RUN_LOG_NAME_STEM=$(2)_clock_$$corner CLOCK_CORNER=$$corner CLOCK_ODB=$(PART_ROOT)/$(1) \
    CLOCK_SDC=constraints/ce_part/func.sdc CLOCK_SPEF=$(if $(3),$(3)/$$corner.spef) \
    CLOCK_REPORT=$(PART_ROOT)/$(PART_WORK)/reports/$(2)/clock_$$corner.csv >/dev/null & pids="$$pids $$!"; \
done; \
for p in $$pids; do wait $$p || exit 1; done; \
cat $(foreach m,$(PART_MODES),$(PART_WORK)/reports/$(2)/$m.csv) \
  $(foreach c,$(PART_CLOCK_CORNERS),$(PART_WORK)/reports/$(2)/clock_$c.csv) )
endef

# Global route of the tree's database, with the overflow of each layer in its
# log, and every mode timed on its parasitics
PART_GROUTED := $(PART_WORK)/groute.odb
PART_GROUTE_REPORTS := $(PART_WORK)/reports/groute

.PHONY: part-groute
part-groute: part-cts
	$(PART_STAGE) --stamp $(PART_STAMPS)/groute --input $(PART_STAMPS)/cts \
	  --input flow/common/groute.tcl \
	  --output $(PART_GROUTED) \
	  -- sh -c '$(PART_BACK_ORFS) run RUN_SCRIPT=$(PART_ROOT)/flow/common/groute.tcl \
	       RUN_LOG_NAME_STEM=5_1_groute GROUTE_INPUT=$(PART_ROOT)/$(PART_CTS) \
	       GROUTE_OUTPUT=$(PART_ROOT)/$(PART_GROUTED) GROUTE_SDC=$(PART_ROOT)/constraints/ce_part/flow.sdc \
	       GROUTE_REPORTS=$(PART_ROOT)/$(PART_GROUTE_REPORTS) >/dev/null && \
	     $(call part_tree_reports,$(PART_GROUTED),groute,$(PART_ROOT)/$(PART_GROUTE_REPORTS))'

# Detailed route, fill, the final database with its netlist, SPEF and GDS,
# then every mode timed on the extracted parasitics. The router takes eight
# threads. Extraction has one set of rules, so every corner reads one SPEF.
# The router and the ECOs after it take twelve threads, run alone.
PART_ROUTE_ORFS = $(subst NUM_CORES=4,NUM_CORES=12,$(PART_BACK_ORFS))
PART_ROUTE_REPORTS := $(PART_WORK)/reports/route

.PHONY: part-route
part-route: part-groute
	$(PART_STAGE) --stamp $(PART_STAMPS)/route --input $(PART_STAMPS)/groute \
	  --output $(PART_FINAL) --output $(PART_FINAL_SPEF) --output $(PART_RESULTS)/6_final.gds \
	  -- sh -c 'cp $(PART_GROUTED) $(PART_RESULTS)/5_1_grt.odb && \
	     cp $(PART_RESULTS)/4_cts.sdc $(PART_RESULTS)/5_1_grt.sdc && \
	     $(PART_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	       do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds >/dev/null && \
	     mkdir -p $(PART_ROUTE_REPORTS) && \
	     for corner in $(PART_CLOCK_CORNERS); do \
	       cp $(PART_FINAL_SPEF) $(PART_ROUTE_REPORTS)/$$corner.spef || exit 1; \
	     done && \
	     $(call part_tree_reports,$(PART_FINAL),route,$(PART_ROOT)/$(PART_ROUTE_REPORTS))'

# ECO on the routed database (eco.tcl): delay cells on the scan-in hops and
# drivers sized for slew, setup and hold repaired, every signal net routed
# again, then its GDS and every mode timed on its extracted SPEF. It works in
# a folder of its own, so the routed results stay as they are. Since the
# global route repairs with the margins of flow/ce_part/backend.mk, the late
# ECO (part-final) reads the routed database itself, and this stage is no
# longer part of the chain; it remains for a route that those swaps cannot
# close.
PART_ECO := $(PART_WORK)/eco
PART_ECO_RESULTS := $(PART_ECO)/results/asap7/ce_part/eco
PART_ECO_REPORTS := $(PART_WORK)/reports/eco
PART_ECO_ORFS = $(subst WORK_HOME=$(PART_ROOT)/$(PART_WORK) ,WORK_HOME=$(PART_ROOT)/$(PART_ECO) FLOW_VARIANT=eco ,$(PART_ROUTE_ORFS))

.PHONY: part-eco
part-eco: part-route
	$(PART_STAGE) --stamp $(PART_STAMPS)/eco --input $(PART_STAMPS)/route \
	  --input $(PART_FINAL) --input $(PART_FINAL_SPEF) --input flow/ce_part/eco.tcl \
	  --input flow/ce_part/backend.mk --input flow/ce_part/parasitics.tcl \
	  --input flow/common/tree_timing.tcl --input flow/common/clock_report.tcl \
	  $(foreach f,6_final.odb 6_final.v 6_final.spef 6_final.gds eco.rpt,--output $(PART_ECO)/$f) \
	  -- sh -c '$(PART_ECO_ORFS) run RUN_SCRIPT=$(PART_ROOT)/flow/ce_part/eco.tcl \
	       RUN_LOG_NAME_STEM=5_4_eco ECO_INPUT=$(PART_ROOT)/$(PART_FINAL) \
	       ECO_SPEF=$(PART_ROOT)/$(PART_FINAL_SPEF) ECO_SDC=$(PART_ROOT)/constraints/ce_part/flow.sdc \
	       ECO_DIR=$(PART_ROOT)/$(PART_ECO) >/dev/null && \
	     $(PART_ECO_ORFS) do-gds >/dev/null && \
	     cp $(PART_ECO_RESULTS)/6_final.gds $(PART_ECO)/6_final.gds && \
	     mkdir -p $(PART_ECO_REPORTS) && \
	     for corner in $(PART_CLOCK_CORNERS); do \
	       cp $(PART_ECO)/6_final.spef $(PART_ECO_REPORTS)/$$corner.spef || exit 1; \
	     done && \
	     $(call part_tree_reports,$(PART_ECO)/6_final.odb,eco,$(PART_ROOT)/$(PART_ECO_REPORTS)) && \
	     cat $(PART_ECO)/eco.rpt'

# Late ECO on the routed database: SLVT swaps of drivers over their slew
# limit and Vt swaps where setup misses on the extracted route (eco_late.tcl
# chooses them, eco_late_apply.tcl makes them), which leave every wire as it
# is. Its GDS and every mode timed on its SPEF follow.
PART_LATE := $(PART_WORK)/final
PART_LATE_RESULTS := $(PART_LATE)/results/asap7/ce_part/late
PART_LATE_REPORTS := $(PART_WORK)/reports/final
PART_LATE_ORFS = $(subst WORK_HOME=$(PART_ROOT)/$(PART_WORK) ,WORK_HOME=$(PART_ROOT)/$(PART_LATE) FLOW_VARIANT=late ,$(PART_ROUTE_ORFS))

.PHONY: part-final
part-final: part-route
	$(PART_STAGE) --stamp $(PART_STAMPS)/final --input $(PART_STAMPS)/route \
	  --input $(PART_FINAL) --input $(PART_FINAL_SPEF) --input flow/ce_part/eco_late.tcl --input flow/ce_part/eco_late_apply.tcl \
	  --input flow/ce_part/backend.mk --input flow/ce_part/parasitics.tcl \
	  --input flow/common/tree_timing.tcl --input flow/common/clock_report.tcl \
	  $(foreach f,6_final.odb 6_final.v 6_final.spef 6_final.gds eco.rpt,--output $(PART_LATE)/$f) \
	  -- sh -c '$(PART_LATE_ORFS) run RUN_SCRIPT=$(PART_ROOT)/flow/ce_part/eco_late.tcl \
	       RUN_LOG_NAME_STEM=5_5_eco_late LATE_INPUT=$(PART_ROOT)/$(PART_FINAL) \
	       LATE_SPEF=$(PART_ROOT)/$(PART_FINAL_SPEF) LATE_SDC=$(PART_ROOT)/constraints/ce_part/flow.sdc \
	       LATE_DIR=$(PART_ROOT)/$(PART_LATE) >/dev/null && \
	     $(PART_LATE_ORFS) run RUN_SCRIPT=$(PART_ROOT)/flow/ce_part/eco_late_apply.tcl \
	       RUN_LOG_NAME_STEM=5_6_eco_late_apply LATE_INPUT=$(PART_ROOT)/$(PART_FINAL) \
	       LATE_SDC=$(PART_ROOT)/constraints/ce_part/flow.sdc LATE_DIR=$(PART_ROOT)/$(PART_LATE) >/dev/null && \
	     $(PART_LATE_ORFS) do-gds >/dev/null && \
	     cp $(PART_LATE_RESULTS)/6_final.gds $(PART_LATE)/6_final.gds && \
	     mkdir -p $(PART_LATE_REPORTS) && \
	     for corner in $(PART_CLOCK_CORNERS); do \
	       cp $(PART_LATE)/6_final.spef $(PART_LATE_REPORTS)/$$corner.spef || exit 1; \
	     done && \
	     $(call part_tree_reports,$(PART_LATE)/6_final.odb,final,$(PART_ROOT)/$(PART_LATE_REPORTS)) && \
	     cat $(PART_LATE)/eco.rpt'

# The released layout (release/ce_part, scripts/release.py): the final
# database and netlist, its views and scan chains, with the digest of the
# partition's sources and tools. part-release writes it from the build;
# part-restore, when the digest matches, unpacks it and extracts from the
# database its SPEF, DEF and GDS (flow/common/release.tcl, the flow's GDS
# step), and fails if the database's facts or the SPEF's total capacitance
# differ from the release's. The release's own script and the make files,
# which change no stage, are not among the sources.
PART_RELEASE := release/ce_part
PART_SOURCES = $(PART_RTL) $(PART_SDC) $(PART_VIEWS_SDC) flow/ce_part/config.mk flow/ce_part/backend.mk \
  flow/ce_part/floorplan.py $(sort $(wildcard flow/ce_part/*.tcl)) \
  $(addprefix flow/common/,synth.tcl scan_swap.tcl place_repair.tcl mode_timing.tcl picture.py \
    scan_stitch.py scan_check.py clock_gate_split.tcl clock_balance.tcl tree_timing.tcl clock_report.tcl \
    groute.tcl views.tcl)
PART_RELEASE_ARGS = --level ce_part --release $(PART_RELEASE) --build $(PART_WORK) \
  $(foreach f,$(PART_SOURCES),--source $f) --setting "$(PART_TOOLS)"

.PHONY: part-release part-release-check part-restore
part-release:
	mkdir -p $(PART_WORK)/release
	$(PART_BACK_ORFS) run RUN_SCRIPT=$(PART_ROOT)/flow/common/release.tcl RUN_LOG_NAME_STEM=release_facts \
	  RELEASE_DB=$(PART_ROOT)/$(PART_ECO_FINAL).odb > $(PART_WORK)/release/facts.log 2>&1
	python3 scripts/release.py write $(PART_RELEASE_ARGS) --facts $(PART_WORK)/release/facts.log

part-release-check:
	python3 scripts/release.py check $(PART_RELEASE_ARGS)

part-restore: part-release-check
	python3 scripts/release.py unpack $(PART_RELEASE_ARGS)
	mkdir -p $(PART_WORK)/release $(PART_LATE_RESULTS)
	$(PART_LATE_ORFS) run RUN_SCRIPT=$(PART_ROOT)/flow/common/release.tcl RUN_LOG_NAME_STEM=release_restore \
	  RELEASE_DB=$(PART_ROOT)/$(PART_ECO_FINAL).odb RELEASE_SPEF=$(PART_ROOT)/$(PART_ECO_FINAL).spef \
	  RELEASE_DEF_OUT=$(PART_ROOT)/$(PART_LATE_RESULTS)/6_final.def > $(PART_WORK)/release/restore.log 2>&1
	python3 scripts/release.py facts $(PART_RELEASE_ARGS) --facts $(PART_WORK)/release/restore.log \
	  --spef $(PART_ECO_FINAL).spef
	$(PART_LATE_ORFS) do-gds > $(PART_WORK)/release/gds.log 2>&1
	cp $(PART_LATE_RESULTS)/6_final.gds $(PART_ECO_FINAL).gds
	cp $(PART_ECO_FINAL).gds $(PART_VIEWS)/ce_part.gds
