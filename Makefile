SHELL := /bin/bash
PYTHON_EXE ?= python3
SIGNOFF ?= signoff
# --record writes the figures of a whole run to runs/signoff.csv
SIGNOFF_FLAGS ?=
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

# A stage is redone when the content of an input changes: each source has a hash file in the build folder
# whose date moves only when its content does.
HASHES := $(BUILD)/hash
hashed = $(patsubst %,$(HASHES)/%.md5,$(1))
$(HASHES)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@
FORCE:

flow_common := $(call hashed,flow/config.tcl flow/load.tcl)

# Runs one OpenROAD script with optional environment settings, logging under $(BUILD)/logs.
define openroad_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@start=$$SECONDS; \
	$(3) openroad -no_init -threads $(THREADS) -exit $(1) > $(BUILD)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/$(2).log; echo "$(2) failed, see $(BUILD)/logs/$(2).log"; exit 1; }; \
	echo "$(2): $$((SECONDS - start)) s"
endef

.PHONY: synth floorplan pdn scan global_place scan_stitch repair place timing image check-floorplan \
	ci ci-place design-figures macro-libs cts scan_order cts_repair global_route route eco setup_eco vt_recover hold_eco final gds views clock-report signoff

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
cts: $(BUILD)/cts.odb
scan_order: $(BUILD)/scan_order.odb
cts_repair: $(BUILD)/cts_repair.odb
global_route: $(BUILD)/global_route.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/eco.odb
setup_eco: $(BUILD)/setup_eco.odb
vt_recover: $(BUILD)/vt_recover.odb
hold_eco: $(BUILD)/hold_eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
clock-report: $(BUILD)/reports/clock_SS.txt $(BUILD)/reports/clock_FF.txt

$(BUILD)/synth.v: $(call hashed,design.json $(RTL_FILES) flow/synth.tcl flow/config.tcl)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@start=$$SECONDS; \
	yosys -q -l $(BUILD)/logs/synth.log -c flow/synth.tcl > /dev/null \
	  || { tail -n 30 $(BUILD)/logs/synth.log; rm -f $@; exit 1; }; \
	echo "synth: $$((SECONDS - start)) s"
	@grep -E "cells$$|Chip area" $(BUILD)/reports/synth_stat.txt | tail -n 2

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(call hashed,flow/floorplan.tcl $(FUNC_SDC)) $(flow_common)
	$(call openroad_stage,flow/floorplan.tcl,floorplan)
	@grep -E "^outline|^cells and macros" $(BUILD)/logs/floorplan.log

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb $(call hashed,flow/pdn.tcl) $(flow_common)
	$(call openroad_stage,flow/pdn.tcl,pdn)
	@grep -E "bumps," $(BUILD)/logs/pdn.log

$(BUILD)/scan.odb: $(BUILD)/pdn.odb $(call hashed,flow/scan_swap.tcl) $(flow_common)
	$(call openroad_stage,flow/scan_swap.tcl,scan_swap)

$(BUILD)/global_place.odb: $(BUILD)/scan.odb $(call hashed,flow/global_place.tcl $(FUNC_SDC)) $(flow_common)
	$(call openroad_stage,flow/global_place.tcl,global_place)
	@grep -E "^(wns|tns|Design area)" $(BUILD)/logs/global_place.log

$(BUILD)/scan_stitch.odb: $(BUILD)/global_place.odb $(call hashed,flow/scan_stitch.tcl) $(flow_common)
	$(call openroad_stage,flow/scan_stitch.tcl,scan_stitch)

$(BUILD)/repair.odb: $(BUILD)/scan_stitch.odb $(call hashed,flow/repair.tcl flow/scan_enable.tcl flow/repair_steps.tcl $(FUNC_SDC)) $(flow_common)
	$(call openroad_stage,flow/repair.tcl,repair)
	@grep -E "^(wns|tns|Design area)" $(BUILD)/logs/repair.log

