# Blackfish-VPC scan port budgets, shared by the functional mode and the flow

# Chains 0 to 6 on the core clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 400 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Chain 7 on the configuration clock
set_input_delay {*}$config -max 1500 [get_ports {scan_in[7]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$config -max 1500 [get_ports {scan_out[7]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[7]}]
