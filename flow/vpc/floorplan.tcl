# Blackfish-VPC floorplan

source [file join [file dirname [info script]] .. lib units.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set units [read_units $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME)]

# Place a macro with its first signal pin on a track of the pin's layer, moving it
# by less than one track pitch toward the given vertical direction (1 up, -1 down)
proc place_on_track {inst x y orientation direction} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      break
    }
  }
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set lines [[$block findTrackGrid $layer] getGridY]
  set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
  set box [$iterm getBBox]
  set offset [expr {(([$box yMin] + [$box yMax]) / 2 - [lindex $lines 0]) % $step}]
  if {$offset} {
    set shift [expr {$direction > 0 ? $step - $offset : -$offset}]
    lassign [$inst getLocation] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setLocation $origin_x [expr {$origin_y + $shift}]
    $inst setPlacementStatus LOCKED
  }
}

# Sum the cell area of each unit and sort the register files by unit
set unit_area {}
set unit_insts {}
set vertex_queue {}
set index_queue {}
set clip_queue {}
set buffer_copies {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [unit_of $units [$inst getName]] path module
  if {$module eq ""} {
    set module $::env(DESIGN_NAME)
  }
  dict lappend unit_insts $path $inst
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![dict exists $unit_area $module]} {
    dict set unit_area $module 0.0
  }
  dict set unit_area $module [expr {[dict get $unit_area $module] + $area}]
  if {![$master isBlock]} {
    continue
  }
  switch $module {
    vpc_vtx_queue { lappend vertex_queue $inst }
    vpc_idx_queue { lappend index_queue $inst }
    vpc_clip_queue { lappend clip_queue $inst }
    vpc_vbuf { lappend buffer_copies $inst }
    default { error "Floorplan: register file [$inst getName] is in unplanned unit $module" }
  }
}
dict for {module area} $unit_area {
  puts [format "Floorplan: %-16s %9.1f um2" $module $area]
}

# Find each buffer copy's lane from the lane that reads it
set lanes [lsort -dictionary [dict keys [dict filter $units value vpc_cull_lane]]]
set lane_copies {}
set buffer_copies [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffer_copies]
foreach copy $buffer_copies {
  set lane_index ""
  foreach iterm [$copy getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set path [lindex [unit_of $units [[$load getInst] getName]] 0]
      for {set index 0} {$index < [llength $lanes]} {incr index} {
        set lane [lindex $lanes $index]
        if {$path eq $lane || [string first "$lane." $path] == 0} {
          set lane_index $index
        }
      }
    }
    if {$lane_index ne ""} {
      break
    }
  }
  if {$lane_index eq ""} {
    error "Floorplan: no lane reads buffer copy [$copy getName]"
  }
  dict lappend lane_copies $lane_index $copy
}
if {[llength $lanes] > 2} {
  error "Floorplan: the buffer band holds two rows, not [llength $lanes]"
}

# Size the buffer band from the register file and its pin channel
set master [[lindex $buffer_copies 0] getMaster]
set copy_width [expr {[$master getWidth] / double($dbu)}]
set copy_height [expr {[$master getHeight] / double($dbu)}]
set channel 12.0
set pair_gap [expr {2.0 * $::env(MACRO_ROWS_HALO_X)}]
set pair_width [expr {2 * $copy_width + $channel}]
set pairs [expr {[llength [dict get $lane_copies 0]] / 2}]
set band_width [expr {$pairs * $pair_width + ($pairs - 1) * $pair_gap}]

# Share the rest of the width between the west and east regions by their units' area
set west_area 0.0
set east_area 0.0
dict for {module area} $unit_area {
  if {$module in {vpc_vtx_queue vpc_idx_queue vpc_xform vpc_regs vpc_cfg_cdc}} {
    set west_area [expr {$west_area + $area}]
  } elseif {$module in {vpc_cull_lane vpc_smallprim vpc_out_pack vpc_release vpc_clip_queue}} {
    set east_area [expr {$east_area + $area}]
  }
}
set free_width [expr {$core_x1 - $core_x0 - $band_width}]
set band_x0 [expr {$core_x0 + $free_width * $west_area / ($west_area + $east_area)}]
set band_x1 [expr {$band_x0 + $band_width}]
puts [format "Floorplan: west %.1f um2, east %.1f um2, band from x = %.2f to %.2f um" \
  $west_area $east_area $band_x0 $band_x1]

# Place lane 0's copies flush with the north core edge and lane 1's with the south edge,
# as mirrored pairs whose pins face a channel kept free of logic
dict for {lane_index copies} $lane_copies {
  if {$lane_index == 0} {
    set y [expr {$core_y1 - $copy_height}]
    set orientations {MY R0}
    set direction -1
  } else {
    set y $core_y0
    set orientations {R180 MX}
    set direction 1
  }
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set x_left [expr {$band_x0 + $pair * ($pair_width + $pair_gap)}]
    set x_right [expr {$x_left + $copy_width + $channel}]
    lassign [lrange $copies [expr {2 * $pair}] [expr {2 * $pair + 1}]] left right
    place_on_track $left $x_left $y [lindex $orientations 0] $direction
    place_on_track $right $x_right $y [lindex $orientations 1] $direction
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    set blockage [odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] \
      [$right_box xMin] [$left_box yMax]]
    $blockage setSoft
  }
}