$(BUILD)/placed.odb: $(BUILD)/repair.odb $(call hashed,flow/detail_place.tcl) $(flow_common)
	$(call openroad_stage,flow/detail_place.tcl,detail_place)

$(BUILD)/cts.odb: $(BUILD)/placed.odb $(call hashed,flow/cts.tcl $(FUNC_SDC)) $(flow_common)
	$(call openroad_stage,flow/cts.tcl,cts)
	@grep -E "macros clocked from" $(BUILD)/logs/cts.log

# The scan chains are ordered again along the built tree, which takes most hold paths off them.
$(BUILD)/scan_order.odb: $(BUILD)/cts.odb $(call hashed,flow/scan_order.tcl $(FUNC_SDC)) $(flow_common)
	$(call openroad_stage,flow/scan_order.tcl,scan_order,CORNERS=FF)
	@grep -E "^(before|after):|without a load" $(BUILD)/logs/scan_order.log

# The repairs after the tree and after global routing see SS and FF together for hold.
$(BUILD)/cts_repair.odb: $(BUILD)/scan_order.odb $(call hashed,flow/cts_repair.tcl flow/port_hold.tcl flow/repair_steps.tcl $(FUNC_SDC)) $(flow_common)
	$(call openroad_stage,flow/cts_repair.tcl,cts_repair,CORNERS="SS FF")
	@grep -E "^(wns|tns|worst slack|Design area)" $(BUILD)/logs/cts_repair.log

$(BUILD)/global_route.odb: $(BUILD)/cts_repair.odb $(call hashed,flow/global_route.tcl flow/port_hold.tcl flow/repair_steps.tcl $(FUNC_SDC)) $(flow_common)
	$(call openroad_stage,flow/global_route.tcl,global_route,CORNERS="SS FF")
	@grep -E "^(wns|tns|worst slack|Design area)|Total overflow|GRT-0096" $(BUILD)/logs/global_route.log | tail -n 6

# Ahead of the router the stage adds the rail stacks that pdngen leaves out at the macros' halos and a
# keep-out band along the notch's inner edges (flow/rail_stacks.tcl, flow/notch_band.tcl).
$(BUILD)/routed.odb: $(BUILD)/global_route.odb $(call hashed,flow/detail_route.tcl flow/rail_stacks.tcl flow/notch_band.tcl) $(flow_common)
	$(call openroad_stage,flow/detail_route.tcl,detail_route)
	@grep -E "^(rail stacks: [0-9]+ places|notch band|notch:)|Total number of violations|DRT-0199" $(BUILD)/logs/detail_route.log | tail -n 5

# The ECO after detailed routing repairs slew, setup and hold on the extracted wires and reroutes the
# nets that it touched. It reads the wires' parasitics from an extraction in a session of its own, since
# the extraction rewrites the routed wires. It routes, but it is not part of the path to GDS: on run 12's
# congested grid its rerouted nets took detours that left setup at -1,361.6 ps (run 13 record).
$(BUILD)/routed.spef: $(BUILD)/routed.odb $(call hashed,flow/extract.tcl) $(flow_common)
	$(call openroad_stage,flow/extract.tcl,extract_routed,CORNERS=SS CHECKPOINT=routed.odb SPEF_FILE=$@)

$(BUILD)/eco.odb: $(BUILD)/routed.odb $(BUILD)/routed.spef \
	  $(call hashed,flow/eco.tcl flow/port_hold.tcl flow/repair_steps.tcl $(FUNC_SDC)) $(flow_common)
	$(call openroad_stage,flow/eco.tcl,eco,CORNERS="SS FF")
	@grep -E "^(wns|tns|worst slack)|^eco:|DRT-0199" $(BUILD)/logs/eco.log | tail -n 8

