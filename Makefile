TOP := tignish_spe
DESIGN_JSON ?= design.json
BUILD := build/flow
# the thread count is fixed, so that layout runs repeat exactly on any machine
THREADS := 8
# no core affinity by default; CPUS=7-14 pins the layout steps to a core set beside other work
CPUS ?=
PIN := $(if $(CPUS),taskset -c $(CPUS))
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3

# the 1.1 ECO: patches to a copy of the sources, and the stage on the 1.0 routed database
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(shell git ls-files rtl tb model tests design.json 2>/dev/null)

# the 1.4 base: version 2 laid out again with spare cells, and its metal-only trial
BASE := build/base
# the 1.5 fix: patches to a copy of version 2's sources, taken by metal alone on the base
FIX := build/fix
FIX_SRC := $(FIX)/src

# the 1.2 speed grade: clk_core at 813.8 ps, by a timing ECO on the routed database of release 1.1
GRADE := build/grade
GRADE_PERIOD_NS := 0.8138
# the grade's constraints set the period and source the shared func constraints
GRADE_SDC := constraints/grade/tignish_spe.func.sdc
SHARED_SDC := constraints/tignish_spe.func.sdc
GRADE_CONFIG := flow/grade.mk
GRADE_START := $(GRADE)/start
GRADE_START_SPEF := $(GRADE_START)/$(TOP).slow.spef

ifneq ($(GRADE_STAGE),)
FUNC_SDC := $(GRADE_SDC)
FLOW_CONFIG := $(GRADE_CONFIG)
SIGNOFF_CONFIG := signoff/tignish_spe_grade.toml
else ifneq ($(ROWS32_STAGE),)
FUNC_SDC := constraints/tignish_spe.func.sdc
FLOW_CONFIG := flow/rows32.mk
SIGNOFF_CONFIG := signoff/tignish_spe_rows32.toml
else ifneq ($(BASE_STAGE),)
FUNC_SDC := constraints/tignish_spe.func.sdc
FLOW_CONFIG := flow/base.mk
SIGNOFF_CONFIG := signoff/tignish_spe_$(if $(FIX_STAGE),fix,base$(if $(TRIAL_STAGE),_trial)).toml
else
FUNC_SDC := constraints/tignish_spe.func.sdc
FLOW_CONFIG := flow/config.mk
SIGNOFF_CONFIG := signoff/tignish_spe$(if $(ECO_STAGE),_eco).toml
endif

SYNTH_VT := RVT LVT
# spare scan flip-flops that the flow configuration's plan gives, none where it has no spares
SPARE_FLOPS := $(shell $(PYTHON) scripts/spare_plan.py --config $(FLOW_CONFIG) --count SDF)
# a flow configuration that includes the 64-row block's takes its flavours unless it sets its own
LAYOUT_VT := $(shell sed -n "s/^export ASAP7_USE_VT = //p" $(FLOW_CONFIG) flow/config.mk | head -n 1)

# cells that neither synthesis nor repair may use: the platform's own list, then every flop but
# the one with a scan twin, and latches
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQN* DHL* DLL*

DESIGN_DIR := $(dir $(DESIGN_JSON))
RTL_FILES := $(if $(wildcard $(DESIGN_JSON)),$(addprefix $(DESIGN_DIR),$(shell $(PYTHON) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))))

# benches of the same sources: those of a patched copy sit beside its RTL
TB_DIR := $(DESIGN_DIR)tb/

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
ifneq ($(GRADE_STAGE),)
SYNTH_NETLIST := $(ECO)/flow/synth/$(TOP).v
endif
# the base and its trial take version 2's synthesis, the netlist of release 1.1
ifneq ($(BASE_STAGE),)
SYNTH_DIR := $(ECO)/flow/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
endif
ORFS_WORK := $(BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/base
REPORTS := $(ORFS_WORK)/reports/asap7/$(TOP)/base
FLOORPLAN_DEF := $(BUILD)/floorplan/$(TOP).def
GPLACE_DEF := $(BUILD)/gplace/$(TOP).def
GPLACE_NETLIST := $(BUILD)/gplace/$(TOP).v
PLACE_DEF := $(BUILD)/place/$(TOP).def
CTS_DEF := $(BUILD)/cts/$(TOP).def
GRT_DEF := $(BUILD)/grt/$(TOP).def
ROUTE_DEF := $(BUILD)/route/$(TOP).def
FINAL_DEF := $(BUILD)/final/$(TOP).def
FINAL_GDS := $(BUILD)/final/$(TOP).gds

include tools/flow.mk

.PHONY: all synth floorplan gplace place cts grt route final clock-check cell-check pin-check driver-check routed-image views \
  spare-table lef-compare \
  signoff-timing signoff-run signoff ci-flow equiv early fpcheck image clean FORCE \
  ci model-test function eco-function grade-function floorplan-cases views-cases driver-cases leakage-cases grade-cases \
  compare-cases
all: final

# content stamps: a stage is redone when the sha256 of its inputs and settings changes, whatever the dates
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(subst ',,$(3))' | sha256sum; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# synthesis
# the stamp holds the RTL files that design.json lists, not design.json itself, whose bench settings do not reach the netlist
synth: $(SYNTH_NETLIST)

ifeq ($(GRADE_STAGE)$(BASE_STAGE),)
$(SYNTH_DIR)/inputs.sha256: FORCE
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) names no RTL files"; exit 1; }
	$(call stamp,$@,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC),$(value run_synthesis) $(SYNTH_VT) $(DONT_USE) $(THREADS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -f $@
	$(run_synthesis)
	@cat $(SYNTH_DIR)/summary.txt
endif

ifneq ($(GRADE_STAGE),)
# the grade's stage: the release's routed database takes faster Vt flavours on its failing setup paths, timed on
# sign-off's extraction of that database at the grade's clock
START_RESULTS := $(ECO)/flow/orfs/results/asap7/$(TOP)/base
FLOORPLAN_DEF := build/flow/floorplan/$(TOP).def
# setup margin, hold floor and SLVT budget of the swaps, in ps and percent
GRADE_SETUP_MARGIN_PS := 5
GRADE_HOLD_FLOOR_PS := 20
SLVT_MAX_PCT := 25

$(BUILD)/route/inputs.sha256: FORCE
	$(call stamp,$@,$(START_RESULTS)/6_final.odb $(GRADE_START_SPEF) flow/grade.tcl $(FLOW_CONFIG) flow/config.mk \
	  $(FUNC_SDC) $(SHARED_SDC),$(value run_orfs) $(value run_grade) $(GRADE_SETUP_MARGIN_PS) $(GRADE_HOLD_FLOOR_PS) $(SLVT_MAX_PCT) \
	  $(THREADS))

$(ROUTE_DEF): $(BUILD)/route/inputs.sha256
	rm -f $@ $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc
	mkdir -p $(RESULTS) $(BUILD)/grade
	cp $(START_RESULTS)/6_final.odb $(RESULTS)/5_grade_start.odb
	$(run_grade)
	$(call write_def,$(RESULTS)/5_route.odb,$@)

else ifneq ($(TRIAL_STAGE),)
# a metal-only stage, the trial or the fix: the base's routed database takes spares into use by the change list,
# and only the nets that it names are routed again
START_RESULTS := $(BASE)/flow/orfs/results/asap7/$(TOP)/base
FLOORPLAN_DEF := $(BASE)/flow/floorplan/$(TOP).def
TRIAL_CHANGES := $(if $(FIX_STAGE),fix/changes.txt,base/trial_changes.txt)

$(BUILD)/route/inputs.sha256: FORCE
	$(call stamp,$@,$(START_RESULTS)/6_final.odb $(START_RESULTS)/6_final.sdc $(TRIAL_CHANGES) flow/spare_eco.tcl \
	  $(FLOW_CONFIG) flow/config.mk,$(value run_orfs) $(value run_spare_eco) $(THREADS))

$(ROUTE_DEF): $(BUILD)/route/inputs.sha256
	rm -f $@ $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc
	mkdir -p $(RESULTS) $(BUILD)/spare_eco
	cp $(START_RESULTS)/6_final.odb $(RESULTS)/5_spare_start.odb
	cp $(START_RESULTS)/6_final.sdc $(RESULTS)/5_spare_start.sdc
	$(run_spare_eco)
	$(call write_def,$(RESULTS)/5_route.odb,$@)

else ifeq ($(ECO_STAGE),)
# floorplan: outline, scan swap, pins, macros, taps and power grid
floorplan: $(FLOORPLAN_DEF)

$(BUILD)/floorplan/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$@,$(SYNTH_NETLIST) $(FUNC_SDC) $(sort $(FLOW_CONFIG) flow/config.mk) flow/floorplan.tcl flow/scan_swap.tcl \
	  flow/pin_place.tcl flow/macro_place.tcl flow/pdn.tcl,$(value run_orfs) $(DONT_USE) $(THREADS))

$(FLOORPLAN_DEF): $(BUILD)/floorplan/inputs.sha256
	rm -f $@
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(run_orfs) do-1_synth do-floorplan
	$(call write_def,$(RESULTS)/2_floorplan.odb,$@)

# global placement, scan stitching
gplace: $(GPLACE_DEF)

$(BUILD)/gplace/inputs.sha256: $(FLOORPLAN_DEF) FORCE
	$(call stamp,$@,$(BUILD)/floorplan/inputs.sha256 flow/scan_stitch.tcl flow/spare_cells.tcl,)

$(GPLACE_DEF): $(BUILD)/gplace/inputs.sha256
	rm -f $@
	$(run_orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call write_def,$(RESULTS)/3_3_place_gp.odb,$@)
	$(call write_netlist,$(RESULTS)/3_3_place_gp.odb,$(GPLACE_NETLIST))

# repair and detailed placement
place: $(PLACE_DEF) $(BUILD)/place/timing_summary.txt

$(BUILD)/place/inputs.sha256: $(GPLACE_DEF) FORCE
	$(call stamp,$@,$(BUILD)/gplace/inputs.sha256 flow/place_repair.tcl,)

$(PLACE_DEF): $(BUILD)/place/inputs.sha256
	rm -f $@
	$(run_orfs) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call write_def,$(RESULTS)/3_place.odb,$@)

