GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
EQCHECK := eqcheck

ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_liberty = $(foreach vt,$(2),$(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SRAM_LIBERTY := $(ASAP7_LIBS)/fakeram7_256x256.lib
ASAP7_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(patsubst %VT,%,$(LAYOUT_VT)),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef

# synthesis
SYNTH_LIBERTY := $(call asap7_liberty,SS,$(SYNTH_VT)) $(SRAM_LIBERTY)
SYNTH_ENV = SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(FUNC_SDC) \
  SYNTH_LIBERTY='$(SYNTH_LIBERTY)' SYNTH_DONT_USE='$(DONT_USE)' SYNTH_RTL='$(RTL_FILES)'
run_synthesis = $(SYNTH_ENV) $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }

# laypnr's tree builder spends skew on the timing of data paths unless a bound is given, and port registers must
# stay near the mean arrival; the other options of the stock call change nothing in it
CTS_OPTIONS := -max_skew 30

# layout: the ORFS stages run on laypnr from gatesyn's netlist; each do- step runs unconditionally, since the
# content stamps of the top Makefile decide what is redone
run_orfs = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(abspath $(ORFS_WORK)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) CTS_ARGS='$(CTS_OPTIONS)' \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) DONT_USE_CELLS='$(DONT_USE)' \
  -o $(abspath $(RESULTS))/1_2_yosys.v -o $(abspath $(RESULTS))/1_2_yosys.sdc

# laypnr writes a database that only it reads, so every stage also leaves a DEF and a netlist
write_def = ODB_FILE=$(abspath $(1)) DEF_FILE=$(abspath $(2)) $(LAYPNR) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl \
  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
write_netlist = ODB_FILE=$(abspath $(1)) VERILOG_FILE=$(abspath $(2)) $(LAYPNR) -exit -no_init flow/write_netlist.tcl \
  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# timing of a stage at the slow corner in func, from its own database
run_place_timing = FLOW_HOME=$(FLOW_HOME) STAGE_ODB=$(abspath $(RESULTS))/3_place.odb REPORT_DIR=$(abspath $(BUILD)/place) \
  LIBERTY='$(call asap7_liberty,SS,$(LAYOUT_VT)) $(SRAM_LIBERTY)' SDC=$(FUNC_SDC) \
  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/report_timing.tcl > $(BUILD)/place/timing.log 2>&1 \
  || { tail -30 $(BUILD)/place/timing.log; exit 1; }

# flow checks after global placement
run_flow_checks = STAGE_ODB=$(abspath $(RESULTS))/3_3_place_gp.odb REPORT_DIR=$(abspath $(BUILD)/gplace) \
  LIBERTY='$(call asap7_liberty,SS,$(LAYOUT_VT)) $(SRAM_LIBERTY)' SDC=$(FUNC_SDC) \
  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/check_flow.tcl > $(BUILD)/gplace/checks.log 2>&1; \
  status=$$?; grep -E '^check_flow' $(BUILD)/gplace/checks.log; \
  test $$status -eq 0 || { tail -20 $(BUILD)/gplace/checks.log; echo "ci-flow: flow checks failed"; exit 1; }

# picture of the placed design, drawn by KLayout from the DEF
run_image = LEFS='$(ASAP7_LEFS)' DEF=$(abspath $(PLACE_DEF)) IMAGE=$(abspath $(PLACED_IMAGE)) \
  $(PYTHON_EXE) flow/placed_image.py > $(BUILD)/place/image.log 2>&1 || { tail -20 $(BUILD)/place/image.log; exit 1; }

# equivalence of the last netlist of ci-flow with the RTL; eqcheck refuses paths through links and inputs in its
# own folder, so it runs in the real build folder with its inputs one folder below
EQ_DIR = $(realpath $(BUILD))/equiv
EQ_LIBERTY = $(call asap7_liberty,SS,$(LAYOUT_VT)) $(SRAM_LIBERTY)
run_equivalence = rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in \
  && $(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBERTY)) --ignore-assertions --remove-port scan_out \
    --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
  && cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages \
  && cd $(EQ_DIR) && $(PYTHON) $(abspath tools/eqcheck_inputs.py) --netlist $(abspath $(GPLACE_NETLIST)) \
    --out-netlist in/net.v --job job.yaml --top $(TOP) --remove scan_out --clock clk_core --clock pclk \
    --hold scan_en=0 $(addprefix --liberty ,$(EQ_LIBERTY)) --reference in/ref.v --hints in/stages --threads $(THREADS) \
  && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -n 5 $(EQ_DIR)/run.log $(EQ_DIR)/ref.log; \
  echo "eqcheck exit $$status"; test $$status -eq 0

