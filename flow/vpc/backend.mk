# Blackfish-VPC clock tree, routing and final stages (read by the flow's
# configuration; kept apart so that a change here redoes only these stages)

# Repair keeps margins for timing from the extracted layout: run F1 lost 33.7 ps of
# setup and 2.6 ps of hold between the flow's last repair and sign-off's extraction
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 20

# Design repair keeps a fifth of the slew and load limits in hand: in run F1 the
# extracted slew on buffered high-fanout nets reached 373 ps against 320
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree: clock wires estimated on M5, the register files taken off the tree
# while it is built and tapped early after, then the constraints read again
# against the built tree before timing repair
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Leaf clusters of at most 16 sinks and 30 um across: in run F1 the builder chose 20
# sinks and 50 um, and a leaf net of 12.6 fF of wire took its sinks' slew from 40 ps
# at the buffer to 80 ps at SS (74.6 ps at TT against the clock slew limit of 60).
# The diameter alone let the builder raise the size to 30.
export CTS_CLUSTER_DIAMETER = 30
export CTS_CLUSTER_SIZE = 16
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(VPC_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(VPC_FLOW_DIR)/cts_post.tcl
export VPC_SDC = $(PROJECT_DIR)/constraints/vpc_flow.sdc

# Global route: layer adjustments of our own, set after the placer has run
export PRE_GLOBAL_ROUTE_TCL = $(VPC_FLOW_DIR)/grt_pre.tcl

# Final report: M8 and M9 carry only the grid, and the platform gives them no resistance
export PRE_FINAL_REPORT_TCL = $(VPC_FLOW_DIR)/final_pre.tcl

# Route clocks on M4 and above, whose resistance is near the M5 estimate
export MIN_CLK_ROUTING_LAYER = M4

# Detailed routing: the flow's own arguments, with the router's violations written
# after every iteration, so that the first pass can be read against the placement
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1