$(BUILD)/place/timing_summary.txt: $(PLACE_DEF) flow/report_timing.tcl $(FUNC_SDC)
	$(run_place_timing)
	@cat $@

# clock tree, with timing repaired against it
cts: $(CTS_DEF)

$(BUILD)/cts/inputs.sha256: $(PLACE_DEF) FORCE
	$(call stamp,$@,$(BUILD)/place/inputs.sha256 flow/clock_tree.mk flow/cts_prepare.tcl flow/cts_repair.tcl,$(CTS_OPTIONS))

$(CTS_DEF): $(BUILD)/cts/inputs.sha256
	rm -f $@
	$(run_orfs) do-4_1_cts do-4_cts
	$(call write_def,$(RESULTS)/4_cts.odb,$@)

# global route, with repair on its parasitics; detailed routing starts only from a route that the summary passes
grt: $(BUILD)/grt/passed

$(BUILD)/grt/inputs.sha256: $(CTS_DEF) FORCE
	$(call stamp,$@,$(BUILD)/cts/inputs.sha256 flow/route.mk flow/grt_prepare.tcl flow/grt_report.tcl,)

$(GRT_DEF): $(BUILD)/grt/inputs.sha256
	rm -f $@ $(BUILD)/grt/summary.txt
	$(run_orfs) do-5_1_grt
	$(call write_def,$(RESULTS)/5_1_grt.odb,$@)
	cp $(REPORTS)/grt_summary.txt $(BUILD)/grt/summary.txt

$(BUILD)/grt/passed: $(GRT_DEF)
	@cat $(BUILD)/grt/summary.txt
	@grep -qx 'verdict pass' $(BUILD)/grt/summary.txt || { echo "grt: the global route is not fit for detailed routing"; exit 1; }
	cp $(BUILD)/grt/summary.txt $@

# detailed route and fill cells
route: $(ROUTE_DEF)

$(BUILD)/route/inputs.sha256: $(BUILD)/grt/passed FORCE
	$(call stamp,$@,$(BUILD)/grt/inputs.sha256,)

$(ROUTE_DEF): $(BUILD)/route/inputs.sha256
	rm -f $@
	$(run_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$(RESULTS)/5_route.odb,$@)

else
# the ECO stage: the previous release's routed database takes the fan-in cones of the changed endpoints from the
# synthesis of the patched copy, and is routed again where they touch it
START_RESULTS := build/flow/orfs/results/asap7/$(TOP)/base
FLOORPLAN_DEF := build/flow/floorplan/$(TOP).def
ECO_CONES := $(BUILD)/eco/cones.tsv

$(BUILD)/route/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$@,$(START_RESULTS)/6_final.odb $(START_RESULTS)/6_final.sdc $(SYNTH_NETLIST) eco/endpoints.txt \
	  scripts/eco_cones.py flow/eco.tcl $(FLOW_CONFIG),$(value run_orfs) $(value run_eco) $(THREADS))

$(ROUTE_DEF): $(BUILD)/route/inputs.sha256
	rm -f $@ $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc
	mkdir -p $(RESULTS) $(BUILD)/eco
	$(PYTHON) scripts/eco_cones.py --netlist $(SYNTH_NETLIST) $(addprefix --lef ,$(ASAP7_LEFS)) \
	  --endpoints eco/endpoints.txt --out $(ECO_CONES)
	cp $(START_RESULTS)/6_final.odb $(RESULTS)/5_eco_start.odb
	cp $(START_RESULTS)/6_final.sdc $(RESULTS)/5_eco_start.sdc
	$(run_eco)
	$(call write_def,$(RESULTS)/5_route.odb,$@)
endif

# final database, netlist and parasitics, and the GDS merged with the cells' layouts
final: $(FINAL_DEF) $(FINAL_GDS)

$(BUILD)/final/inputs.sha256: $(ROUTE_DEF) FORCE
	$(call stamp,$@,$(BUILD)/route/inputs.sha256 flow/finish.mk flow/final_prepare.tcl,)

$(FINAL_DEF): $(BUILD)/final/inputs.sha256
	rm -f $@
	$(run_orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(RESULTS)/6_final.v $(BUILD)/final/$(TOP).v
	cp $(RESULTS)/6_final.spef $(BUILD)/final/$(TOP).spef
	$(call write_def,$(RESULTS)/6_final.odb,$@)

$(FINAL_GDS): $(FINAL_DEF) flow/gds_pins.py
	rm -f $@
	$(run_orfs) do-gds
	$(run_gds_pins)

# the project's own checks of the final layout
# port registers within 30 ps of the registers' mean clock arrival, as the specification asks, and SRAM clock pins
# too, since they hang on the register tree; insertion delay at most 350 ps
CLOCK_LIMITS := PORT_SKEW_PS=30 SRAM_EARLY_PS=30 SRAM_LATE_PS=30 INSERTION_MAX_PS=350
SKIP_PORTS := clk_core pclk rst_core_n presetn scan_en

clock-check: $(FINAL_DEF)
	$(run_clock_check)

cell-check: $(FINAL_DEF)
	$(PYTHON) scripts/check_cells.py --def $(FINAL_DEF) --floorplan-def $(FLOORPLAN_DEF) --config $(FLOW_CONFIG) \
	  --slvt-max-pct 25 --utilisation-pct 54 --utilisation-tolerance 1

# the spare cells of a layout whose settings plan them, for a metal-only fix
SPARE_TABLE := $(BUILD)/final/spare_table.tsv

spare-table: $(FINAL_DEF)
	$(PYTHON) scripts/spare_table.py --def $(FINAL_DEF) --config $(FLOW_CONFIG) --out $(SPARE_TABLE)

pin-check: $(FINAL_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL_DEF) --floorplan-def $(FLOORPLAN_DEF) --config $(FLOW_CONFIG) \
	  --only outline,macros,pins,layers

# from version 2, outputs into other clock domains come straight from a flip-flop, through buffers and inverters
# alone, since a gate there can glitch
FLOP_OUTPUTS := irq

driver-check: $(FINAL_DEF)
	$(PYTHON) scripts/check_port_driver.py --netlist $(BUILD)/final/$(TOP).v $(addprefix --lef ,$(ASAP7_LEFS)) \
	  $(addprefix --port ,$(FLOP_OUTPUTS))

# the ECO's picture marks the cells that it added, the grade's those that it swapped
ROUTED_IMAGE := doc/images/$(if $(GRADE_STAGE),grade_routed,$(if $(ECO_STAGE),eco_routed,$(if $(ROWS32_STAGE),rows32_routed,$(if \
  $(TRIAL_STAGE),$(if $(FIX_STAGE),fix,trial)_routed,$(if $(BASE_STAGE),base_routed,routed))))).png
ROUTED_MARKS := $(if $(GRADE_STAGE),$(BUILD)/grade/swaps.txt,$(if $(ECO_STAGE),$(BUILD)/eco/placement.txt,$(if \
  $(FIX_STAGE),$(BUILD)/final/spares_used.txt,$(if $(BASE_STAGE),$(BUILD)/final/spares.txt))))

routed-image: $(ROUTED_IMAGE)

$(ROUTED_IMAGE): $(FINAL_DEF) $(FINAL_GDS) flow/routed_image.py $(filter %/spares.txt %/spares_used.txt,$(ROUTED_MARKS))
	$(run_routed_image)

# the spare cells of a final layout, marked in its picture
$(BUILD)/final/spares.txt: $(FINAL_DEF)
	sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^ *- \(spare_[^ ]*\) .*/\1/p' $< > $@
	@test -s $@ || { echo "spares: no spare cells in $<"; exit 1; }

# the spares that a metal-only change takes into use, marked in its picture
$(BUILD)/final/spares_used.txt: $(TRIAL_CHANGES)
	mkdir -p $(@D)
	sed -n 's#^\(spare_[^/ ]*\)/.*#\1#p' $< | sort -u > $@
	@test -s $@ || { echo "spares: no spare taken into use in $<"; exit 1; }

# hand-off views, from the final database and the constraints of each mode
VIEWS := $(BUILD)/views
VIEWS_THREADS := 3
MODES := $(patsubst constraints/$(TOP).%.sdc,%,$(wildcard constraints/$(TOP).*.sdc))
# the constraints of a mode: the grade has func constraints of its own
mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),constraints/$(TOP).$(1).sdc)
# the timing models are written from the func constraints as handed off, without the boundary drive
VIEWS_SDC := $(VIEWS)/work/$(TOP).func.model.sdc
# port slacks of the views' constraints are compared with those of a sign-off run on the same final DEF and
# constraints: the whole run of make signoff where there is one, else the timing check alone (make signoff-timing)
SIGNOFF_NAME := $(basename $(notdir $(SIGNOFF_CONFIG)))
SIGNOFF_TIMING := build/signoff/$(SIGNOFF_NAME)_timing
SIGNOFF_REPORT ?= $(firstword $(wildcard build/signoff/$(SIGNOFF_NAME)/report.json) $(SIGNOFF_TIMING)/report.json)
PORT_SLACKS = $(PYTHON) scripts/port_slacks.py --signoff $(SIGNOFF_REPORT) --corner slow=SS --corner fast=FF \
  --input $(FINAL_DEF) $(foreach mode,$(MODES),--input $(call mode_sdc,$(mode)))
