# Blackfish-VPC global placement hook

# Centre each small-primitive region on where global placement put its test, inside
# the core and clear of the macros, then move the test's cells into the region in
# the order that global placement gave them. The region is fenced from here on:
# its cells form a group, so the legalizer keeps every one of them inside and
# every other cell out, and the padding stays free for the late change.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach region [$block getRegions] {
  set name [$region getName]
  set box [lindex [$region getBoundaries] 0]
  set side_x [expr {[$box xMax] - [$box xMin]}]
  set side_y [expr {[$box yMax] - [$box yMin]}]

  # Hold the region to whole sites and rows. The legalizer fences whole rows, so in
  # run F3 a box 13 nm into a row let 91 other cells share that row with the test.
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set side_x [expr {int(ceil(double($side_x) / $site_width)) * $site_width}]
  set side_y [expr {int(ceil(double($side_y) / $row_height)) * $row_height}]
  set members [$region getRegionInsts]
  set x0 [expr {2 ** 31}]
  set y0 [expr {2 ** 31}]
  set x1 0
  set y1 0
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
    incr sum_x $x
    incr sum_y $y
  }
  set left [expr {$sum_x / [llength $members] - $side_x / 2}]
  set bottom [expr {$sum_y / [llength $members] - $side_y / 2}]
  set left [expr {max([$core xMin], min($left, [$core xMax] - $side_x))}]
  set bottom [expr {max([$core yMin], min($bottom, [$core yMax] - $side_y))}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    if {$left < [$macro xMax] && [$macro xMin] < $left + $side_x &&
        $bottom < [$macro yMax] && [$macro yMin] < $bottom + $side_y} {
      if {$left + $side_x / 2 > ([$macro xMin] + [$macro xMax]) / 2} {
        set left [$macro xMax]
      } else {
        set left [expr {[$macro xMin] - $side_x}]
      }
    }
  }

  set left [expr {[$core xMin] + int(ceil(double($left - [$core xMin]) / $site_width)) * $site_width}]
  set bottom [expr {[$core yMin] + int(round(double($bottom - [$core yMin]) / $row_height)) * $row_height}]
  set left [expr {min($left, [$core xMax] - $side_x)}]
  set bottom [expr {max([$core yMin], min($bottom, [$core yMax] - $side_y))}]

  # Rebuild the region, since a region's box can't be moved
  odb::dbRegion_destroy $region
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $left $bottom [expr {$left + $side_x}] [expr {$bottom + $side_y}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]

  set width [expr {max($x1 - $x0, 1)}]
  set height [expr {max($y1 - $y0, 1)}]
  foreach inst $members {
    lassign [$inst getLocation] x y
    set room_x [expr {$side_x - [[$inst getMaster] getWidth]}]
    set room_y [expr {$side_y - [[$inst getMaster] getHeight]}]
    $inst setLocation [expr {$left + round(double($x - $x0) / $width * $room_x)}] \
      [expr {$bottom + round(double($y - $y0) / $height * $room_y)}]
    $region addInst $inst
    $group addInst $inst
  }
  puts [format "Placement: %d cells moved into region %s at (%.2f, %.2f) um" [llength $members] \
    $name [expr {$left / double([$block getDbUnitsPerMicron])}] \
    [expr {$bottom / double([$block getDbUnitsPerMicron])}]]
}

# Spread the other cells that the moved regions now cover. Left to the legalizer in
# run F3, 1,569 of them were pushed onto the strip east of the regions, which rose
# to 0.88 to 0.97 density and held the worst routing bins of the die. The placer
# places unplaced cells incrementally and spreads the rest around them, but it
# diverges on these small regions (GPL-0305), so each region is held as a
# blockage with its cells fixed while the others are placed again. Without its
# timing mode the spread cost 27 ps of placed slack on run F3's placement; with
# it the slack rose from -23.2 to +32.3 ps.
proc vpc_region_intruders {block boxes} {
  set found {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach inst [$block getInsts] {
      lassign [$inst getLocation] x y
      if {[$inst getGroup] eq "NULL" && [$inst getPlacementStatus] eq "PLACED" &&
          $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        lappend found $inst
      }
    }
  }
  return $found
}
set fences {}
set boxes {}
set blockages {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  set box [lindex [$region getBoundaries] 0]
  set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend boxes $coords
  lappend fences [list [$group getName] [$region getName] $coords [$group getInsts]]
}
set intruders [vpc_region_intruders $block $boxes]
foreach fence $fences {
  lassign $fence group_name region_name coords members
  foreach inst $members {
    $inst setPlacementStatus FIRM
  }
  odb::dbGroup_destroy [$block findGroup $group_name]
  odb::dbRegion_destroy [$block findRegion $region_name]
  lappend blockages [odb::dbBlockage_create $block {*}$coords]
}
foreach inst $intruders {
  $inst setPlacementStatus NONE
}
set spread_args [list -incremental -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend spread_args -timing_driven
}
global_placement {*}$spread_args
puts "Placement: [llength $intruders] other cells in the regions placed again,\
  [llength [vpc_region_intruders $block $boxes]] left inside"

# Fence the regions again
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach fence $fences {
  lassign $fence group_name region_name coords members
  set region [odb::dbRegion_create $block $region_name]
  odb::dbBox_create $region {*}$coords
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $group_name]
  foreach inst $members {
    $inst setPlacementStatus PLACED
    $region addInst $inst
    $group addInst $inst
  }
}

# Place spare gates for a metal-only change: one set in each region and one
# beside the register block. Their inputs are tied low and their outputs open.
proc place_spares {block name x y group} {
  set db [ord::get_db]
  set spare_masters {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx2 INVx2 BUFx2 AND2x2 OR2x2 AOI22x1 OAI22x1 XOR2x1}
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] "spare_${name}_tie"]
  set low [odb::dbNet_create $block "spare_${name}_low"]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  set start_x $x
  foreach master $spare_masters {
    lappend cells [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] \
      "spare_${name}_[llength $cells]"]
    foreach iterm [[lindex $cells end] getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
  }
  # Connect the supply pins here, since global_connect passes over do-not-touch cells
  set power [$block findNet VDD]
  set ground [$block findNet VSS]
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      switch [$iterm getSigType] {
        POWER {$iterm connect $power}
        GROUND {$iterm connect $ground}
      }
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    if {$group ne ""} {
      $group addInst $cell
    }
    set x [expr {$x + [[$cell getMaster] getWidth]}]
  }
  $low setDoNotTouch 1
  set dbu [$block getDbUnitsPerMicron]
  puts [format "Placement: %d spare cells %s at (%.2f, %.2f) um" [llength $cells] $name \
    [expr {$start_x / double($dbu)}] [expr {$y / double($dbu)}]]
}

foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  place_spares $block [$group getName] [$box xMin] [expr {[$box yMax] - 2 * $row_height}] $group
}
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {[string match "u_regs/*" [$inst getName]]} {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
place_spares $block regs [expr {$sum_x / $count}] [expr {$sum_y / $count}] ""

# Stitch the scan chains now that every flop has a place
source $::env(VPC_LIB_DIR)/dont_touch.tcl
set ::vpc_kept_nets [vpc_lift_dont_touch]
source $::env(VPC_LIB_DIR)/scan_stitch.tcl
vpc_restore_dont_touch $::vpc_kept_nets
