# Routed timing by mode and corner

# One mode a session, so that no exception of one mode stays in the other

# Read the database without the flow's constraints
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the extracted parasitics for each corner, then each mode's constraints
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
foreach mode $::env(VPC_MODE) {
  source constraints/vpc_$mode.sdc
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    set setup [worst_slack -corner $corner -max]
    set hold [worst_slack -corner $corner -min]
    set setup_tns [total_negative_slack -corner $corner -max]
    set hold_tns [total_negative_slack -corner $corner -min]
    puts [format "final_timing %-5s %-4s setup WNS %8.1f ps TNS %10.1f ps  hold WNS %8.1f ps TNS %10.1f ps" \
      $mode $corner $setup $setup_tns $hold $hold_tns]
  }
  report_checks -path_delay max -group_path_count 2 -digits 1 -format end
  report_checks -path_delay min -group_path_count 2 -digits 1 -format end
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
