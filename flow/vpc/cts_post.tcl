# Blackfish-VPC clock tree hook, after the tree

# Cut the free register tree's delay chain for its port registers
source $::env(VPC_LIB_DIR)/register_tree.tcl
vpc_align_register_trees

# Hang the register files on the tree at an early tap
source $::env(VPC_LIB_DIR)/clock_tap.tcl

# Split the leaves that the builder left too wide
source $::env(VPC_LIB_DIR)/clock_leaves.tcl
vpc_split_leaves

# Bring the port registers within reach of their clock's mean
source $::env(VPC_LIB_DIR)/port_balance.tcl
vpc_port_balance

# Order the scan chains leaf by leaf
source $::env(VPC_LIB_DIR)/dont_touch.tcl
set ::vpc_kept_nets [vpc_lift_dont_touch]
source $::env(VPC_LIB_DIR)/scan_restitch.tcl
vpc_restore_dont_touch $::vpc_kept_nets

# Read the constraints again against the built tree, so that port budgets count
# from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(VPC_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize the new cells
repair_timing_helper
source $::env(VPC_LIB_DIR)/region_members.tcl
detailed_placement
check_placement -verbose
