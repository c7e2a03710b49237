# Flat timing of the routed level in OpenSTA, from the sign-off run's netlist and
# extracted parasitics, one mode and one corner a session.
# Environment: VPC_NETLIST, VPC_SPEF, VPC_LIBS (Liberty files of the corner),
# VPC_SDC (the mode's constraint files), VPC_MODE, VPC_CORNER.

foreach name {VPC_NETLIST VPC_SPEF VPC_LIBS VPC_SDC VPC_MODE VPC_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_sta: FAIL, $name is not set"
    exit 1
  }
}
foreach file [concat $::env(VPC_NETLIST) $::env(VPC_SPEF) $::env(VPC_LIBS) $::env(VPC_SDC)] {
  if {![file readable $file]} {
    puts "flat_sta: FAIL, cannot read $file"
    exit 1
  }
}

foreach lib $::env(VPC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VPC_NETLIST)
link_design vpc

# Every net must take its parasitics from the extraction
read_spef $::env(VPC_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(VPC_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]

set unannotated [report_parasitic_annotation]
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
puts [format "flat_sta %s %s setup_ns %.4f hold_ns %.4f setup_tns_ns %.4f hold_tns_ns %.4f" \
  $::env(VPC_MODE) $::env(VPC_CORNER) [expr {$setup / 1000.0}] [expr {$hold / 1000.0}] \
  [expr {$setup_tns / 1000.0}] [expr {$hold_tns / 1000.0}]]
report_checks -path_delay max -digits 1 -format end -group_path_count 3
report_checks -path_delay min -digits 1 -format end -group_path_count 3
exit 0
