# Blackfish-VPC flow constraints
#
# The functional mode with scan_en left free, so that placement, the clock tree
# and routing repair the shift paths (the chain links and scan ports) for hold as
# well. Sign-off reads the two modes, which hold scan_en by case analysis; this
# file is read by the flow alone.

create_clock -name clk -period 888 [get_ports clk]
create_clock -name cfg_clk -period 3333 [get_ports cfg_clk]

source constraints/vpc_ports.sdc

# Scan ports at the functional period, with the shift mode's zero hold budget.
# The enable has the whole period to reach every scan flop and clock gate.
set_input_delay {*}$core -max 400 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_output_delay {*}$core -max 400 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$config -max 1500 [get_ports {scan_in[7]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$config -max 1500 [get_ports {scan_out[7]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[7]}]
