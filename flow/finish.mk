# final report
# the platform gives the M8 and M9 straps no resistance, which stops the report's drop analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_prepare.tcl
