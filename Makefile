TOP := tignish_spe
DESIGN_JSON ?= design.json
BUILD := build/flow
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3

FUNC_SDC := constraints/tignish_spe.func.sdc
FLOW_CONFIG := flow/config.mk
SIGNOFF_CONFIG := signoff/tignish_spe.toml

SYNTH_VT := RVT LVT
LAYOUT_VT := $(shell sed -n "s/^export ASAP7_USE_VT = //p" $(FLOW_CONFIG))

# cells that neither synthesis nor repair may use: the platform's own list, then every flop but
# the one with a scan twin, and latches
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQN* DHL* DLL*

DESIGN_DIR := $(dir $(DESIGN_JSON))
RTL_FILES := $(if $(wildcard $(DESIGN_JSON)),$(addprefix $(DESIGN_DIR),$(shell $(PYTHON) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))))

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
ORFS_WORK := $(BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/base
FLOORPLAN_DEF := $(BUILD)/floorplan/$(TOP).def
GPLACE_DEF := $(BUILD)/gplace/$(TOP).def
GPLACE_NETLIST := $(BUILD)/gplace/$(TOP).v
PLACE_DEF := $(BUILD)/place/$(TOP).def

include tools/flow.mk

.PHONY: all synth floorplan gplace place ci-flow equiv early fpcheck image clean FORCE \
  ci model-test function floorplan-cases
all: place

# content stamps: a stage is redone when the sha256 of its inputs and settings changes, whatever the dates
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(subst ',,$(3))' | sha256sum; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) names no RTL files"; exit 1; }
	$(call stamp,$@,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(FUNC_SDC),$(value run_synthesis) $(SYNTH_VT) $(DONT_USE) $(THREADS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -f $@
	$(run_synthesis)
	@cat $(SYNTH_DIR)/summary.txt

# floorplan: outline, scan swap, pins, macros, taps and power grid
floorplan: $(FLOORPLAN_DEF)

$(BUILD)/floorplan/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$@,$(SYNTH_NETLIST) $(FUNC_SDC) $(FLOW_CONFIG) flow/floorplan.tcl flow/scan_swap.tcl \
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
	$(call stamp,$@,$(BUILD)/floorplan/inputs.sha256 flow/scan_stitch.tcl,)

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

# continuous integration, the test command of the README
ci:
	scripts/run_ci.sh

model-test:
	$(PYTHON) -m unittest discover -s model -v

# sign-off's function checks: lock, design description, bench, coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j 4

floorplan-cases:
	$(PYTHON) tests/cases/run_floorplan_cases.py

# CI: through global placement, then the flow's own checks
ci-flow: $(GPLACE_DEF)
	$(run_flow_checks)

equiv: $(GPLACE_DEF)
	$(run_equivalence)

early: $(GPLACE_DEF)
	@test -f $(SIGNOFF_CONFIG) || { echo "early: $(SIGNOFF_CONFIG) is missing"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(GPLACE_DEF)

fpcheck: $(PLACE_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DEF) --floorplan-def $(FLOORPLAN_DEF) --config $(FLOW_CONFIG)

image: doc/images/placed.png

doc/images/placed.png: $(PLACE_DEF) flow/placed_image.py
	$(run_image)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/orfs $(BUILD)/floorplan $(BUILD)/gplace $(BUILD)/place $(BUILD)/equiv
