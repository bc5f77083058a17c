# Thunersee-ROP back end

DESIGN := rop_slice
PYTHON_EXE ?= python3
HANDOFF := $(BUILD)/handoff

# ---------------------------------------------------------------------------
# Flow: scan chains, clock tree, routing, layout
# ---------------------------------------------------------------------------

.PHONY: scan_stitch cts global_route route gds handoff final_report backend

scan_stitch: $(BUILD)/scan_stitch.odb
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
route: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
handoff: $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_ss.lib $(HANDOFF)/$(DESIGN)_ff.lib final_report
final_report: $(BUILD)/reports/final_summary_func.rpt $(BUILD)/reports/final_summary_shift.rpt
backend: gds handoff

$(eval $(call openroad_stage,scan_stitch,$(BUILD)/detail_place.odb))
$(eval $(call openroad_stage,cts,$(BUILD)/scan_stitch.odb))
$(eval $(call openroad_stage,global_route,$(BUILD)/cts.odb))

$(BUILD)/stamps/detail_route: $(BUILD)/global_route.odb flow/detail_route.tcl $(STAGE_COMMON) FORCE
	$(call stamp)

$(BUILD)/final.odb: $(BUILD)/stamps/detail_route
	$(call run_stage,detail_route,$(OPENROAD) flow/detail_route.tcl)
	@echo "flow: $$(grep -o '[0-9]* violations left' $(BUILD)/logs/detail_route.log)"

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb ;

$(BUILD)/stamps/gds: $(BUILD)/final.def flow/gds.py $(TECH) FORCE
	$(call stamp)

$(BUILD)/final.gds: $(BUILD)/stamps/gds
	$(call run_stage,gds,$(PYTHON_EXE) flow/gds.py $(TECH) $(BUILD)/final.def $@)

# ---------------------------------------------------------------------------
# Hand-off views and final timing
# ---------------------------------------------------------------------------

$(BUILD)/stamps/handoff: $(BUILD)/final.odb flow/handoff.tcl $(STAGE_COMMON) FORCE
	$(call stamp)

$(HANDOFF)/$(DESIGN).lef: $(BUILD)/stamps/handoff
	$(call run_stage,handoff,$(OPENROAD) flow/handoff.tcl)

# One session a corner, because a session with both gives the fast view slow arcs
$(BUILD)/stamps/timing_model_%: $(BUILD)/final.odb flow/timing_model.tcl $(STAGE_COMMON) FORCE
	$(call stamp,$*)

$(HANDOFF)/$(DESIGN)_%.lib: $(BUILD)/stamps/timing_model_%
	$(call run_stage,timing_model_$*,CORNER=$* $(OPENROAD) flow/timing_model.tcl)

$(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF)/$(DESIGN)_%.lib ;

$(BUILD)/stamps/final_report_%: $(HANDOFF)/$(DESIGN)_ss.spef $(HANDOFF)/$(DESIGN)_ff.spef flow/final_report.tcl $(STAGE_COMMON) FORCE
	$(call stamp,$*)

$(BUILD)/reports/final_summary_%.rpt: $(BUILD)/stamps/final_report_%
	$(call run_stage,final_report_$*,MODE=$* $(OPENROAD) flow/final_report.tcl)

# ---------------------------------------------------------------------------
# Back-end checks
# ---------------------------------------------------------------------------

.PHONY: check-scan check-reset-x check-reset-x-netlist check-vt check-clock-skew check-cts-skew check-withdrawn-gds check-backend bump-sources

$(BUILD)/reports/scan_chains.rpt: $(BUILD)/scan_stitch.odb ;

check-scan: $(BUILD)/final.v $(BUILD)/reports/scan_chains.rpt
	$(PYTHON_EXE) scripts/check_scan_shift.py $(BUILD)/final.v $(BUILD)/reports/scan_chains.rpt $(BUILD)/scan_shift

check-reset-x:
	scripts/check_reset_x.sh $(BUILD)/reset_x

check-reset-x-netlist: $(BUILD)/final.v
	scripts/check_reset_x.sh $(BUILD)/reset_x_netlist $<

check-vt: $(BUILD)/final.odb
	@CHECK_ODB=$< openroad -no_init -exit scripts/check_vt_mix.tcl

check-cts-skew: $(BUILD)/cts.odb
	@CHECK_ODB=$< openroad -no_init -exit -threads $(THREADS) scripts/check_clock_skew.tcl

check-clock-skew: $(HANDOFF)/$(DESIGN)_ss.spef $(HANDOFF)/$(DESIGN)_ff.spef
	@CHECK_ODB=$(BUILD)/final.odb SPEF_SS=$(HANDOFF)/$(DESIGN)_ss.spef SPEF_FF=$(HANDOFF)/$(DESIGN)_ff.spef \
		openroad -no_init -exit -threads $(THREADS) scripts/check_clock_skew.tcl

check-withdrawn-gds: $(BUILD)/final.gds
	@CHECK_FILES="$<" openroad -no_init -exit scripts/check_withdrawn.tcl

check-backend: check-scan check-reset-x check-vt check-clock-skew check-withdrawn-gds

# Print the supply feed points under the assumed bump array for the sign-off configuration
bump-sources: $(BUILD)/final.odb
	@CHECK_ODB=$< openroad -no_init -exit scripts/bump_sources.tcl 2>&1 | grep "^sources\."
