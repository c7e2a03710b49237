# Routed timing by mode and corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Read the extracted parasitics for each corner, then each mode's constraints
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
foreach mode {func shift} {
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
