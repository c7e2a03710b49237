# Blackfish-VPC global routing hook, before the global route

# Leave more of M2 and M3 to pin access and push long wires up. In run F1, with the
# platform's 0.25 on every layer, the detailed router's first pass met 9,699
# end-of-line keep-out and 3,086 short violations on M2 and took 3 h 30 min, while
# M5 to M7 carried 9%, 15% and 1% of their global-route capacity.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.15

# Pad the multi-input gates for the legalization after repair
source $::env(VPC_LIB_DIR)/padding.tcl
