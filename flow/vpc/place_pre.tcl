# Blackfish-VPC detailed placement hook, before legalization

source $::env(VPC_LIB_DIR)/padding.tcl
source $::env(VPC_LIB_DIR)/region_members.tcl
