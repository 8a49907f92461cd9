# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_report.tcl
# detailed routing starts only from a global route without overflow and with timing nearly met
export GRT_OVERFLOW_MAX = 0
export GRT_SETUP_SLACK_MIN_PS = -20
export GRT_HOLD_SLACK_MIN_PS = 0