# Setup repair by threshold swaps on the routed wires: the data cells on every path that misses setup move
# one threshold step down, with the same outlines and pins, so nothing is rerouted (flow/setup_eco.tcl).
$(BUILD)/setup_eco.odb: $(BUILD)/routed.odb $(BUILD)/routed.spef $(call hashed,flow/setup_eco.tcl flow/vt_steps.tcl) $(flow_common)
	$(call openroad_stage,flow/setup_eco.tcl,setup_eco,CORNERS="SS FF" SPEF_FILE=$(BUILD)/routed.spef)
	@grep -E "^(before|after|round|leakage at|[0-9]+ cells moved)" $(BUILD)/logs/setup_eco.log

# Leakage recovery: cells with setup slack to spare move one threshold step up on the routed wires, with
# the same outlines and pins, so nothing is rerouted (flow/vt_recover.tcl).
$(BUILD)/vt_recover.odb: $(BUILD)/setup_eco.odb $(BUILD)/routed.spef $(call hashed,flow/vt_recover.tcl flow/vt_steps.tcl) $(flow_common)
	$(call openroad_stage,flow/vt_recover.tcl,vt_recover,CORNERS="SS FF" CHECKPOINT=setup_eco.odb SPEF_FILE=$(BUILD)/routed.spef)
	@grep -E "^(before|after|leakage at|[0-9]+ cells moved)" $(BUILD)/logs/vt_recover.log

# Hold repair by threshold swaps on the routed wires: a data cell on a path under the hold target slows
# one step, so nothing is rerouted (flow/hold_eco.tcl).
$(BUILD)/hold_eco.odb: $(BUILD)/vt_recover.odb $(BUILD)/routed.spef $(call hashed,flow/hold_eco.tcl flow/vt_steps.tcl) $(flow_common)
	$(call openroad_stage,flow/hold_eco.tcl,hold_eco,CORNERS="SS FF" SPEF_FILE=$(BUILD)/routed.spef)
	@grep -E "^(before|after|round|endpoints under|[0-9]+ cells slowed)" $(BUILD)/logs/hold_eco.log

$(BUILD)/final.odb: $(BUILD)/hold_eco.odb $(call hashed,flow/final.tcl) $(flow_common)
	$(call openroad_stage,flow/final.tcl,final)

$(BUILD)/final.gds: $(BUILD)/final.odb $(call hashed,scripts/stream_gds.py)
	@$(PYTHON_EXE) scripts/stream_gds.py $(BUILD)/final.def $@ 2> $(BUILD)/logs/stream_gds.log \
	  || { tail -n 5 $(BUILD)/logs/stream_gds.log; rm -f $@; exit 1; }

# The clock report reads the routed database with the corner's extracted parasitics, those of the views.
$(BUILD)/reports/clock_%.txt: $(BUILD)/final.odb $(BUILD)/views/rop_slice_%.spef \
	  $(call hashed,scripts/clock_report.tcl $(FUNC_SDC)) $(flow_common)
	$(call openroad_stage,scripts/clock_report.tcl,clock_report_$*,CORNERS=$* CHECKPOINT=final.odb \
	  SPEF=$(BUILD)/views/rop_slice_$*.spef)
	@cat $@ | head -n 8

$(BUILD)/reports/routed.png: $(BUILD)/final.odb $(call hashed,scripts/layout_image.py)
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/final.def $@ --routing

# run-time Liberty of the macros without internal power, for sign-off
MACROS := fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256
macro-libs: $(call hashed,scripts/macro_liberty.py)
	$(PYTHON_EXE) scripts/macro_liberty.py build/macros $(MACROS)

# The whole sign-off: the flow to GDS and the views, every check of the sign-off tool, and the project's
# own checks. Every part runs, and any failure fails the target.
signoff:
	@$(MAKE) --no-print-directory gds views clock-report macro-libs $(BUILD)/reports/routed.png
	@status=0; \
	$(SIGNOFF) run signoff/rop_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	for target in scan-sim xcheck flop-outputs power-ratios sram-enables ir-margin rail-spans; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	$(MAKE) --no-print-directory design-figures CHECK_DB=final.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=final.odb || status=1; \
	echo "signoff: $$([ $$status = 0 ] && echo pass || echo FAIL)"; \
	exit $$status

