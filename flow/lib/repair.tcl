# Repair round on the routed level
#
# Reads the routed database before metal fill, with the parasitics that the sign-off
# run extracted from it, and then:
#   1. repairs slew and load with margins (repair_design);
#   2. repairs setup, then hold, with margins (repair_timing, no buffer removal);
#   3. legalizes only the new and resized cells, all others held LOCKED;
#   4. removes the wires of every net whose pins changed or moved, routes those nets
#      globally and in detail, and places filler cells again.
# The clock tree is left as it is: clock-pin slew is the tree builder's to meet.
# Writes RESULTS_DIR/5_route.odb and 5_route.sdc, from which the flow's own final
# stages make the fill, the final netlist, the SPEF and the GDS.
#
# Environment: VPC_REPAIR_ODB (routed database), VPC_REPAIR_SPEF_DIR (SS.spef and FF.spef of
# the sign-off run), VPC_SDC (the flow's constraints), VPC_REPAIR_SETUP_MARGIN and
# VPC_REPAIR_HOLD_MARGIN (ps), SLEW_MARGIN and CAP_MARGIN (percent); VPC_REPAIR_DRY = 1 stops
# before routing. The margins are smaller than the flow's, since the round starts
# from extracted parasitics: only the nets that it changes are estimates.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach name {VPC_REPAIR_ODB VPC_REPAIR_SPEF_DIR VPC_SDC VPC_REPAIR_SETUP_MARGIN VPC_REPAIR_HOLD_MARGIN SLEW_MARGIN CAP_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "repair: FAIL, $name is not set"
    exit 1
  }
}
set spef_files [dict create slow $::env(VPC_REPAIR_SPEF_DIR)/SS.spef fast $::env(VPC_REPAIR_SPEF_DIR)/FF.spef]
foreach file [concat $::env(VPC_REPAIR_ODB) [dict values $spef_files]] {
  if {![file readable $file]} {
    puts "repair: FAIL, cannot read $file"
    exit 1
  }
}

read_db $::env(VPC_REPAIR_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(VPC_SDC)
set_propagated_clock [all_clocks]

# Placement estimates first, so that the resizer estimates the nets that it changes,
# then the extracted parasitics over them for every net that stays
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [dict get $spef_files $corner]
}

set block [ord::get_db_block]

proc repair_report {tag} {
  foreach corner $::env(CORNERS) {
    puts [format "repair %-6s %-4s setup WNS %7.1f ps TNS %9.1f ps  hold WNS %7.1f ps TNS %9.1f ps" $tag $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  puts "repair $tag slew and load violators:"
  report_check_types -max_slew -max_capacitance -violators
}

repair_report before

# Record every instance's cell and place, and every signal net's pins, to find what
# the round changed
proc repair_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
array set start_master {}
array set start_place {}
array set start_pins {}
foreach inst [$block getInsts] {
  set start_master([$inst getName]) [[$inst getMaster] getName]
  set start_place([$inst getName]) [$inst getLocation]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set start_pins([$net getName]) [repair_net_pins $net]
}

set dry [expr {[info exists ::env(VPC_REPAIR_DRY)] && $::env(VPC_REPAIR_DRY) eq "1"}]

# The incremental global router follows every change from here on
remove_fillers
if {!$dry} {
  global_route -start_incremental
}

# 1. Slew and load, 2. setup and hold
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(VPC_REPAIR_SETUP_MARGIN) -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(VPC_REPAIR_HOLD_MARGIN) -skip_buffer_removal -verbose
repair_report repair

# 3. Legalize only what the round added or resized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_master($name)] && $start_master($name) eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# 4. Reroute every net whose pins changed, or that touches a new, resized or moved cell
set added 0
set resized 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![info exists start_master($name)]} {
    incr added
  } elseif {$start_master($name) ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$start_place($name) ne [$inst getLocation]} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set rewired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set name [$net getName]
  if {![info exists start_pins($name)] || $start_pins($name) ne [repair_net_pins $net]} {
    dict set touched $name $net
    incr rewired
  }
}
puts "repair: $added cells added, $resized resized, $moved moved, $rewired other nets rewired; [dict size $touched] nets to reroute"

# A dry run stops here, before any routing, and writes nothing
if {$dry} {
  puts "repair: dry run, stopped before routing"
  exit 0
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  puts "repair: FAIL, nets are left unrouted"
  exit 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
puts "repair: done"
