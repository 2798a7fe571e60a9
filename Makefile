# Astorga-CE build and sign-off
SHELL := /bin/bash
BUILD := build
SIGNOFF_CORES ?= 8

.PHONY: all help bench function bench-lanes ci model cases signoff clean-signoff

all: help

help:
	@echo "make ci          checks that run on every landing (the project's test command)"
	@echo "make function    signoff lock, design and bench at both levels"
	@echo "make bench-lanes the workload runs with the partitions at LANES (default 3), against its slot bound"
	@echo "make cases       regenerate tests/cases from the model"
	@echo "make part-place  partition flow through global placement"
	@echo "make top-place   top flow through global placement"
	@echo "make signoff     every level as far as the flows go, own checks, the sign-off command"
	@echo "make handoff     the release's views of both levels in build/handoff, with their checks and manifest"

-include flow/ce_part/rules.mk
-include flow/ce_top/rules.mk
-include flow/handoff.mk

# Function checks
function:
	signoff run signoff/ce_part.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/function_part
	signoff run signoff/ce_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/function_top

bench: function

# The workload runs of the testbench with every partition at LANES = 1, 2 or 3.
# The requirements give one slot's pilots in about 80,000 cycles with one
# lane, at most 40,000 with two and about 27,000 with three, and each of these
# is taken as the bound on the measured slot, workload and workload64 alike
# (workload alone with one lane, since the bench holds workload64 to 40,000).
LANES ?= 3
LANES_BOUND_1 := 80000
LANES_BOUND_2 := 40000
LANES_BOUND_3 := 27000

bench-lanes:
	bash scripts/bench_lanes.sh $(LANES) $(LANES_BOUND_$(LANES)) $(BUILD)/bench_lanes/lanes$(LANES)

# Reference model and vectors
cases:
	python3 model/gen_cases.py

model: cases
	python3 model/accuracy.py

ci:
	bash scripts/ci_checks.sh

signoff:
	bash scripts/signoff_all.sh

# Partition through global and detailed placement, without timing repair, and
# the early sign-off checks on it: the flow steps that CI runs on every landing.
PART_GPLACED := build/ce_part/gplaced.odb

.PHONY: part-gplace part-gplace-early part-gplace-floorplan

part-gplace: part-floorplan
	$(PART_STAGE) --stamp $(PART_STAMPS)/gplace \
	  --input $(PART_STAMPS)/floorplan $(foreach f,$(PART_SDC),--input $f) \
	  --output $(PART_GPLACED) \
	  -- sh -c '$(PART_ORFS) do-place && cp $(PART_RESULTS)/3_place.odb $(PART_GPLACED)'

part-gplace-early: part-gplace
	signoff run signoff/ce_part.toml -j $(SIGNOFF_CORES) --early $(PART_GPLACED) --out build/signoff/ce_part.early_gplaced

part-gplace-floorplan: part-gplace
	python3 scripts/check_floorplan.py ce_part --odb $(PART_GPLACED)