$(BUILD)/reports/placed_timing_%.txt: $(BUILD)/placed.odb $(call hashed,flow/report_timing.tcl constraints/%.sdc) $(flow_common)
	$(call openroad_stage,flow/report_timing.tcl,report_timing_$*,MODE=$* CHECKPOINT=placed.odb)
	@tail -n 1 $(BUILD)/logs/report_timing_$*.log

$(BUILD)/reports/placed.png: $(BUILD)/placed.odb $(call hashed,scripts/layout_image.py)
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/placed.def $@

design-figures:
	$(call openroad_stage,scripts/design_figures.tcl,design_figures,CHECKPOINT=$(CHECK_DB))
	@grep -E "^(bounding|cells|utilization|SLVT|design figures)" $(BUILD)/logs/design_figures.log

check-floorplan:
	$(call openroad_stage,scripts/check_floorplan.tcl,check_floorplan_$(basename $(notdir $(CHECK_DB))),CHECK_DB=$(CHECK_DB))
	@grep -E "^check" $(BUILD)/logs/check_floorplan_$(basename $(notdir $(CHECK_DB))).log

# CI places in a build folder of its own, without the timing-driven and routability passes of global
# placement, which take most of the 20 minutes that CI may use. Every part runs, and any failure fails CI.
ci-place:
	$(MAKE) --no-print-directory $(CI_BUILD)/scan_stitch.odb BUILD=$(CI_BUILD) PLACE_MODE=wirelength

ci:
	@status=0; start=$$SECONDS; \
	$(MAKE) --no-print-directory macro-libs || status=1; \
	$(SIGNOFF) run signoff/rop_slice.toml -j $(THREADS) --only lock,design,bench,mutants,coverage || status=1; \
	$(MAKE) --no-print-directory ci-place || status=1; \
	$(SIGNOFF) run signoff/rop_slice.toml --early $(CI_BUILD)/scan_stitch.odb || status=1; \
	$(MAKE) --no-print-directory flop-outputs NETLIST=$(CI_BUILD)/synth.v || status=1; \
	$(MAKE) --no-print-directory formal || status=1; \
	$(MAKE) --no-print-directory check-floorplan BUILD=$(CI_BUILD) CHECK_DB=scan_stitch.odb || status=1; \
	echo "ci: $$((SECONDS - start)) s, $$([ $$status = 0 ] && echo pass || echo FAIL)"; \
	exit $$status

include model/model.mk

# gate-level checks
NETLIST ?= $(BUILD)/final.v
SCAN_CHAINS ?= $(BUILD)/scan_chains_ordered.txt
SYNCHRONIZERS ?= $(BUILD)/synchronizers.txt
GATE_BUILD ?= build/gates
GATE_THREADS ?= 3

.PHONY: scan-sim xcheck flop-outputs

scan-sim:
	$(PYTHON_EXE) scripts/scan_shift.py $(NETLIST) $(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS)) \
	  --synchronizers $(SYNCHRONIZERS) --build $(GATE_BUILD)/scan --threads $(GATE_THREADS)

xcheck:
	$(PYTHON_EXE) scripts/xcheck.py $(NETLIST) --build $(GATE_BUILD)/xcheck

flop-outputs:
	$(PYTHON_EXE) scripts/check_flop_outputs.py $(NETLIST) --interface doc/interface.rst

# proofs
FORMAL_BUILD ?= build/formal

.PHONY: formal
formal:
	@rm -rf $(FORMAL_BUILD) && mkdir -p $(FORMAL_BUILD)
	cd formal && sby --prefix $(abspath $(FORMAL_BUILD))/intake_empty -f intake_empty.sby

# power ratios and SRAM enables
SPEF ?= $(wildcard $(VIEWS)/rop_slice_SS.spef)
POWER_BUILD ?= build/power
POWER_THREADS ?= 3
SRAM_RUNS ?= partial idle
SRAM_PLUSARGS ?=

