# Blackfish-VPC power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the rails, logic straps and the dense M7 mesh. The thin M5 straps carry the
# current down to the rails, so they stand twice as dense as M6 and M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0

# Follow the chip plan on M8 and M9, which carry no signals, with wide straps of
# both rails under every bump
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# Space the M6 to M7 and M8 to M9 via cuts to meet the deck's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
# The rails reach the M5 straps through three-cut stacks. Single-cut stacks on the
# tracks (run F3) left more routing violations after two passes (4,501 against
# 3,805 in run F2) and cost a third more drop.
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap every register file's M4 supply pins on M5, with a denser M7 over the
# register files, which draw 4 mW each
set register_files {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $register_files} {
    lappend register_files $master
  }
}
define_pdn_grid -name register_files -macro -cells $register_files -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5} -grid_over_pg_pins
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing 0.544 -pitch 2.176 -offset 0.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid register_files -layers {M7 M8}
