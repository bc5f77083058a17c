# Thunersee-ROP back end

DESIGN := rop_slice
PYTHON_EXE ?= python3

# ---------------------------------------------------------------------------
# Flow: scan chains, clock tree, routing, layout
# ---------------------------------------------------------------------------

.PHONY: scan_stitch cts global_route route eco gds handoff final_report backend

scan_stitch: $(BUILD)/scan_stitch.odb
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
gds: $(BUILD)/final.gds
backend: gds handoff

$(eval $(call openroad_stage,scan_stitch,$(BUILD)/detail_place.odb))
$(eval $(call openroad_stage,cts,$(BUILD)/scan_stitch.odb))
$(BUILD)/stamps/cts: flow/clock_repair.tcl
$(eval $(call openroad_stage,global_route,$(BUILD)/cts.odb))

# The router took 84 minutes at 14 threads in run 009, over the stage time-out
ROUTE_TIMEOUT ?= 43200

$(BUILD)/stamps/detail_route: $(BUILD)/global_route.odb flow/detail_route.tcl $(STAGE_COMMON) FORCE
	$(call stamp)

$(BUILD)/route.odb: $(BUILD)/stamps/detail_route
	$(call run_stage,detail_route,timeout $(ROUTE_TIMEOUT) openroad -no_init -exit -threads $(THREADS) flow/detail_route.tcl)
	@echo "flow: $$(grep -o '[0-9]* violations left' $(BUILD)/logs/detail_route.log)"

# Extract the routed layout in a session of its own
$(BUILD)/stamps/extract: $(BUILD)/route.odb flow/extract.tcl $(STAGE_COMMON) FORCE
	$(call stamp)

$(BUILD)/route.spef: $(BUILD)/stamps/extract
	$(call run_stage,extract,EXTRACT_ODB=$(BUILD)/route.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl)

# Repair timing on the routed layout in two rounds
# Each round repairs, routes the whole die again and extracts it (flow/eco.tcl). The
# second mends what the first one's routing moved, and changes nothing when the first left no
# miss. The rounds have the router's time-out.
$(BUILD)/stamps/eco_1: $(BUILD)/route.odb $(BUILD)/route.spef flow/eco.tcl flow/clock_repair.tcl flow/port_registers.tcl flow/gate_views.tcl $(STAGE_COMMON) FORCE
	$(call stamp)

$(BUILD)/eco_1.odb: $(BUILD)/stamps/eco_1
	$(call run_stage,eco_1,ECO_INPUT=$(BUILD)/route ECO_OUTPUT=$(BUILD)/eco_1 timeout $(ROUTE_TIMEOUT) openroad -no_init -exit -threads $(THREADS) flow/eco.tcl)
	@grep "^eco: " $(BUILD)/logs/eco_1.log | tail -4

$(BUILD)/eco_1.spef: $(BUILD)/eco_1.odb ;

$(BUILD)/stamps/eco: $(BUILD)/eco_1.odb $(BUILD)/eco_1.spef flow/eco.tcl flow/clock_repair.tcl flow/port_registers.tcl flow/gate_views.tcl $(STAGE_COMMON) FORCE
	$(call stamp)

$(BUILD)/eco.odb: $(BUILD)/stamps/eco
	$(call run_stage,eco,ECO_INPUT=$(BUILD)/eco_1 ECO_OUTPUT=$(BUILD)/eco timeout $(ROUTE_TIMEOUT) openroad -no_init -exit -threads $(THREADS) flow/eco.tcl)
	@grep "^eco: " $(BUILD)/logs/eco.log | tail -4

$(BUILD)/eco.spef: $(BUILD)/eco.odb ;

# Give the drivers of the last slow pins a faster flavour of the same footprint
# (flow/vt_repair.tcl): the wires stay, and the stage fails on any miss that is left.
$(BUILD)/stamps/vt_repair: $(BUILD)/eco.odb $(BUILD)/eco.spef flow/vt_repair.tcl flow/gate_views.tcl $(STAGE_COMMON) FORCE
	$(call stamp)

$(BUILD)/vt_repair.odb: $(BUILD)/stamps/vt_repair
	$(call run_stage,vt_repair,$(OPENROAD) flow/vt_repair.tcl)
	@grep "^vt_repair: " $(BUILD)/logs/vt_repair.log

$(eval $(call openroad_stage,final,$(BUILD)/vt_repair.odb))

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb ;

