# Blackfish-VPC clock tree, routing and final stages (read by the flow's
# configuration; kept apart so that a change here redoes only these stages)

# Hold repair keeps a margin for flat timing from the extracted layout
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Clock tree: clock wires estimated on M5, the register files taken off the tree
# while it is built and tapped early after, then the constraints read again
# against the built tree before timing repair
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(VPC_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(VPC_FLOW_DIR)/cts_post.tcl
export VPC_SDC = $(PROJECT_DIR)/constraints/vpc_flow.sdc

# Final report: M8 and M9 carry only the grid, and the platform gives them no resistance
export PRE_FINAL_REPORT_TCL = $(VPC_FLOW_DIR)/final_pre.tcl

# Route clocks on M4 and above, whose resistance is near the M5 estimate
export MIN_CLK_ROUTING_LAYER = M4