# sign-off times on OpenROAD's extraction of the final DEF, with the platform's rules and RC settings; the router's
# own extraction of the same layout with the same rules has about 8% more wire capacitance, so the views' SPEF of
# each corner is extracted in OpenROAD the same way
EXTRACTOR := openroad
RCX_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
RC_SETTINGS := $(FLOW_HOME)/platforms/asap7/setRC.tcl
# on sign-off's parasitics a port slack differs from sign-off's only by the clock arrival at the reference pin, one
# register clock pin for both corners here and the one nearest the mean at each corner in sign-off. Both pins lie
# within 0.5 ps of the mean of early and late arrival (the constraints' comment lines), which gives 1 ps. A setup or
# hold check takes the late or the early arrival, which lies half the pin's early-to-late spread from that mean, and
# among the registers within 0.5 ps of the mean the spread ranges over 5.3 ps at SS and 4.5 ps at FF (the 1.1 build),
# which adds up to 2.6 ps. The router's own extraction moved port slacks by up to 12.7 ps, and a lost reference pin
# moves them by 150 ps or more.
PORT_SLACK_TOLERANCE_PS := 4
# the constraints are read back by the static timer alone, one session for each mode and corner, as a chip's timing
# would
STA := sta
# the timer passes no clock edge through an ICG whose SE is held at 1, which would leave every gated register
# untimed in shift, so the read-back takes copies of the flop libraries without the ICG arcs' when condition
ICG_WHEN := when : "(ENA) + (!ENA \* SE)";
readback_liberty = $(foreach lib,$(call asap7_liberty,$(1),$(LAYOUT_VT)),$(if $(findstring _SEQ_,$(lib)),$(abspath \
  $(VIEWS))/work/liberty/$(notdir $(lib)),$(lib))) $(SRAM_LIBERTY)

# views of the five releases: 1.0's in build/flow/views, the ECO's in build/eco/flow/views, the grade's in
# build/grade/flow/views, the derivative's in build/rows32/flow/views and the base's in build/base/flow/views
views: $(VIEWS)/README $(if $(ECO_STAGE)$(GRADE_STAGE)$(ROWS32_STAGE)$(BASE_STAGE),,eco-views grade-views rows32-views base-views \
  fix-views)

eco-views: eco
	$(ECO_MAKE) views

$(VIEWS)/README: $(FINAL_DEF) $(FINAL_GDS) $(RESULTS)/6_final.odb flow/views.tcl flow/views_readback.tcl scripts/pin_order.py \
  scripts/check_floorplan.py scripts/port_slacks.py $(foreach mode,$(MODES),$(call mode_sdc,$(mode))) $(SIGNOFF_REPORT) $(RCX_RULES) \
  $(RC_SETTINGS)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/work
	$(PORT_SLACKS) --paths $(VIEWS)/work/signoff_paths.tsv
	cp $(FINAL_GDS) $(VIEWS)/$(TOP).gds
	cp $(BUILD)/final/$(TOP).v $(VIEWS)/$(TOP).v
	@failed=0; pids=""; for pair in slow:SS fast:FF; do corner=$${pair%%:*}; library=$${pair##*:}; \
	  VIEWS_STEP=parasitics CORNER=$$corner TOP=$(TOP) VIEWS_DIR=$(abspath $(VIEWS)) FINAL_DEF=$(abspath $(FINAL_DEF)) \
	    LIBERTY="$(call asap7_liberty,$${library},$(LAYOUT_VT)) $(SRAM_LIBERTY)" LEFS='$(ASAP7_LEFS)' \
	    RCX_RULES=$(RCX_RULES) RC_SETTINGS=$(RC_SETTINGS) \
	    $(EXTRACTOR) -no_splash -no_init -threads 1 -exit flow/views.tcl > $(VIEWS)/work/parasitics_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -h '^views:\|RCX-0045\|Error' $(VIEWS)/work/parasitics_*.log; \
	test $$failed -eq 0 || { tail -n 20 $(VIEWS)/work/parasitics_*.log; echo "views: extraction failed"; exit 1; }
	$(foreach mode,$(MODES),$(call run_views,constraints,,,$(mode));)
	grep -v '^set_driving_cell' $(VIEWS)/$(TOP).func.sdc > $(VIEWS_SDC)
	@if grep -n 'set_driving_cell' $(VIEWS_SDC); then echo "views: the model's constraints still set a driving cell"; exit 1; fi
	$(PYTHON) scripts/pin_order.py --def $(FINAL_DEF) --source $(FINAL_DEF) --out $(VIEWS)/$(TOP).pins
	$(call run_views,abstract)
	$(call run_views,model,slow,SS)
	$(call run_views,model,fast,FF)
	$(PYTHON) scripts/pin_order.py --check $(VIEWS)/$(TOP).pins --lef $(VIEWS)/$(TOP).lef > $(VIEWS)/work/pin_order.txt \
	  || { cat $(VIEWS)/work/pin_order.txt; exit 1; }
	@cat $(VIEWS)/work/pin_order.txt
	mkdir -p $(VIEWS)/work/liberty
	for lib in $(call asap7_liberty,SS,$(LAYOUT_VT)) $(call asap7_liberty,FF,$(LAYOUT_VT)); do \
	  case $$lib in *_SEQ_*) sed '/$(ICG_WHEN)/d' $$lib > $(VIEWS)/work/liberty/$$(basename $$lib);; esac; \
	done
	@failed=0; pids=""; for mode in $(MODES); do for pair in slow:SS fast:FF; do corner=$${pair%%:*}; library=$${pair##*:}; \
	  TOP=$(TOP) VIEWS_DIR=$(abspath $(VIEWS)) MODE=$$mode CORNER=$$corner SIGNOFF_PATHS=$(abspath $(VIEWS))/work/signoff_paths.tsv \
	    LIBERTY="$(call readback_liberty,$${library})" \
	    $(STA) -no_splash -exit flow/views_readback.tcl > $(VIEWS)/work/readback_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; done; for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -h '^views:' $(VIEWS)/work/readback_*.log; \
	test $$failed -eq 0 || { tail -n 20 $(VIEWS)/work/readback_*.log; echo "views: read-back failed"; exit 1; }
	$(PORT_SLACKS) --readback $(foreach mode,$(MODES),$(VIEWS)/work/readback_$(mode)_slow.tsv $(VIEWS)/work/readback_$(mode)_fast.tsv) \
	  --spef slow=$(VIEWS)/$(TOP).slow.spef --spef fast=$(VIEWS)/$(TOP).fast.spef --tolerance-ps $(PORT_SLACK_TOLERANCE_PS) \
	  --out $(VIEWS)/work/port_slacks.txt
	$(call run_views,check)
	@cat $@

# the abstract against another release's, 1.1's by default: outline, pin names, directions and shapes
REFERENCE_LEF ?= $(ECO)/flow/views/$(TOP).lef

lef-compare: $(VIEWS)/README
	$(PYTHON) scripts/compare_lef.py $(VIEWS)/$(TOP).lef $(REFERENCE_LEF)

$(SIGNOFF_REPORT):
	@echo "views: no sign-off report at $@; run make signoff or make signoff-timing on this build first"; exit 1

# the sign-off command's timing check alone, for the views' port slacks
signoff-timing: $(FINAL_DEF) $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) --only timing --out $(SIGNOFF_TIMING) -j 4

