# Die and core outline

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the standard-cell and macro area, each flop counted at its scan twin's size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_} scan_name]} {
    set master [$db findMaster $scan_name]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core at the starting utilization and aspect ratio
set utilization $::env(CORE_UTILIZATION_TARGET)
set ratio $::env(CORE_WIDTH_TO_HEIGHT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Round the height up to four rows, so the core starts and ends on the same rail
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set step [expr {4 * $row_height}]
set core_height [expr {ceil(sqrt($core_area / $ratio) / $step) * $step}]

# Keep the outline of RTL freeze, which a later netlist may fill less but never outgrow
set frozen_height $::env(VPC_CORE_HEIGHT)
puts [format "Outline: this netlist sizes a core %.3f um high, the frozen outline %.3f um" \
  $core_height $frozen_height]
if {$core_height > $frozen_height + 1e-6} {
  error "Outline: the netlist outgrows the frozen core height of $frozen_height um"
}
set core_height $frozen_height
set core_width [expr {$ratio * $core_height}]

# Keep the die at the same ratio, with a margin of whole rows for the pins
set margin_y [expr {8 * $row_height}]
set margin_x [expr {$ratio * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# The flow reads DIE_AREA and CORE_AREA right after this hook, so setting them here
# sizes the floorplan from the synthesized netlist.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Outline: cells %.1f um2 with scan flops, macros %.1f um2, utilization %.2f" \
  $cell_area $macro_area $utilization]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]

# Stop if synthesis lost a clock gate or a register file of the RTL
set file [open $::env(OBJECTS_DIR)/rtl_cells.txt]
set expected [read $file]
close $file
set found [dict create clock_gates 0 register_files 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    dict incr found clock_gates
  } elseif {[$master isBlock]} {
    dict incr found register_files
  }
}
dict for {kind count} $expected {
  puts "Outline: [dict get $found $kind] of $count $kind kept"
  if {[dict get $found $kind] != $count} {
    error "Outline: synthesis kept [dict get $found $kind] of $count $kind"
  }
}
