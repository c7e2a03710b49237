# Blackfish-VPC flow constraints
#
# The functional mode with scan_en left free, so that placement, the clock tree
# and routing repair the shift paths (the chain links and scan ports) for hold as
# well. Sign-off reads the two modes, which hold scan_en by case analysis; this
# file is read by the flow alone.

create_clock -name clk -period 888 [get_ports clk]
create_clock -name cfg_clk -period 3333 [get_ports cfg_clk]

source constraints/vpc_ports.sdc

# Scan ports at the functional period, and the shift mode's zero hold budget on the
# enable, which has the whole period to reach every scan flop and clock gate
source constraints/vpc_scan_ports.sdc
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