# Stack the vertex queue at the north-west and the index queue below it, pins facing east
set x [expr {$core_x0 + $channel}]
set y $core_y1
foreach inst [concat $vertex_queue $index_queue] {
  set master [$inst getMaster]
  set y [expr {$y - [$master getHeight] / double($dbu)}]
  place_on_track $inst $x $y MY -1
  set y [expr {$y - $channel / 2}]
}

# Place the clip queue at the south-east, pins facing the lanes
foreach inst $clip_queue {
  set master [$inst getMaster]
  set x [expr {$core_x1 - $channel - [$master getWidth] / double($dbu)}]
  place_on_track $inst $x $core_y0 R0 1
}

foreach inst [concat $buffer_copies $vertex_queue $index_queue $clip_queue] {
  $inst setPlacementStatus FIRM
}

# Reserve a soft region for each lane's small-primitive test, padded for the
# four-sample version. It starts beside the lane's buffer row, and the global
# placement hook centres it on the test's cells.
set padding $::env(SMALLPRIM_PADDING)
set utilization $::env(CORE_UTILIZATION_TARGET)
for {set index 0} {$index < [llength $lanes]} {incr index} {
  set lane [lindex $lanes $index]
  dict for {path module} $units {
    if {$module ne "vpc_smallprim" || [string first "$lane." $path] != 0} {
      continue
    }
    set area 0.0
    foreach inst [dict get $unit_insts $path] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set side [expr {sqrt($padding * $area / $utilization)}]
    set x0 [expr {$band_x1 + $pair_gap}]
    if {$index == 0} {
      set y0 [expr {$core_y1 - $copy_height / 2 - $side / 2}]
    } else {
      set y0 [expr {$core_y0 + $copy_height / 2 - $side / 2}]
    }
    set region [odb::dbRegion_create $block "smallprim_lane$index"]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round(($x0 + $side) * $dbu)}] [expr {round(($y0 + $side) * $dbu)}]
    $region setRegionType INCLUSIVE
    foreach inst [dict get $unit_insts $path] {
      $region addInst $inst
    }
    puts [format "Floorplan: region for %s, %.1f um2 of cells in %.1f x %.1f um" \
      $path $area $side $side]

    # Keep repair off the unit's boundary nets, so that its ports stay as the
    # late change expects them. Its clock is left to the tree builder.
    array unset member
    foreach inst [dict get $unit_insts $path] {
      set member([$inst getId]) 1
    }
    set boundary 0
    foreach inst [dict get $unit_insts $path] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isClocked] || [$net isDoNotTouch]} {
          continue
        }
        foreach other [$net getITerms] {
          if {![info exists member([[$other getInst] getId])]} {
            $net setDoNotTouch 1
            incr boundary
            break
          }
        }
      }
    }
    puts "Floorplan: $boundary boundary nets of $path kept from repair"
  }
}

# Read the pin order: edge, layer and place from the north end for every port bit
set pin_rows {}
set file [open [file join [file dirname [info script]] pin_order.csv]]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#" || $line eq "port,bit,edge,layer,order"} {
    continue
  }
  lassign [split $line ,] port bit edge layer_name order
  set name [expr {$bit eq "" ? $port : "$port\[$bit\]"}]
  if {[dict exists $pin_rows $edge $order]} {
    error "Floorplan: two pins at place $order of the $edge edge in the pin order"
  }
  dict set pin_rows $edge $order [list $name $layer_name]
  set listed($name) 1
}
close $file
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![info exists listed([$bterm getName])]} {
    error "Floorplan: port [$bterm getName] is not in the pin order"
  }
}

# Spread each edge's pins evenly in that order, on the track of the pin's layer
set pin_length 0.2
dict for {edge rows} $pin_rows {
  set count [dict size $rows]
  set pitch [expr {($core_y1 - $core_y0) / $count}]
  set x [expr {$edge eq "west" ? 0.0 : [[$block getDieArea] xMax] / double($dbu)}]
  for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $rows $index]} {
      error "Floorplan: no pin at place $index of the $edge edge in the pin order"
    }
    lassign [dict get $rows $index] name layer_name
    if {[$block findBTerm $name] eq "NULL"} {
      error "Floorplan: the pin order names $name, which is not a port"
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set tracks [$block findTrackGrid $layer]
    set grid [$tracks getGridY]
    set wanted [expr {round(($core_y1 - ($index + 0.5) * $pitch) * $dbu)}]
    set step [expr {[lindex $grid 1] - [lindex $grid 0]}]
    set y [expr {[lindex $grid 0] + round(double($wanted - [lindex $grid 0]) / $step) * $step}]
    place_pin -pin_name $name -layer $layer_name -location [list $x [expr {$y / double($dbu)}]] \
      -pin_size [list $pin_length [expr {[$layer getWidth] / double($dbu)}]] -force_to_die_boundary
  }
  puts "Floorplan: $count pins on the $edge edge"
}
