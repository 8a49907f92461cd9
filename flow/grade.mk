# the speed grade: the layout settings of the release, with SLVT cells for the timing ECO and the grade's clock
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

export ASAP7_USE_VT = RVT LVT SLVT
export SDC_FILE = $(PROJECT_DIR)/constraints/grade/tignish_spe.func.sdc
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/grade/tignish_spe.func.sdc
