SHELL := /bin/bash
PYTHON_EXE ?= python3
SIGNOFF ?= signoff
THREADS ?= 4
BUILD ?= build/rop_slice
CI_BUILD ?= build/rop_slice_ci

# synthesis and floorplan
UTILIZATION ?= 54

# constraints
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc

# placement
PLACE_MODE ?= timing

# floorplan check
CHECK_DB ?= placed.odb

export BUILD UTILIZATION THREADS FUNC_SDC SHIFT_SDC PLACE_MODE

RTL_FILES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

flow_common := flow/config.tcl flow/load.tcl

# Runs one OpenROAD script with optional environment settings, logging under $(BUILD)/logs.
define openroad_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@start=$$SECONDS; \
	$(3) openroad -no_init -threads $(THREADS) -exit $(1) > $(BUILD)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/$(2).log; echo "$(2) failed, see $(BUILD)/logs/$(2).log"; exit 1; }; \
	echo "$(2): $$((SECONDS - start)) s"
endef

.PHONY: synth floorplan pdn scan global_place scan_stitch repair place timing image check-floorplan \
	ci ci-place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
global_place: $(BUILD)/global_place.odb
scan_stitch: $(BUILD)/scan_stitch.odb
repair: $(BUILD)/repair.odb
place: $(BUILD)/placed.odb timing image
timing: $(BUILD)/reports/placed_timing_func.txt $(BUILD)/reports/placed_timing_shift.txt
image: $(BUILD)/reports/placed.png

$(BUILD)/synth.v: design.json $(RTL_FILES) flow/synth.tcl flow/config.tcl
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@start=$$SECONDS; \
	yosys -q -l $(BUILD)/logs/synth.log -c flow/synth.tcl > /dev/null \
	  || { tail -n 30 $(BUILD)/logs/synth.log; exit 1; }; \
	echo "synth: $$((SECONDS - start)) s"
	@grep -E "cells$$|Chip area" $(BUILD)/reports/synth_stat.txt | tail -n 2

$(BUILD)/floorplan.odb: $(BUILD)/synth.v flow/floorplan.tcl $(FUNC_SDC) $(flow_common)
	$(call openroad_stage,flow/floorplan.tcl,floorplan)
	@grep -E "^outline|^cells and macros" $(BUILD)/logs/floorplan.log

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb flow/pdn.tcl $(flow_common)
	$(call openroad_stage,flow/pdn.tcl,pdn)
	@grep -E "bumps," $(BUILD)/logs/pdn.log

$(BUILD)/scan.odb: $(BUILD)/pdn.odb flow/scan_swap.tcl $(flow_common)
	$(call openroad_stage,flow/scan_swap.tcl,scan_swap)

$(BUILD)/global_place.odb: $(BUILD)/scan.odb flow/global_place.tcl $(FUNC_SDC) $(flow_common)
	$(call openroad_stage,flow/global_place.tcl,global_place)
	@grep -E "^(wns|tns|Design area)" $(BUILD)/logs/global_place.log

$(BUILD)/scan_stitch.odb: $(BUILD)/global_place.odb flow/scan_stitch.tcl $(flow_common)
	$(call openroad_stage,flow/scan_stitch.tcl,scan_stitch)

$(BUILD)/repair.odb: $(BUILD)/scan_stitch.odb flow/repair.tcl $(FUNC_SDC) $(flow_common)
	$(call openroad_stage,flow/repair.tcl,repair)
	@grep -E "^(wns|tns|Design area)" $(BUILD)/logs/repair.log

$(BUILD)/placed.odb: $(BUILD)/repair.odb flow/detail_place.tcl $(flow_common)
	$(call openroad_stage,flow/detail_place.tcl,detail_place)

$(BUILD)/reports/placed_timing_%.txt: $(BUILD)/placed.odb flow/report_timing.tcl constraints/%.sdc $(flow_common)
	$(call openroad_stage,flow/report_timing.tcl,report_timing_$*,MODE=$* CHECKPOINT=placed.odb)
	@tail -n 1 $(BUILD)/logs/report_timing_$*.log

$(BUILD)/reports/placed.png: $(BUILD)/placed.odb scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/placed.def $@

check-floorplan:
	$(call openroad_stage,scripts/check_floorplan.tcl,check_floorplan_$(basename $(notdir $(CHECK_DB))),CHECK_DB=$(CHECK_DB))
	@grep -E "^check" $(BUILD)/logs/check_floorplan_$(basename $(notdir $(CHECK_DB))).log

# CI places in a build folder of its own, without the timing-driven and routability passes of global
# placement, which take most of the 20 minutes that CI may use. Every part runs, and any failure fails CI.
ci-place:
	$(MAKE) --no-print-directory $(CI_BUILD)/scan_stitch.odb BUILD=$(CI_BUILD) PLACE_MODE=wirelength

ci:
	@status=0; start=$$SECONDS; \
	$(SIGNOFF) run signoff/rop_slice.toml -j $(THREADS) --only lock,design,bench,mutants || status=1; \
	$(MAKE) --no-print-directory ci-place || status=1; \
	$(SIGNOFF) run signoff/rop_slice.toml --early $(CI_BUILD)/scan_stitch.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan BUILD=$(CI_BUILD) CHECK_DB=scan_stitch.odb || status=1; \
	echo "ci: $$((SECONDS - start)) s, $$([ $$status = 0 ] && echo pass || echo FAIL)"; \
	exit $$status

include model/model.mk
