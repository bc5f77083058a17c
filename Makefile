# Thunersee-ROP build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

# Keep the stamps that pattern rules make, which make would otherwise delete as intermediate
.SECONDARY:

# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------

BUILD ?= build/rop_slice
DESIGN_JSON ?= design.json
VT ?= LVT RVT SLVT
STAGE_TIMEOUT ?= 5400
THREADS ?= 8
SIGNOFF_CONFIG ?= signoff/rop_slice.toml

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp
export BUILD
export DESIGN_JSON
export VT
export THREADS
export TECH := $(BUILD)/tech.tcl
export SDC := constraints/func.sdc

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC_FILES := $(wildcard constraints/*.sdc)
STAGE_COMMON := flow/setup.tcl flow/settings.tcl flow/timing.tcl flow/pins.tcl $(SDC_FILES) $(TECH)
OPENROAD := timeout $(STAGE_TIMEOUT) openroad -no_init -exit -threads $(THREADS)

# Rewrite a stage's content stamp only when the hash of its inputs changes, so that make
# reruns the stage on a changed content and never on a touched date alone.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# Run one stage with its log, and record its time
define run_stage
@mkdir -p $(BUILD)/logs $(BUILD)/reports
@echo "flow: $(1) started"
@start=$$(date +%s); \
	if ! $(2) > $(BUILD)/logs/$(1).log 2>&1; then \
		tail -25 $(BUILD)/logs/$(1).log; echo "flow: $(1) failed, see $(BUILD)/logs/$(1).log"; exit 1; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1) $$seconds" >> $(BUILD)/reports/runtime.txt; \
	echo "flow: $(1) done in $$seconds s"
endef

# ---------------------------------------------------------------------------
# Flow: technology, synthesis, floorplan, power grid, scan, placement
# ---------------------------------------------------------------------------

.PHONY: tech synth floorplan pdn scan global_place repair place

tech: $(TECH)
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
global_place: $(BUILD)/global_place.odb
repair: $(BUILD)/repair.odb
place: $(BUILD)/reports/placed_summary.rpt

$(BUILD)/stamps/tech: flow/tech.tcl FORCE
	$(call stamp,$(VT) $(FLOW_HOME))

$(TECH): $(BUILD)/stamps/tech
	$(call run_stage,tech,tclsh flow/tech.tcl $@)

# Take only the design's own entries of design.json, so that a change to the testbench
# section does not synthesize again
DESIGN_ENTRIES := $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(d["top"], *d["files"], *d["inc"])' $(DESIGN_JSON))

$(BUILD)/stamps/synth: $(RTL_FILES) flow/synth.tcl flow/settings.tcl $(TECH) FORCE
	$(call stamp,$(DESIGN_ENTRIES))

$(BUILD)/synth.v: $(BUILD)/stamps/synth
	$(call run_stage,synth,timeout $(STAGE_TIMEOUT) yosys -c flow/synth.tcl)
	@grep -E "^ +[0-9]+ .* cells$$|Chip area" $(BUILD)/reports/synth_cells.rpt

# One OpenROAD stage: its name and the checkpoint that it reads
define openroad_stage
$(BUILD)/stamps/$(1): $(2) flow/$(1).tcl $(STAGE_COMMON) FORCE
	$$(call stamp)

$(BUILD)/$(1).odb: $(BUILD)/stamps/$(1)
	$$(call run_stage,$(1),$(OPENROAD) flow/$(1).tcl)
endef

$(eval $(call openroad_stage,floorplan,$(BUILD)/synth.v))
$(eval $(call openroad_stage,pdn,$(BUILD)/floorplan.odb))
$(eval $(call openroad_stage,scan,$(BUILD)/pdn.odb))
$(eval $(call openroad_stage,global_place,$(BUILD)/scan.odb))
$(eval $(call openroad_stage,repair,$(BUILD)/global_place.odb))
$(eval $(call openroad_stage,detail_place,$(BUILD)/repair.odb))

$(BUILD)/stamps/report: $(BUILD)/detail_place.odb flow/report.tcl $(STAGE_COMMON) FORCE
	$(call stamp)

# Stop the flow on a constraint that names nothing or an endpoint that nothing constrains
$(BUILD)/reports/placed_summary.rpt: $(BUILD)/stamps/report
	$(call run_stage,report,$(OPENROAD) flow/report.tcl)
	@if grep -E "STA-03(49|50|63|66)\]|unconstrained endpoints" $(BUILD)/logs/*.log; then \
		echo "flow: FAIL, the constraints above match nothing or leave endpoints free"; rm -f $@; exit 1; fi
	@cat $@

# ---------------------------------------------------------------------------
# Project checks
# ---------------------------------------------------------------------------

.PHONY: check-withdrawn check-floorplan early

check-withdrawn: $(BUILD)/synth.v $(BUILD)/detail_place.odb
	@CHECK_FILES="$^" openroad -no_init -exit scripts/check_withdrawn.tcl

check-floorplan: $(BUILD)/floorplan.odb $(BUILD)/detail_place.odb
	@FLOORPLAN_ODB=$(BUILD)/floorplan.odb PLACED_ODB=$(BUILD)/detail_place.odb \
		openroad -no_init -exit scripts/check_floorplan.tcl

early: $(BUILD)/detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $<

# ---------------------------------------------------------------------------
# Verification
# ---------------------------------------------------------------------------

.PHONY: test test-lanes model

# Check the lock, the design description, every testbench run, coverage and mutants, then
# every testbench run again on the slice built with two lanes
# The goals are judged in the full run, because the outline goal (die_area_um2) is measured
# only on the layout.
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/test
	scripts/bench_lanes.sh build/bench_lanes 2

# Every testbench run on the slice built with two lanes, which sign-off's runs do not build
test-lanes:
	scripts/bench_lanes.sh build/bench_lanes 2

# Check the Murphi models of the L2 protocol and the depth pipeline
model:
	model/run.sh

# ---------------------------------------------------------------------------
# Back end after placement
# ---------------------------------------------------------------------------

include flow/backend.mk
