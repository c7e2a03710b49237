# Blackfish-VPC functional port budgets, shared by the functional mode and the flow

source constraints/vpc_common.sdc
source /opt/signoff/sdc.tcl

# Core clock interfaces
set core [at_mean_arrival clk]

set vertex_in [get_ports {vtx_valid vtx_pos[*] vtx_slot[*]}]
set_input_delay {*}$core -max 440 $vertex_in
set_input_delay {*}$core -min 0 $vertex_in
set_output_delay {*}$core -max 440 [get_ports vtx_ready]
set_output_delay {*}$core -min 0 [get_ports vtx_ready]

set index_in [get_ports {idx_valid idx_data[*]}]
set_input_delay {*}$core -max 360 $index_in
set_input_delay {*}$core -min 0 $index_in
set_output_delay {*}$core -max 360 [get_ports idx_ready]
set_output_delay {*}$core -min 0 [get_ports idx_ready]

set_output_delay {*}$core -max 360 [get_ports {rel_credit[*]}]
set_output_delay {*}$core -min 0 [get_ports {rel_credit[*]}]

set setup_out [get_ports {setup_valid[*] setup_prim[*]}]
set_output_delay {*}$core -max 360 $setup_out
set_output_delay {*}$core -min 0 $setup_out
set_input_delay {*}$core -max 360 [get_ports {setup_credit[*]}]
set_input_delay {*}$core -min 0 [get_ports {setup_credit[*]}]

set clip_out [get_ports {clip_valid clip_data[*]}]
set_output_delay {*}$core -max 400 $clip_out
set_output_delay {*}$core -min 0 $clip_out
set_input_delay {*}$core -max 400 [get_ports clip_ready]
set_input_delay {*}$core -min 0 [get_ports clip_ready]

# Configuration clock interface
set config [at_mean_arrival cfg_clk]

set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$config -max 1500 $register_in
set_input_delay {*}$config -min 0 $register_in
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$config -max 1500 $register_out
set_output_delay {*}$config -min 0 $register_out

# The resets are asynchronous and enter two-stage synchronizers, so they are
# bounded to one period of their own clock instead of a port budget. The zero
# input delay only gives the timer a start for the bound.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$config 0 [get_ports cfg_rst_n]
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 3333 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