# sign-off: the whole flow to GDS, the sign-off command on every check, mode and corner, and the project's own
# checks; every step runs, and the count of failed ones decides
OWN_CHECKS := scan-sim reset-sim crossing-sim clock-check cell-check pin-check
# RELEASE=1 applies the release bars, under which the extra bench counts for neither coverage nor mutants and no
# item may stand open; RECORD=1 records the run's figures in runs/signoff.csv. A release compares its figures with
# the record, so the two need runs of their own.
ifneq ($(and $(RELEASE),$(RECORD)),)
$(error RELEASE and RECORD need sign-off runs of their own: record first, then run the release)
endif
SIGNOFF_OPTIONS := $(if $(RELEASE),--release) $(if $(RECORD),--record)

signoff-run: $(FINAL_DEF) $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_OPTIONS)

# release 1.0, the 1.1 ECO on its database, the 1.2 grade on the ECO's and the 1.3 derivative from its own
# synthesis: each stage counts as a step, and its sign-off steps count as failed if the stage fails
SIGNOFF_STEPS := signoff-run $(OWN_CHECKS)
ECO_SIGNOFF_STEPS := $(SIGNOFF_STEPS) driver-check
GRADE_SIGNOFF_STEPS := $(ECO_SIGNOFF_STEPS)
# the derivative is a layout of its own, so its placed design also meets the whole floorplan check
ROWS32_SIGNOFF_STEPS := $(ECO_SIGNOFF_STEPS) fpcheck
# the base too, and with its spares on the final database as well
BASE_SIGNOFF_STEPS := $(ECO_SIGNOFF_STEPS) fpcheck fpcheck-final
# the fix has no placement of its own, and its spares in use are checked on the final database
FIX_SIGNOFF_STEPS := $(ECO_SIGNOFF_STEPS) fpcheck-final

signoff: $(FINAL_DEF) $(FINAL_GDS)
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  echo "=== 1.0 $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo "=== 1.0 $$step passed"; else echo "=== 1.0 $$step FAILED"; failed=$$((failed + 1)); fi; \
	done; \
	echo "=== 1.1 eco"; \
	if $(MAKE) --no-print-directory eco; then \
	  echo "=== 1.1 eco passed"; \
	  for step in $(ECO_SIGNOFF_STEPS); do \
	    echo "=== 1.1 $$step"; \
	    if $(ECO_MAKE) $$step; then echo "=== 1.1 $$step passed"; else echo "=== 1.1 $$step FAILED"; failed=$$((failed + 1)); fi; \
	  done; \
	else \
	  echo "=== 1.1 eco FAILED"; failed=$$((failed + 1 + $(words $(ECO_SIGNOFF_STEPS)))); \
	fi; \
	echo "=== 1.2 grade"; \
	if $(MAKE) --no-print-directory grade; then \
	  echo "=== 1.2 grade passed"; \
	  for step in $(GRADE_SIGNOFF_STEPS); do \
	    echo "=== 1.2 $$step"; \
	    if $(GRADE_MAKE) $$step; then echo "=== 1.2 $$step passed"; else echo "=== 1.2 $$step FAILED"; failed=$$((failed + 1)); fi; \
	  done; \
	else \
	  echo "=== 1.2 grade FAILED"; failed=$$((failed + 1 + $(words $(GRADE_SIGNOFF_STEPS)))); \
	fi; \
	echo "=== 1.3 rows32"; \
	if $(MAKE) --no-print-directory rows32; then \
	  echo "=== 1.3 rows32 passed"; \
	  for step in $(ROWS32_SIGNOFF_STEPS); do \
	    echo "=== 1.3 $$step"; \
	    if $(ROWS32_MAKE) $$step; then echo "=== 1.3 $$step passed"; else echo "=== 1.3 $$step FAILED"; failed=$$((failed + 1)); fi; \
	  done; \
	else \
	  echo "=== 1.3 rows32 FAILED"; failed=$$((failed + 1 + $(words $(ROWS32_SIGNOFF_STEPS)))); \
	fi; \
	echo "=== 1.4 base"; \
	if $(MAKE) --no-print-directory base; then \
	  echo "=== 1.4 base passed"; \
	  for step in $(BASE_SIGNOFF_STEPS); do \
	    echo "=== 1.4 $$step"; \
	    if $(BASE_MAKE) $$step; then echo "=== 1.4 $$step passed"; else echo "=== 1.4 $$step FAILED"; failed=$$((failed + 1)); fi; \
	  done; \
	else \
	  echo "=== 1.4 base FAILED"; failed=$$((failed + 1 + $(words $(BASE_SIGNOFF_STEPS)))); \
	fi; \
	echo "=== 1.5 fix"; \
	if $(MAKE) --no-print-directory fix; then \
	  echo "=== 1.5 fix passed"; \
	  for step in $(FIX_SIGNOFF_STEPS); do \
	    echo "=== 1.5 $$step"; \
	    if $(FIX_MAKE) $$step; then echo "=== 1.5 $$step passed"; else echo "=== 1.5 $$step FAILED"; failed=$$((failed + 1)); fi; \
	  done; \
	else \
	  echo "=== 1.5 fix FAILED"; failed=$$((failed + 1 + $(words $(FIX_SIGNOFF_STEPS)))); \
	fi; \
	echo "signoff: $$failed of $(words $(SIGNOFF_STEPS) eco $(ECO_SIGNOFF_STEPS) grade $(GRADE_SIGNOFF_STEPS) rows32 \
	  $(ROWS32_SIGNOFF_STEPS) base $(BASE_SIGNOFF_STEPS) fix $(FIX_SIGNOFF_STEPS)) steps failed"; \
	test $$failed -eq 0

# continuous integration, the test command of the README
ci:
	scripts/run_ci.sh

model-test:
	$(PYTHON) -m unittest discover -s model -v

# sign-off's function checks of the patched copy, for CI
eco-function: $(ECO)/design.json
	signoff run signoff/tignish_spe_eco.toml --only lock,design,bench --out build/signoff/eco_function -j 4

# sign-off's function checks of the grade: its design description, and the bench at the grade's clock
grade-function: $(GRADE)/design.json
	signoff run signoff/tignish_spe_grade.toml --only design,bench --out build/signoff/grade_function -j 4

# sign-off's function checks: lock, design description, bench, coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j 4

floorplan-cases:
	$(PYTHON) tests/cases/run_floorplan_cases.py
	$(PYTHON) tests/cases/run_spare_cases.py

views-cases:
	$(PYTHON) tests/cases/run_views_cases.py

grade-cases:
	$(PYTHON) tests/cases/run_grade_cases.py

driver-cases:
	$(PYTHON) tests/cases/run_driver_cases.py $(ASAP7_LEFS)

leakage-cases:
	$(PYTHON) tests/cases/run_leakage_cases.py $(call asap7_liberty,TT,RVT)

# CI: through global placement, then the flow's own checks
ci-flow: $(GPLACE_DEF)
	$(run_flow_checks)

equiv: $(GPLACE_DEF)
	$(run_equivalence)

