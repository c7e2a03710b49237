# Blackfish-VPC functional mode

create_clock -name clk -period 888 [get_ports clk]
create_clock -name cfg_clk -period 3333 [get_ports cfg_clk]

# Hold scan shift off, so the scan multiplexers select functional data.
set_case_analysis 0 [get_ports scan_en]

source constraints/vpc_ports.sdc
source constraints/vpc_scan_ports.sdc
