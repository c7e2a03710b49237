# Blackfish-VPC scan shift mode

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Hold scan shift on, so every chain shifts through the scan inputs.
set_case_analysis 1 [get_ports scan_en]

source constraints/vpc_common.sdc
source /opt/signoff/sdc.tcl

# Core clock ports
set core [at_mean_arrival clk]

set core_in [get_ports {rst_n scan_en vtx_valid vtx_pos[*] vtx_slot[*] idx_valid idx_data[*] setup_credit[*] clip_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [get_ports {vtx_ready idx_ready rel_credit[*] setup_valid[*] setup_prim[*] clip_valid clip_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Configuration clock ports, with chain 7
set config [at_mean_arrival cfg_clk]

set config_in [get_ports {cfg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[7]}]
set_input_delay {*}$config -max 4000 $config_in
set_input_delay {*}$config -min 0 $config_in
set config_out [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_output_delay {*}$config -max 4000 $config_out
set_output_delay {*}$config -min 0 $config_out

# The resets are asynchronous and enter two-stage synchronizers in this mode
# too, so each keeps a bound of one shift period and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