early: $(GPLACE_DEF)
	@test -f $(SIGNOFF_CONFIG) || { echo "early: $(SIGNOFF_CONFIG) is missing"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(GPLACE_DEF)

# SPARES_UNUSED=1 makes a used spare a failure, for a layout whose spares must all be unused
SPARE_STATE := $(if $(SPARES_UNUSED),--spares-unused)

fpcheck: $(PLACE_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DEF) --floorplan-def $(FLOORPLAN_DEF) --config $(FLOW_CONFIG) $(SPARE_STATE)

fpcheck-final: $(FINAL_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL_DEF) --floorplan-def $(FLOORPLAN_DEF) --config $(FLOW_CONFIG) $(SPARE_STATE)

PLACED_IMAGE := doc/images/$(if $(ROWS32_STAGE),rows32_placed,$(if $(BASE_STAGE),base_placed,placed)).png

image: $(PLACED_IMAGE)

$(PLACED_IMAGE): $(PLACE_DEF) flow/placed_image.py
	$(run_image)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/orfs $(BUILD)/floorplan $(BUILD)/gplace $(BUILD)/place $(BUILD)/equiv \
	  $(BUILD)/cts $(BUILD)/grt $(BUILD)/route $(BUILD)/final $(BUILD)/views

# simulation checks on the RTL and a layout netlist, the final one once it exists, else the placed one:
# a four-state reset simulation, and a scan shift through every chain
SIM_DIR ?= $(if $(GRADE_STAGE),$(GRADE)/sim,$(if $(ECO_STAGE),build/eco/sim,$(if $(ROWS32_STAGE),build/rows32/sim,$(if \
  $(TRIAL_STAGE),$(if $(FIX_STAGE),$(FIX)/sim,$(BASE)/trial_sim),$(if $(BASE_STAGE),$(BASE)/sim,build/sim)))))
SIM_NETLIST ?= $(firstword $(wildcard $(BUILD)/final/$(TOP).v) $(GPLACE_NETLIST))
SIM_THREADS ?= 4
SIM_CELLS := $(SIM_DIR)/cells.v
SIM_LIBERTY = $(call asap7_liberty,SS,$(LAYOUT_VT))

.PHONY: reset-sim scan-sim crossing-sim

# functional models of the standard cells, read from their Liberty views
$(SIM_CELLS): $(FLOW_CONFIG)
	mkdir -p $(SIM_DIR)
	yosys -q -l $(SIM_DIR)/cells.log -p '$(foreach lib,$(SIM_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@' >/dev/null

reset-sim: $(SIM_CELLS)
	@test -f "$(SIM_NETLIST)" || { echo "reset-sim: no netlist at '$(SIM_NETLIST)'"; exit 1; }
	$(call run_reset_sim,rtl,$(RTL_FILES))
	$(call run_reset_sim,netlist,$(SIM_NETLIST) $(SIM_CELLS))

scan-sim: $(SIM_CELLS)
	@test -f "$(SIM_NETLIST)" || { echo "scan-sim: no netlist at '$(SIM_NETLIST)'"; exit 1; }
	$(PYTHON) scripts/scan_chains.py --netlist $(SIM_NETLIST) --chains 16 --out $(SIM_DIR)/chains.hex --table $(SIM_DIR)/chains.txt \
	  --spare-flops $(SPARE_FLOPS)
	$(run_scan_sim)

# commit and reset runs with pclk at other phases against clk_core and 3% off 10 ns both ways, in simulation
# only; at 10 ns the offsets step the phase by an eighth of the clk_core period across the pclk period
CROSSING_RUNS := commit apb_reset core_reset commit_reset
CROSSING_CLOCKS := 10.0:3.217 10.0:0.0 10.0:1.921 10.0:2.938 10.0:3.955 10.0:5.876 10.0:6.893 10.0:7.91 10.0:8.927 \
  9.7:1.3 9.7:6.6 10.3:1.3 10.3:6.6
CROSSING_DIR := $(SIM_DIR)/crossings
# the grade runs them again at its own clk_core period
CROSSING_CORE := $(if $(GRADE_STAGE),+period_ns=$(GRADE_PERIOD_NS))

crossing-sim:
	@mkdir -p $(CROSSING_DIR); failed=0; runs=0; \
	for clock in $(CROSSING_CLOCKS); do \
	  period=$${clock%%:*}; offset=$${clock##*:}; \
	  for run in $(CROSSING_RUNS); do \
	    log=$(CROSSING_DIR)/$$run-$$period-$$offset.log; runs=$$((runs + 1)); \
	    if $(call run_bench,$$log,+test=$$run +seed=1 $(CROSSING_CORE) +pclk_period_ns=$$period +pclk_offset_ns=$$offset); then \
	      echo "crossing-sim: $$run, pclk $$period ns from $$offset ns: passed"; \
	    else \
	      echo "crossing-sim: $$run, pclk $$period ns from $$offset ns: FAILED, $$log"; \
	      tail -12 $$log; failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "crossing-sim: $$failed of $$runs runs failed"; test $$failed -eq 0

# directed runs at the crossing clockings. directed-sim runs them on the fixed RTL (release 1.5): the merge window,
# a commit written as a held reload starts, an event after a status clear, the order of the core reset's
# crossings with valid and with refused values, LOCKED across a core reset, the figures of the crossings, and
# the reload's load time after core resets of each length.
# directed-cases runs the merge run with its rule one edge off and with the start error request one edge late,
# the reload run expecting the commit served, and the load time run with a bound of 60 edges, on the fixed RTL;
# and the runs of version 2's faults and the
# merge run on version 2's RTL. Each must fail for its reason.
.PHONY: directed-sim directed-cases

DIRECTED_DIR := $(FIX)/sim/directed
DIRECTED_V2_DIR := $(ECO)/sim/directed
DIRECTED_RUNS := merge reload clear reset_order reset_order_refused locked_reset measure reload_time
DIRECTED_VARIANTS := pclk2 pclk4 core2 core4 latency3 served bound60
DIRECTED_V2_RUNS := clear reset_order reset_order_refused locked_reset merge
directed_args_merge := +test=merge
directed_args_reload := +test=reload
directed_args_clear := +test=clear
directed_args_reset_order := +test=reset_order
directed_args_reset_order_refused := +test=reset_order_refused
directed_args_locked_reset := +test=locked_reset
directed_args_measure := +test=measure
directed_args_reload_time := +test=reload_time
directed_args_pclk2 := +test=merge +pclk_edges=2
directed_args_pclk4 := +test=merge +pclk_edges=4
directed_args_core2 := +test=merge +core_edges=2
directed_args_core4 := +test=merge +core_edges=4
directed_args_latency3 := +test=merge +request_latency=3
directed_args_served := +test=reload +expect_commit_served
directed_args_bound60 := +test=reload_time +reload_bound=60
directed_reason_pclk2 := rule predicts
directed_reason_pclk4 := rule predicts
directed_reason_core2 := rule predicts
directed_reason_core4 := rule predicts
directed_reason_latency3 := request did not rise at the edges
directed_reason_served := got pslverr 1, expected 0
directed_reason_bound60 := the reload loaded at clk_core edge
directed_reason_clear := the start error after the clear was lost
directed_reason_reset_order := a reload started inside the core reset
directed_also_reset_order := passes failed: u_core_reset_sync held inside the reset$$
directed_reason_reset_order_refused := CONFIG_ERROR was set inside the core reset
directed_also_reset_order_refused := passes failed: u_core_reset_sync held inside the reset$$
directed_reason_locked_reset := reads LOCKED 1 with CORE_RESET 1
directed_also_locked_reset := passes failed: u_locked_sync held
directed_reason_merge := rule predicts
directed_logs = $(foreach run,$(2),$(foreach clock,$(CROSSING_CLOCKS),$(1)/$(run)-$(subst :,-,$(clock)).log))
directed_make = $(MAKE) --no-print-directory -j 4

# the sources of each RTL's copy; a log's folder gives the RTL, its name the run and the clocking
directed_rtl = $(addprefix $(1)/,$(shell $(PYTHON) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)/design.json))
$(DIRECTED_DIR)/%.log: DIRECTED_SRC := $(FIX_SRC)
$(DIRECTED_V2_DIR)/%.log: DIRECTED_SRC := $(ECO_SRC)
$(DIRECTED_DIR)/%.log $(DIRECTED_V2_DIR)/%.log: RTL_FILES = $(call directed_rtl,$(DIRECTED_SRC))
$(DIRECTED_DIR)/%.log $(DIRECTED_V2_DIR)/%.log: TB_DIR = $(DIRECTED_SRC)/tb/
$(DIRECTED_DIR)/%.log $(DIRECTED_V2_DIR)/%.log: SIM_MODELS = $(TB_DIR)fakeram7_256x256.sv $(TB_DIR)clock_gate_cell.sv

# the rules never fail, so that every run completes
define directed_run
@mkdir -p $(@D); rm -f $@.passed
@if $(call run_handshake,$@,$(directed_args_$(word 1,$(subst -, ,$*))) \
  +pclk_period_ns=$(word 2,$(subst -, ,$*)) +pclk_offset_ns=$(word 3,$(subst -, ,$*))); then touch $@.passed; fi
endef

$(DIRECTED_DIR)/%.log: FORCE
	$(directed_run)

$(DIRECTED_V2_DIR)/%.log: FORCE
	$(directed_run)

# lines of each run's log that directed-sim prints
DIRECTED_FIGURES := window:\|disagree\|in one handshake\|COMMIT_BUSY rose\|COMMIT_BUSY fell\|pslverr [01]$$\|trials lost\|passes failed\|lost up to\|first reads 1\|where CORE_RESET\|falls at pclk edge [0-9]* after the write in\|locked commit: request\|pready at the 1st\|reload time: .*rises,\|reload time: [0-9]

directed-sim: $(FIX)/design.json
	@$(directed_make) $(call directed_logs,$(DIRECTED_DIR),$(DIRECTED_RUNS))
	@failed=0; runs=0; \
	for log in $(call directed_logs,$(DIRECTED_DIR),$(DIRECTED_RUNS)); do \
	  runs=$$((runs + 1)); \
	  if test -f $$log.passed; then \
	    echo "directed-sim: $$(basename $$log .log): passed"; \
	  else \
	    echo "directed-sim: $$(basename $$log .log): FAILED, $$log"; \
	    grep -m 6 'ERROR' $$log; tail -3 $$log; failed=$$((failed + 1)); \
	  fi; \
	  grep -h '$(DIRECTED_FIGURES)' $$log | sed 's/^handshake_sim/  /'; \
	done; \
	echo "directed-sim: $$failed of $$runs runs failed"; test $$failed -eq 0

# arguments: the logs' folder, the variant or run, and the RTL's name
directed_case = failed=0; broken=0; \
  for log in $(call directed_logs,$(1),$(2)); do \
    if test ! -f $$log.passed && grep -q '^HANDSHAKE SIM FAIL' $$log && grep -q '$(directed_reason_$(2))' $$log \
      $(if $(directed_also_$(2)),&& grep -q '$(directed_also_$(2))' $$log); then \
      failed=$$((failed + 1)); \
    elif test ! -f $$log.passed; then \
      broken=$$((broken + 1)); echo "directed-cases: $(2) on $(3): $$log failed for another reason"; tail -3 $$log; \
    fi; \
  done; \
  if test $$failed -gt 0 && test $$broken -eq 0; then \
    echo "directed-cases: $(2) ($(directed_args_$(2))) on $(3) failed at $$failed of $(words $(CROSSING_CLOCKS)) clockings, as it must"; \
    grep -h -m 1 '$(directed_reason_$(2))' $(call directed_logs,$(1),$(2)) | head -1 | sed 's/^handshake_sim/  /'; \
    grep -h -m 1 'disagree with the rule\|trials lost\|passes failed' $(call directed_logs,$(1),$(2)) | head -1 | sed 's/^handshake_sim/  /'; \
  else \
    echo "directed-cases: $(2) ($(directed_args_$(2))) on $(3) did not fail as it must"; missed=$$((missed + 1)); \
  fi

directed-cases: $(FIX)/design.json
	@$(directed_make) $(call directed_logs,$(DIRECTED_DIR),$(DIRECTED_VARIANTS)) \
	  $(call directed_logs,$(DIRECTED_V2_DIR),$(DIRECTED_V2_RUNS))
	@missed=0; \
	$(foreach variant,$(DIRECTED_VARIANTS),$(call directed_case,$(DIRECTED_DIR),$(variant),the fixed RTL);) \
	$(foreach run,$(DIRECTED_V2_RUNS),$(call directed_case,$(DIRECTED_V2_DIR),$(run),version 2);) \
	echo "directed-cases: $$missed of $(words $(DIRECTED_VARIANTS) $(DIRECTED_V2_RUNS)) cases missed"; test $$missed -eq 0

# release 1.1 as an ECO on the routed database of release 1.0: the patches in eco/ are applied to a copy of the
# sources, which is synthesized; sign-off reads the copy through a design description with paths from the root

.PHONY: eco-src eco-synth

eco-src: $(ECO)/design.json

$(ECO)/src.sha256: FORCE
	$(call stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES),)

