# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
# the stock repair after the tree would run on constraints read before it; cts_repair.tcl repairs instead
export SKIP_CTS_REPAIR_TIMING = 1

# repair margins, at the slow corner for setup and the fast one for hold
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15

# sizes of the buffers that hang the SRAM clock pins on the register tree, the one at the channel mouth last
export SRAM_CLOCK_BUFFERS = BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R
