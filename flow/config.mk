export DESIGN_NAME = tignish_spe
export PLATFORM = asap7
export FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# inputs; the synthesized netlist comes as SYNTH_NETLIST_FILES on the make line
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/tignish_spe.func.sdc
# the SDC is read again after the clock tree, where SDC_FILE is no longer set
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/tignish_spe.func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# corners and Vt
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# the outline was derived from the frozen netlist at 54% starting utilisation and is fixed since; a netlist
# that no longer fits it stops the floorplan instead of moving the outline
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export DIE_AREA = 0 0 259.416 174.960
export CORE_AREA = 2.160 2.160 257.256 172.800
export CORE_UTILIZATION_TARGET = 54
export CORE_UTILIZATION_MAX = 55
export CORE_ASPECT_MIN = 1.4
export CORE_ASPECT_MAX = 1.6
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pin_place.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# macro placement
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
# facing pairs west to east, western macro first
export SRAM_PAIRS = u_state_bank0:u_state_bank1 u_hist_set0_lo:u_hist_set1_lo u_hist_set0_hi:u_hist_set1_hi
export SRAM_CHANNEL_UM = 15
export SRAM_HALO_UM = 2
export SRAM_MOUTH_UM = 5
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# global placement and scan stitching
export PLACE_DENSITY = 0.40
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 16
export SCAN_APB_CHAIN = 15
export SCAN_ASYNC_INPUTS = rst_core_n presetn

# repair before detailed placement
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl

# the stages after placement keep their settings in files of their own, so that a change there reruns only them
include $(FLOW_DIR)/clock_tree.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/finish.mk