$(ECO)/design.json: $(ECO)/src.sha256
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	tar -cf - $(ECO_SOURCES) | tar -xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do echo "eco: $$patch"; patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	sed 's#"\(rtl\|tb\|model\|tests\)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json > $@

eco-synth: $(ECO)/design.json
	$(ECO_MAKE) synth

# the ECO's own make: the stage chain from the patched synthesis, with the previous release's database as start
ECO_MAKE = $(MAKE) --no-print-directory ECO_STAGE=1 BUILD=$(ECO)/flow DESIGN_JSON=$(ECO_SRC)/design.json

.PHONY: eco eco-views
eco: $(FINAL_DEF) $(FINAL_GDS) $(ECO)/design.json
	$(ECO_MAKE) final

# release 1.3, the 32-row derivative of version 2: the patches in rows32/ are applied to a copy of version 2's
# sources, and the copy is laid out from its own synthesis on an outline of its own

.PHONY: rows32-src

ROWS32 := build/rows32
ROWS32_SRC := $(ROWS32)/src
ROWS32_PATCHES := $(sort $(wildcard rows32/*.patch))
ROWS32_CONFIG := flow/rows32.mk

rows32-src: $(ROWS32)/design.json

$(ROWS32)/src.sha256: $(ECO)/design.json FORCE
	$(call stamp,$@,$(ECO)/src.sha256 $(ROWS32_PATCHES),$(ROWS32_CONFIG))

$(ROWS32)/design.json: $(ROWS32)/src.sha256
	rm -rf $(ROWS32_SRC) $@
	mkdir -p $(ROWS32_SRC)
	cd $(ECO_SRC) && tar -cf - rtl tb model tests design.json | tar -xf - -C $(abspath $(ROWS32_SRC))
	for patch in $(ROWS32_PATCHES); do echo "rows32: $$patch"; patch -p1 -s -d $(ROWS32_SRC) < $$patch || exit 1; done
	sed -e 's#"\(rtl\|tb\|model\|tests\)/#"$(ROWS32_SRC)/\1/#' -e 's#"flow/config.mk"#"$(ROWS32_CONFIG)"#' \
	  $(ROWS32_SRC)/design.json > $@

# the derivative's own make: the whole stage chain from its own synthesis, on its own outline
ROWS32_MAKE = $(MAKE) --no-print-directory ROWS32_STAGE=1 BUILD=$(ROWS32)/flow DESIGN_JSON=$(ROWS32_SRC)/design.json

.PHONY: rows32 rows32-synth rows32-place rows32-views
rows32-synth: $(ROWS32)/design.json
	$(ROWS32_MAKE) synth

rows32-place: $(ROWS32)/design.json
	$(ROWS32_MAKE) place

rows32: $(ROWS32)/design.json
	$(ROWS32_MAKE) final

rows32-views: rows32
	$(ROWS32_MAKE) views

# for CI: the derivative's design description and bench, and its flow through placement with the flow's and
# the floorplan's checks
.PHONY: rows32-function rows32-ci-flow rows32-equiv rows32-early rows32-fpcheck
rows32-function: $(ROWS32)/design.json
	signoff run signoff/tignish_spe_rows32.toml --only lock,design,bench --out build/signoff/rows32_function -j 4

rows32-ci-flow: $(ROWS32)/design.json
	$(ROWS32_MAKE) ci-flow

rows32-equiv: $(ROWS32)/design.json
	$(ROWS32_MAKE) equiv

rows32-early: $(ROWS32)/design.json
	$(ROWS32_MAKE) early

rows32-fpcheck: $(ROWS32)/design.json
	$(ROWS32_MAKE) fpcheck

# the derivative's bench cases, written by version 2's generator (the patched copy) at 32 rows into the
# repository, where make rows32-src picks them up through the copy of version 2's sources
.PHONY: rows32-cases

ROWS32_CASES := tests/cases/rows32

rows32-cases: $(ECO)/design.json
	$(PYTHON) $(ECO_SRC)/tests/gen_cases.py --rows 32 --out $(ROWS32_CASES)

# the crossing runs on the derivative's RTL and bench, which reads the 32-row cases of its copy
.PHONY: rows32-crossing-sim

rows32-crossing-sim: $(ROWS32)/design.json
	$(MAKE) --no-print-directory crossing-sim DESIGN_JSON=$(ROWS32_SRC)/design.json SIM_DIR=$(ROWS32)/sim

# release 1.2, the speed grade of version 2: a timing ECO on the routed database of release 1.1, signed off at the
# grade's clock through a design description of its own

.PHONY: grade grade-src grade-analysis grade-analysis-final grade-views

grade-src: $(GRADE)/design.json

$(GRADE)/design.json: $(ECO)/design.json $(GRADE_SDC) $(SHARED_SDC) scripts/grade_design.py
	mkdir -p $(GRADE)
	$(PYTHON) scripts/grade_design.py --design $(ECO)/design.json --clock clk_core --period-ns $(GRADE_PERIOD_NS) \
	  --sdc $(GRADE_SDC) --config $(GRADE_CONFIG) --out $@

# sign-off's extraction of a final layout at the slow corner, for the stage's timing and the analysis
GRADE_VT := RVT LVT SLVT
GRADE_LEFS := $(firstword $(ASAP7_LEFS)) $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(lastword $(ASAP7_LEFS))
run_grade_extraction = mkdir -p $(1) && VIEWS_STEP=parasitics CORNER=slow TOP=$(TOP) VIEWS_DIR=$(abspath $(1)) \
  FINAL_DEF=$(abspath $(2)) LIBERTY="$(call asap7_liberty,SS,$(GRADE_VT)) $(SRAM_LIBERTY)" LEFS='$(GRADE_LEFS)' \
  RCX_RULES=$(RCX_RULES) RC_SETTINGS=$(RC_SETTINGS) $(EXTRACTOR) -no_splash -no_init -threads 1 -exit flow/views.tcl \
  > $(1)/parasitics.log 2>&1 || { tail -20 $(1)/parasitics.log; exit 1; }

$(GRADE_START_SPEF): $(ECO)/flow/final/$(TOP).def flow/views.tcl $(RCX_RULES) $(RC_SETTINGS)
	$(call run_grade_extraction,$(GRADE_START),$<)

GRADE_FINAL_SPEF := $(GRADE)/analysis/final/$(TOP).slow.spef

$(GRADE_FINAL_SPEF): $(GRADE)/flow/final/$(TOP).def flow/views.tcl $(RCX_RULES) $(RC_SETTINGS)
	$(call run_grade_extraction,$(dir $@),$<)

# the grade's own make: the stage chain on the release's netlist and database, at the grade's clock
GRADE_MAKE = $(MAKE) --no-print-directory GRADE_STAGE=1 BUILD=$(GRADE)/flow DESIGN_JSON=$(ECO_SRC)/design.json

grade: eco $(GRADE)/design.json $(GRADE_START_SPEF)
	$(GRADE_MAKE) final

grade-views: grade
	$(GRADE_MAKE) views

# a change to a shared script, setting or constraint must leave releases 1.0 to 1.4 as they were: their
# floorplan, placed and final DEF, final netlist and GDS are compared with a reference build, such as that
# of a release run, apart from dates
COMPARED_STAGES := floorplan/$(TOP).def place/$(TOP).def final/$(TOP).def final/$(TOP).v final/$(TOP).gds
COMPARED_BUILD := build

.PHONY: compare-releases
compare-releases:
	@test -n "$(REFERENCE)" || { echo "compare-releases: give REFERENCE, the build folder of a reference run"; exit 1; }
	$(PYTHON) scripts/compare_builds.py --build $(COMPARED_BUILD) --reference $(REFERENCE) \
	  $(addprefix flow/,$(COMPARED_STAGES)) $(addprefix eco/flow/,$(filter final/%,$(COMPARED_STAGES))) \
	  $(addprefix grade/flow/,$(filter final/%,$(COMPARED_STAGES))) $(addprefix rows32/flow/,$(COMPARED_STAGES)) \
	  $(addprefix base/flow/,$(COMPARED_STAGES))

compare-cases:
	$(PYTHON) tests/cases/run_compare_cases.py

# standard-cell leakage of every release's final netlist at SS and TT, each corner in a session of its own,
# from the timer's default activity, and beside it the state average, each cell's Liberty leakage without a
# state summed over the same netlist; the SRAM has one Liberty view, at TT, which the flow lists for every
# corner, so its leakage is given once, from that view, as an estimate
LEAKAGE := build/leakage
LEAKAGE_RELEASES := 1.0:build/flow:$(SHARED_SDC) 1.1:$(ECO)/flow:$(SHARED_SDC) 1.2:$(GRADE)/flow:$(GRADE_SDC) \
  1.3:$(ROWS32)/flow:$(SHARED_SDC) 1.4:$(BASE)/flow:$(SHARED_SDC)

.PHONY: leakage
leakage: flow/grade_analysis.tcl scripts/leakage_average.py
	@for release in $(LEAKAGE_RELEASES); do name=$${release%%:*}; rest=$${release#*:}; build=$${rest%%:*}; \
	  test -f $$build/final/$(TOP).v || { echo "leakage: release $$name has no final netlist in $$build"; exit 1; }; \
	done
	@mkdir -p $(LEAKAGE); failed=0; pids=""; for release in $(LEAKAGE_RELEASES); do \
	  name=$${release%%:*}; rest=$${release#*:}; build=$${rest%%:*}; sdc=$${rest#*:}; \
	  for corner in SS TT; do \
	    STEP=power CORNER=$$corner OUT=$(LEAKAGE)/$$name/$$corner NETLIST=$$build/final/$(TOP).v \
	      SPEF=$$build/final/$(TOP).spef SDC=$$sdc LIBERTY="$(call asap7_liberty,$${corner},$(GRADE_VT)) $(SRAM_LIBERTY)" \
	      sta -no_init -no_splash -exit flow/grade_analysis.tcl > $(LEAKAGE)/$$name-$$corner.log 2>&1 & pids="$$pids $$!"; \
	    $(PYTHON) scripts/leakage_average.py --netlist $$build/final/$(TOP).v --skip fakeram7_256x256 \
	      $(addprefix --liberty ,$(call asap7_liberty,$${corner},$(GRADE_VT))) \
	      > $(LEAKAGE)/$$name-$$corner-average.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	done; for pid in $$pids; do wait $$pid || failed=1; done; \
	test $$failed -eq 0 || { tail -n 5 $(LEAKAGE)/*.log; echo "leakage: a power session or state-average sum failed"; exit 1; }
	@printf '%-8s %-6s %20s %17s %10s\n' release corner "default activity uW" "state average uW" "SRAMs uW"
	@for release in $(LEAKAGE_RELEASES); do name=$${release%%:*}; for corner in SS TT; do \
	  awk -v name=$$name -v corner=$$corner '/^leakage standard cells/ {cells = $$4} /^leakage macro/ {macro = $$3} \
	    /^leakage state average/ {average = $$4} \
	    END {if (cells == "" || average == "") exit 1; printf "%-8s %-6s %20.2f %17.2f %10s\n", name, corner, \
	    cells * 1e6, average, corner == "TT" ? sprintf("%.1f", macro * 1e6) : "no view"}' \
	    $(LEAKAGE)/$$name/$$corner/power_summary.rpt $(LEAKAGE)/$$name-$$corner-average.log \
	    || { echo "leakage: no standard-cell or state-average figure for $$name at $$corner" >&2; exit 1; }; \
	done; done > $(LEAKAGE)/summary.txt
	@cat $(LEAKAGE)/summary.txt

# hold-repair cells of a final database by the endpoints that they serve, and an estimate of the library's hold
# buffers in their place; HOLD_FINAL and HOLD_PARASITICS may name another run's final folder and sign-off parasitics
HOLD := build/hold
HOLD_FINAL ?= $(BASE)/flow/final
HOLD_PARASITICS ?= build/signoff/tignish_spe_base/parasitics
HOLD_CELLS := hold[0-9]+
HOLD_BUFFERS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# the estimate derates the hold buffers' Liberty delays as the timer derates today's cells
HOLD_DERATES := $(foreach edge,early late,--$(edge)-derate \
  $(shell sed -n 's/^set_timing_derate -$(edge) \([0-9.]*\)$$/\1/p' $(SHARED_SDC)))

.PHONY: hold-analysis hold-cases
hold-analysis: flow/hold_timing.tcl scripts/hold_cells.py
	@for file in $(HOLD_FINAL)/$(TOP).v $(HOLD_PARASITICS)/FF.spef $(HOLD_PARASITICS)/SS.spef; do \
	  test -f $$file || { echo "hold-analysis: $$file is missing"; exit 1; }; done
	@mkdir -p $(HOLD); rm -f $(HOLD)/timing_*.txt $(HOLD)/summary.txt; failed=0; pids=""; \
	for pair in min:FF max:SS; do delay=$${pair%%:*}; corner=$${pair##*:}; \
	  DELAY=$$delay OUT=$(HOLD)/timing_$$corner.txt HOLD_CELLS='^$(HOLD_CELLS)$$' NETLIST=$(HOLD_FINAL)/$(TOP).v \
	    SPEF=$(HOLD_PARASITICS)/$$corner.spef SDC=$(SHARED_SDC) LIBERTY="$(call asap7_liberty,$${corner},$(GRADE_VT)) $(SRAM_LIBERTY)" \
	    sta -no_init -no_splash -exit flow/hold_timing.tcl > $(HOLD)/timing_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || failed=1; done; \
	test $$failed -eq 0 || { tail -n 5 $(HOLD)/timing_*.log; echo "hold-analysis: a timing session failed"; exit 1; }
	$(PYTHON) scripts/hold_cells.py --netlist $(HOLD_FINAL)/$(TOP).v --timing-hold $(HOLD)/timing_FF.txt \
	  --timing-setup $(HOLD)/timing_SS.txt $(addprefix --liberty-tt ,$(call asap7_liberty,TT,$(GRADE_VT))) \
	  $(addprefix --liberty-ss ,$(call asap7_liberty,SS,$(GRADE_VT))) \
	  $(addprefix --liberty-ff ,$(call asap7_liberty,FF,$(GRADE_VT))) --macro-liberty $(SRAM_LIBERTY) \
	  --hold-cells '$(HOLD_CELLS)' --hold-buffers '$(HOLD_BUFFERS)' $(HOLD_DERATES) --report $(HOLD)/summary.txt \
	  --endpoints $(HOLD)/endpoints.tsv

hold-cases:
	$(PYTHON) tests/cases/run_hold_cases.py --tt $(call asap7_liberty,TT,RVT) --ss $(call asap7_liberty,SS,RVT) \
	  --ff $(call asap7_liberty,FF,RVT)

# timing of a netlist at the grade's clock on sign-off's extraction: setup at SS and hold at FF by path class, and
# leakage at TT, each corner in a session of its own
run_grade_analysis = mkdir -p $(1); failed=0; pids=""; for pair in setup:SS hold:FF power:TT; do \
  step=$${pair%%:*}; corner=$${pair\#\#*:}; \
  STEP=$$step CORNER=$$corner OUT=$(1) NETLIST=$(2) SPEF=$(3) SDC=$(GRADE_SDC) \
    LIBERTY="$(call asap7_liberty,$${corner},$(GRADE_VT)) $(SRAM_LIBERTY)" \
    sta -no_init -no_splash -exit flow/grade_analysis.tcl > $(1)/$$step.log 2>&1 & pids="$$pids $$!"; \
  done; for pid in $$pids; do wait $$pid || failed=1; done; \
  test $$failed -eq 0 || { tail -n 20 $(1)/*.log; echo "grade-analysis: a timing session failed"; exit 1; }; \
  $(PYTHON) scripts/grade_paths.py --reports $(1) --output $(1)/summary.txt && cat $(1)/summary.txt $(1)/power_summary.rpt

grade-analysis: $(GRADE_START_SPEF) flow/grade_analysis.tcl scripts/grade_paths.py
	$(call run_grade_analysis,$(GRADE)/analysis/start,$(ECO)/flow/final/$(TOP).v,$(GRADE_START_SPEF))

grade-analysis-final: $(GRADE_FINAL_SPEF) flow/grade_analysis.tcl scripts/grade_paths.py
	$(call run_grade_analysis,$(dir $(GRADE_FINAL_SPEF)),$(GRADE)/flow/final/$(TOP).v,$(GRADE_FINAL_SPEF))

# release 1.5, the crossing fix: the patches in fix/ are applied to a copy of version 2's sources, and the
# base's routed database takes the change by metal alone

.PHONY: fix-src

FIX_PATCHES := $(sort $(wildcard fix/*.patch))

fix-src: $(FIX)/design.json

$(FIX)/src.sha256: $(ECO)/design.json FORCE
	$(call stamp,$@,$(ECO)/src.sha256 $(FIX_PATCHES),flow/base.mk)

$(FIX)/design.json: $(FIX)/src.sha256
	rm -rf $(FIX_SRC) $@
	mkdir -p $(FIX_SRC)
	cd $(ECO_SRC) && tar -cf - rtl tb model tests design.json | tar -xf - -C $(abspath $(FIX_SRC))
	for patch in $(FIX_PATCHES); do echo "fix: $$patch"; patch -p1 -s -d $(FIX_SRC) < $$patch || exit 1; done
	sed -e 's#"\(rtl\|tb\|model\|tests\)/#"$(FIX_SRC)/\1/#' -e 's#"flow/config.mk"#"flow/base.mk"#' \
	  $(FIX_SRC)/design.json > $@

# release 1.4, the base: version 2's synthesis laid out again on the 64-row outline with release 1.1's pins and
# spare cells (flow/base.mk); its design description is version 2's with the base's flow configuration

.PHONY: base base-src base-place base-views base-ci-flow base-equiv base-early base-fpcheck base-reset-sim base-scan-sim \
  trial trial-signoff

base-src: $(BASE)/design.json

$(BASE)/design.json: $(ECO)/design.json
	mkdir -p $(BASE)
	sed 's#"flow/config.mk"#"flow/base.mk"#' $< > $@

# the base's own make: the stage chain from version 2's synthesis, on the 64-row outline; its RTL and benches are
# version 2's patched copy, and sign-off reads the base's own design description
BASE_MAKE = $(MAKE) --no-print-directory BASE_STAGE=1 SPARES_UNUSED=1 BUILD=$(BASE)/flow DESIGN_JSON=$(ECO_SRC)/design.json

base-synth: $(BASE)/design.json
	$(ECO_MAKE) synth

base-place: base-synth
	$(BASE_MAKE) place

base: base-synth
	$(BASE_MAKE) final

# the base has release 1.1's footprint and pins, so its abstract must equal 1.1's
base-views: base eco-views
	$(BASE_MAKE) views
	$(BASE_MAKE) lef-compare

base-ci-flow: base-synth
	$(BASE_MAKE) ci-flow

base-equiv: base-synth
	$(BASE_MAKE) equiv

base-early: base-synth
	$(BASE_MAKE) early

base-fpcheck: base-synth
	$(BASE_MAKE) fpcheck

# CI's simulation of a layout netlist: the base's, placed
base-reset-sim: base-synth
	$(BASE_MAKE) reset-sim

base-scan-sim: base-synth
	$(BASE_MAKE) scan-sim

# the metal-only trial on the base's routed database, with a sign-off configuration of its own
TRIAL_MAKE = $(MAKE) --no-print-directory BASE_STAGE=1 TRIAL_STAGE=1 BUILD=$(BASE)/trial DESIGN_JSON=$(ECO_SRC)/design.json

trial: base
	$(TRIAL_MAKE) final

# the trial is judged on equivalence with the base's synthesis, its frozen base layers, timing, layout and decks,
# and the project's clock check and scan shift; its function is the base's, which the base's sign-off runs
TRIAL_SIGNOFF := build/signoff/tignish_spe_base_trial

trial-signoff: trial
	signoff run signoff/tignish_spe_base_trial.toml --only logic,timing,layout,decks --out $(TRIAL_SIGNOFF) -j 6
	$(TRIAL_MAKE) clock-check
	$(TRIAL_MAKE) scan-sim

# release 1.5, the fix: the base's routed database takes the crossing fix by metal alone with the change list
# fix/changes.txt, and is judged against the synthesis of the fixed RTL
.PHONY: fix fix-synth fix-checks fix-views

FIX_MAKE = $(MAKE) --no-print-directory BASE_STAGE=1 TRIAL_STAGE=1 FIX_STAGE=1 BUILD=$(FIX)/flow \
  DESIGN_JSON=$(FIX_SRC)/design.json

fix-synth: $(FIX)/design.json
	$(MAKE) --no-print-directory ECO_STAGE=1 BUILD=$(FIX)/flow DESIGN_JSON=$(FIX_SRC)/design.json synth

fix: base fix-synth
	$(FIX_MAKE) final

# the fix keeps the base's footprint and pins, so its abstract must equal the base's
fix-views: fix base-views
	$(FIX_MAKE) views
	$(FIX_MAKE) lef-compare REFERENCE_LEF=$(BASE)/flow/views/$(TOP).lef

# the fix's own checks, each a make of its own so that all of them run
FIX_OWN_CHECKS := scan-sim reset-sim crossing-sim clock-check cell-check pin-check driver-check fpcheck-final

fix-checks: fix
	@failed=0; for step in $(FIX_OWN_CHECKS); do \
	  echo "=== 1.5 $$step"; \
	  if $(FIX_MAKE) $$step; then echo "=== 1.5 $$step passed"; else echo "=== 1.5 $$step FAILED"; failed=$$((failed + 1)); fi; \
	done; \
	echo "fix-checks: $$failed of $(words $(FIX_OWN_CHECKS)) checks failed"; test $$failed -eq 0

# for CI: sign-off's function checks of the fixed RTL, and the fix on the routed base with its equivalence to the
# fixed RTL's synthesis and its frozen base layers
.PHONY: fix-function fix-equiv

fix-function: $(FIX)/design.json
	signoff run signoff/tignish_spe_fix.toml --only lock,design,bench --out build/signoff/fix_function -j 4

fix-equiv: fix
	signoff run signoff/tignish_spe_fix.toml --only equiv,frozen --out build/signoff/fix_equiv -j 4