# simulation checks
# poppy starts every register and memory unknown. The reset and scan benches raise $error on a failure, which sets
# the exit status; the main bench ends with $finish either way, so its runs are judged by the verdict line it prints
# last
POPPY := poppy
SIM_MODELS := $(TB_DIR)fakeram7_256x256.sv $(TB_DIR)clock_gate_cell.sv
poppy_sim = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps --seed 1
sim_verdict = status=$$?; grep -E '^($(2)|$(3))' $(1); \
  if test $$status -ne 0 || ! grep -q '^$(3) PASS' $(1); then tail -20 $(1); echo "$(1): failed"; exit 1; fi

run_reset_sim = mkdir -p $(SIM_DIR) && $(poppy_sim) --top reset_sim_tb $(2) $(SIM_MODELS) $(TB_DIR)reset_sim_tb.sv +seed=1 \
  > $(SIM_DIR)/reset_sim_$(1).log 2>&1; $(call sim_verdict,$(SIM_DIR)/reset_sim_$(1).log,reset_sim,RESET SIM)

# one run of the self-checking bench at the given plusargs, on two threads so that two can run side by side;
# it passes on its verdict line and a zero exit status
bench_sim = $(POPPY) sim --threads 2 --build-threads 2 --timescale 1ns/1ps --seed 1
run_bench = $(bench_sim) --top tignish_spe_tb $(RTL_FILES) $(SIM_MODELS) $(TB_DIR)tignish_spe_tb.sv $(2) > $(1) 2>&1 \
  && grep -q '^BENCH PASS' $(1) && ! grep -q '^BENCH FAIL' $(1)

# one run of the directed handshake bench at the given plusargs, on two threads like the main bench; it passes on
# its verdict line and a zero exit status, since the bench raises $error on a failure
run_handshake = $(bench_sim) --top handshake_tb $(RTL_FILES) $(SIM_MODELS) $(TB_DIR)handshake_tb.sv $(2) > $(1) 2>&1 \
  && grep -q '^HANDSHAKE SIM PASS' $(1) && ! grep -q '^HANDSHAKE SIM FAIL' $(1)

run_scan_sim = $(poppy_sim) --top scan_shift_tb $(SIM_NETLIST) $(SIM_CELLS) $(SIM_MODELS) $(TB_DIR)scan_shift_tb.sv \
  +chains=$(SIM_DIR)/chains.hex +seed=1 > $(SIM_DIR)/scan_sim.log 2>&1; \
  $(call sim_verdict,$(SIM_DIR)/scan_sim.log,scan_sim,SCAN SIM)

# pin shapes of the merged GDS
run_gds_pins = $(PYTHON_EXE) flow/gds_pins.py --gds $(abspath $(RESULTS))/6_final.gds \
  --lyt $(abspath $(ORFS_WORK))/objects/asap7/$(TOP)/base/klayout.lyt --out $(abspath $(FINAL_GDS)) \
  > $(BUILD)/final/gds_pins.log 2>&1 || { tail -20 $(BUILD)/final/gds_pins.log; exit 1; }

# skew and insertion delay at the port registers and SRAM clock pins, in one session for each corner, on the
# final parasitics
run_clock_check = failed=0; for corner in SS FF; do \
  CORNER=$$corner LIBERTY="$(call asap7_liberty,$${corner},$(LAYOUT_VT)) $(SRAM_LIBERTY)" \
  STAGE_ODB=$(abspath $(RESULTS))/6_final.odb SPEF=$(abspath $(BUILD))/final/$(TOP).spef SDC=$(FUNC_SDC) \
  RC_TCL=$(FLOW_HOME)/platforms/asap7/setRC.tcl SPARE_FLOPS=$(SPARE_FLOPS) SKIP_PORTS='$(SKIP_PORTS)' $(CLOCK_LIMITS) \
  $(LAYPNR) -exit -no_init -threads $(THREADS) scripts/check_clocks.tcl > $(BUILD)/final/clocks_$$corner.log 2>&1 \
  || { failed=1; tail -3 $(BUILD)/final/clocks_$$corner.log; }; grep '^check_clocks' $(BUILD)/final/clocks_$$corner.log; \
  done; test $$failed -eq 0