.PHONY: power-ratios sram-enables ir-margin rail-spans

power-ratios:
	$(PYTHON_EXE) scripts/power_ratios.py --netlist $(NETLIST) --build $(POWER_BUILD)/ratios \
	  --threads $(POWER_THREADS) $(if $(SPEF),--spef $(SPEF))

# The enable check runs on RTL, where the accesses can be read from the pipeline. The netlist's macro
# pins must then be enabled in exactly the same cycles and words, which the trace of the same runs in
# power-ratios shows, so that target runs first.
sram-enables:
	@mkdir -p $(POWER_BUILD)/sram_enables/logs
	@start=$$SECONDS; \
	$(PYTHON_EXE) scripts/gate_models.py - $(POWER_BUILD)/sram_enables/cells.v --cell ICGx1_ASAP7_75t_L \
	  > /dev/null || exit 1; \
	$(PYTHON_EXE) scripts/build_bench.py --top rop_sram_enables --dir $(POWER_BUILD)/sram_enables/sim \
	  --jobs $(POWER_THREADS) $(RTL_FILES) $(POWER_BUILD)/sram_enables/cells.v models/*.sv \
	  tb/rop_model.sv tb/rop_tb.sv tb/rop_power.sv tb/rop_sram_enables.sv \
	  > $(POWER_BUILD)/sram_enables/logs/build.log 2>&1 \
	  || { tail -n 20 $(POWER_BUILD)/sram_enables/logs/build.log; echo "sram-enables: FAIL, build"; exit 1; }; \
	status=0; \
	for run in $(SRAM_RUNS); do \
	  log=$(POWER_BUILD)/sram_enables/logs/$$run.log; \
	  $(POWER_BUILD)/sram_enables/sim/sim +test=$$run +period_ns=1 +sram_trace $(SRAM_PLUSARGS) > $$log 2>&1; \
	  grep -E "^SRAM [^T]" $$log; \
	  if ! grep -qx "BENCH PASS" $$log || ! grep -q "^SRAM ENABLES PASS" $$log; then \
	    echo "sram-enables: $$run FAIL, see $$log"; status=1; \
	  fi; \
	  $(PYTHON_EXE) scripts/sram_trace.py --run $$run --rtl $$log --gates $(POWER_BUILD)/ratios/logs/$$run.log \
	    --netlist $(NETLIST) || status=1; \
	done; \
	echo "sram-enables: $$((SECONDS - start)) s, $$([ $$status = 0 ] && echo pass || echo FAIL)"; \
	exit $$status

# static IR drop at 1.25 times full-load power, from the workload's activity of power-ratios
IR_BUILD ?= $(POWER_BUILD)/ir
SIGNOFF_REPORT ?= $(wildcard build/signoff/rop_slice/report.json)

ir-margin:
	$(PYTHON_EXE) scripts/ir_margin.py --build $(BUILD) --spef $(VIEWS)/rop_slice_TT.spef \
	  --activity $(POWER_BUILD)/ratios/activity/workload.saif --macro-libs build/macros --out $(IR_BUILD) \
	  --image $(IR_BUILD)/ir_map.png --threads $(THREADS) $(if $(SIGNOFF_REPORT),--signoff-report $(SIGNOFF_REPORT))

# every followpin rail within 11 um of an M2-to-M5 stack along its length (a rail's end counts twice)
rail-spans:
	@DB=$(BUILD)/final.odb openroad -no_init -exit scripts/rail_spans.tcl 2>&1 | grep -E "^(VDD|VSS) rail|^rail-spans|rror"; \
	  exit $${PIPESTATUS[0]}

# hand-off views
# Every view comes from the final database: the Liberty of each corner in a session of its own, and the
# SPEF of each corner from an extraction of its own.
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_FILES := rop_slice.gds rop_slice.lef rop_slice.v rop_slice_physical.v rop_slice_grid.txt rop_slice_power.txt \
	$(foreach corner,$(VIEW_CORNERS),rop_slice_$(corner).lib rop_slice_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),rop_slice_$(mode).sdc)

.PHONY: compare-views
views: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	@ls $(VIEWS) | grep -vxF -f <(printf "%s\n" $(VIEW_FILES)) | sed 's/^/views: stray file /' | grep . && exit 1 || true
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS)"

$(VIEWS)/rop_slice_%.spef: $(BUILD)/final.odb $(call hashed,flow/extract.tcl) $(flow_common)
	$(call openroad_stage,flow/extract.tcl,extract_$*,CORNERS=$*)

$(VIEWS)/rop_slice_%.lib: $(VIEWS)/rop_slice_%.spef $(call hashed,flow/views.tcl $(FUNC_SDC)) $(flow_common)
	$(call openroad_stage,flow/views.tcl,views_liberty_$*,CORNERS=$* VIEW=liberty)

$(VIEWS)/rop_slice_%.sdc: $(VIEWS)/rop_slice_TT.spef $(call hashed,flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC)) $(flow_common)
	$(call openroad_stage,flow/views.tcl,views_sdc_$*,CORNERS=TT VIEW=sdc MODE=$*)

# A failing abstract is removed, so that the next run writes it again.
$(VIEWS)/rop_slice.lef $(VIEWS)/rop_slice.v $(VIEWS)/rop_slice_physical.v &: $(BUILD)/final.odb \
	  $(call hashed,flow/views.tcl scripts/check_abstract.py) $(flow_common)
	@mkdir -p $(VIEWS)
	$(call openroad_stage,flow/views.tcl,views_abstract,CORNERS=TT VIEW=abstract)
	@grep -E "^[0-9]+ signal ports|^notch" $(BUILD)/logs/views_abstract.log
	@$(PYTHON_EXE) scripts/check_abstract.py $(VIEWS)/rop_slice.lef --def $(BUILD)/final.def \
	  || { rm -f $(VIEWS)/rop_slice.lef; exit 1; }

$(VIEWS)/rop_slice_grid.txt: $(BUILD)/final.odb $(call hashed,scripts/grid_description.tcl) $(flow_common)
	@mkdir -p $(VIEWS)
	$(call openroad_stage,scripts/grid_description.tcl,grid_description,GRID_FILE=$@)

$(VIEWS)/rop_slice.gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# The power report is power-ratios' split at the specification's corner. The ratios may miss their
# targets without stopping the views, but the report must be written afresh.
$(VIEWS)/rop_slice_power.txt: $(NETLIST) $(VIEWS)/rop_slice_SS.spef \
	  $(call hashed,scripts/power_ratios.py scripts/power_ratios.tcl tb/rop_power.sv)
	@rm -f $(POWER_BUILD)/ratios/reports/power_split.txt
	-$(MAKE) --no-print-directory power-ratios SPEF=$(VIEWS)/rop_slice_SS.spef
	@test -s $(POWER_BUILD)/ratios/reports/power_split.txt || { echo "views: no power report"; exit 1; }
	cp $(POWER_BUILD)/ratios/reports/power_split.txt $@

# A second build of the views from the same database, in a fresh folder, must give the same files. The
# database is linked, not rebuilt, so make is told to leave it as it is.
REBUILD ?= $(BUILD)_rebuild
compare-views:
	@rm -rf $(REBUILD) && mkdir -p $(REBUILD)
	@for file in final.odb final.def final.v final.gds bumps.toml; do ln -s $(abspath $(BUILD))/$$file $(REBUILD)/$$file; done
	$(MAKE) --no-print-directory views BUILD=$(REBUILD) -o $(REBUILD)/final.odb -o $(REBUILD)/final.v \
	  -o $(REBUILD)/final.gds
	$(PYTHON_EXE) scripts/compare_views.py $(VIEWS) $(REBUILD)/views
