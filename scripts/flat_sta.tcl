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

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so with
# scan_en held at 1 the shift mode would leave every gated register unclocked. Hold
# the scan flops' SE pins instead, and leave the clock gates' SE free.
if {$::env(VPC_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set se_pins {}
  foreach cell [get_cells -filter "ref_name =~ SDF*"] {
    lappend se_pins [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
  }
  set_case_analysis 1 $se_pins
  puts "flat_sta: shift, scan_en held at the SE pins of [llength $se_pins] scan flops"
}

# Every driver with a load must take its parasitics from the extraction. A driver
# with no load (the tree's dummy loads, unread register file outputs, unread inputs)
# has no net in the SPEF.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded 0
set unloaded 0
set partial 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) partially unannotated} $line -> count]} {
    set partial $count
    set section partial
    continue
  }
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section none
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section ne "none"} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "flat_sta: FAIL, cannot find the unannotated driver $name"
    exit 1
  }
  set loads {}
  if {$net ne ""} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $loads] > 0} {
    incr loaded
    puts "flat_sta: unannotated driver with loads: $name"
    # One is a failure already; a hundred make the case without reading every name
    if {$loaded >= 100} {
      set unloaded "$unloaded or more, counting stopped"
      break
    }
  } else {
    incr unloaded
  }
}
puts "Found $loaded unannotated drivers with loads ($unloaded without loads)"
puts "Found $partial partially unannotated drivers"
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