# picture of the routed design, drawn by KLayout from the GDS and the DEF
run_routed_image = QT_QPA_PLATFORM=offscreen SRAM_LEF=$(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef \
  DEF=$(abspath $(FINAL_DEF)) GDS=$(abspath $(FINAL_GDS)) IMAGE=$(abspath $(ROUTED_IMAGE)) HIGHLIGHT=$(ROUTED_MARKS) \
  $(PYTHON_EXE) flow/routed_image.py \
  > $(BUILD)/final/image.log 2>&1 || { tail -20 $(BUILD)/final/image.log; exit 1; }

# hand-off views from the final database: abstract and netlist with supply pins, a timing model for each corner
# in a session of its own, the constraints of each mode written with both corners loaded, then the views read
# back in fresh sessions; arguments: step, corner, its library corner, mode
views_log = $(VIEWS)/work/$(1)$(if $(2),_$(2))$(if $(4),_$(4)).log
run_views = VIEWS_STEP=$(1) CORNER=$(2) LIBERTY='$(if $(3),$(call asap7_liberty,$(3),$(LAYOUT_VT)) $(SRAM_LIBERTY))' \
  SLOW_LIBERTY='$(call asap7_liberty,SS,$(LAYOUT_VT)) $(SRAM_LIBERTY)' FAST_LIBERTY='$(call asap7_liberty,FF,$(LAYOUT_VT)) $(SRAM_LIBERTY)' \
  MODE=$(4) MODE_SDC=$(if $(4),$(call mode_sdc,$(4))) SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
  TOP=$(TOP) VIEWS_DIR=$(abspath $(VIEWS)) STAGE_ODB=$(abspath $(RESULTS))/6_final.odb \
  STAGE_SHA256=$$(sha256sum $(RESULTS)/6_final.odb | cut -d ' ' -f 1) SDC=$(abspath $(VIEWS_SDC)) \
  SPEF=$(abspath $(VIEWS))/$(TOP).$(2).spef TECH_LEF=$(firstword $(ASAP7_LEFS)) \
  $(LAYPNR) -exit -no_init -threads $(VIEWS_THREADS) flow/views.tcl > $(views_log) 2>&1; \
  status=$$?; grep '^views:' $(views_log); \
  test $$status -eq 0 || { tail -20 $(views_log); echo "views: step $(1) $(2) $(4) failed"; exit 1; }

# the ECO stage, in the flow's environment; the flow's run target pipes its log through tee, so success is read
# from the script's last line
run_eco = ECO_START_ODB=5_eco_start.odb ECO_START_SDC=5_eco_start.sdc ECO_CONES=$(abspath $(ECO_CONES)) \
  ECO_REPORT_DIR=$(abspath $(BUILD))/eco $(run_orfs) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_eco \
  > $(BUILD)/eco/eco.log 2>&1; grep '^eco:' $(BUILD)/eco/eco.log; \
  grep -q '^eco: done' $(BUILD)/eco/eco.log || { tail -30 $(BUILD)/eco/eco.log; echo "eco: the stage failed"; exit 1; }

# the grade's timing ECO, in the flow's environment like the ECO stage
run_grade = GRADE_START_ODB=5_grade_start.odb GRADE_START_SPEF=$(abspath $(GRADE_START_SPEF)) GRADE_SDC=$(abspath $(FUNC_SDC)) \
  GRADE_REPORT_DIR=$(abspath $(BUILD))/grade GRADE_SETUP_MARGIN=$(GRADE_SETUP_MARGIN_PS) GRADE_HOLD_FLOOR=$(GRADE_HOLD_FLOOR_PS) \
  GRADE_SLVT_MAX_PCT=$(SLVT_MAX_PCT) $(run_orfs) run RUN_SCRIPT=$(abspath flow/grade.tcl) RUN_LOG_NAME_STEM=5_grade \
  > $(BUILD)/grade/grade.log 2>&1; grep '^grade:' $(BUILD)/grade/grade.log; \
  grep -q '^grade: done' $(BUILD)/grade/grade.log || { tail -30 $(BUILD)/grade/grade.log; echo "grade: the stage failed"; exit 1; }

# the metal-only stage on the base's routed database, in the flow's environment like the ECO stage
run_spare_eco = SPARE_START_ODB=5_spare_start.odb SPARE_START_SDC=5_spare_start.sdc SPARE_CHANGES=$(abspath $(TRIAL_CHANGES)) \
  SPARE_REPORT_DIR=$(abspath $(BUILD))/spare_eco $(run_orfs) run RUN_SCRIPT=$(abspath flow/spare_eco.tcl) \
  RUN_LOG_NAME_STEM=5_spare_eco > $(BUILD)/spare_eco/spare_eco.log 2>&1; grep '^spare_eco:' $(BUILD)/spare_eco/spare_eco.log; \
  grep -q '^spare_eco: done' $(BUILD)/spare_eco/spare_eco.log \
  || { tail -30 $(BUILD)/spare_eco/spare_eco.log; echo "spare_eco: the stage failed"; exit 1; }