$(BUILD)/stamps/gds: $(BUILD)/final.def flow/gds.py $(TECH) FORCE
	$(call stamp)

$(BUILD)/final.gds: $(BUILD)/stamps/gds
	$(call run_stage,gds,$(PYTHON_EXE) flow/gds.py $(TECH) $(BUILD)/final.def $@)

# ---------------------------------------------------------------------------
# Back-end checks
# ---------------------------------------------------------------------------

.PHONY: check-scan check-chains check-reset-x check-reset-x-netlist check-vt check-cts-skew check-withdrawn-gds check-backend bump-sources

$(BUILD)/reports/scan_chains.rpt: $(BUILD)/scan_stitch.odb ;

check-scan: $(BUILD)/final.v $(BUILD)/reports/scan_chains.rpt
	$(PYTHON_EXE) scripts/check_scan_shift.py $(BUILD)/final.v $(BUILD)/reports/scan_chains.rpt $(BUILD)/scan_shift

check-chains: $(BUILD)/floorplan.odb $(BUILD)/detail_place.odb $(BUILD)/reports/scan_chains.rpt
	@FLOORPLAN_ODB=$(BUILD)/floorplan.odb PLACED_ODB=$(BUILD)/detail_place.odb SCAN_CHAINS=$(BUILD)/reports/scan_chains.rpt \
		openroad -no_init -exit scripts/check_floorplan.tcl

check-reset-x:
	scripts/check_reset_x.sh $(BUILD)/reset_x

check-reset-x-netlist: $(BUILD)/final.v
	scripts/check_reset_x.sh $(BUILD)/reset_x_netlist $<

check-vt: $(BUILD)/final.odb
	@CHECK_ODB=$< openroad -no_init -exit scripts/check_vt_mix.tcl

check-cts-skew: $(BUILD)/cts.odb
	@CHECK_ODB=$< openroad -no_init -exit -threads $(THREADS) scripts/check_clock_skew.tcl

check-withdrawn-gds: $(BUILD)/final.v $(BUILD)/final.gds
	@CHECK_FILES="$^" openroad -no_init -exit scripts/check_withdrawn.tcl

check-backend: check-chains check-scan check-reset-x check-reset-x-netlist check-vt check-withdrawn-gds

# Write the supply feed points under the assumed bump array for the sign-off configuration
signoff/power_sources.toml: $(BUILD)/final.odb scripts/bump_sources.tcl
	@CHECK_ODB=$< SOURCES_FILE=$@.new openroad -no_init -exit scripts/bump_sources.tcl
	@test $$(grep -c "^sources\." $@.new) -eq 2 || { echo "bump-sources: no feed points written"; rm -f $@.new; exit 1; }
	@python3 -c 'import sys, tomllib; tomllib.load(open(sys.argv[1], "rb"))' $@.new || { echo "bump-sources: $@.new is no valid TOML"; rm -f $@.new; exit 1; }
	@mv $@.new $@

bump-sources: signoff/power_sources.toml

include flow/handoff.mk

# ---------------------------------------------------------------------------
# Sign-off of the level
# ---------------------------------------------------------------------------

# Every own script that sign-off does not cover, each run even when another fails
OWN_CHECKS := check-chains check-scan check-reset-x check-reset-x-netlist check-vt check-withdrawn-gds check-floorplan check-cts-skew check-views
SIGNOFF_ARGS ?=

# The own scripts run beside sign-off, since none of them reads what it writes; the view
# check compares against sign-off's report, so it runs after it. Sign-off's output goes to
# a log of its own, shown when it ends, so that the two do not interleave.
SIGNOFF_LOG := $(BUILD)/logs/signoff.log

.PHONY: signoff
signoff: $(BUILD)/final.gds signoff/power_sources.toml handoff
	@failed=""; mkdir -p $(dir $(SIGNOFF_LOG)); \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) > $(SIGNOFF_LOG) 2>&1 & signoff_pid=$$!; \
	for check in $(filter-out check-views,$(OWN_CHECKS)); do \
		echo "signoff: make $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	wait $$signoff_pid || failed="signoff$$failed"; \
	echo "signoff: output of signoff run ($(SIGNOFF_LOG))"; cat $(SIGNOFF_LOG); \
	echo "signoff: make check-views"; \
	$(MAKE) --no-print-directory check-views || failed="$$failed check-views"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in $$failed"; exit 1; fi; \
	echo "signoff: every check passed"
