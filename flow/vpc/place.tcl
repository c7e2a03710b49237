# Blackfish-VPC global placement hook

# Centre each small-primitive region on where global placement put its test, inside
# the core and clear of the macros, then move the test's cells into the region in
# the order that global placement gave them. The global placer ignores the region's
# members, and binding them as a group makes the legalizer keep every other cell
# out, so the region is applied here and stays open to other logic.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach region [$block getRegions] {
  set name [$region getName]
  set type [$region getRegionType]
  set box [lindex [$region getBoundaries] 0]
  set side_x [expr {[$box xMax] - [$box xMin]}]
  set side_y [expr {[$box yMax] - [$box yMin]}]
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

  # Rebuild the region, since a region's box can't be moved
  odb::dbRegion_destroy $region
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $left $bottom [expr {$left + $side_x}] [expr {$bottom + $side_y}]
  $region setRegionType $type

  set width [expr {max($x1 - $x0, 1)}]
  set height [expr {max($y1 - $y0, 1)}]
  foreach inst $members {
    lassign [$inst getLocation] x y
    set room_x [expr {$side_x - [[$inst getMaster] getWidth]}]
    set room_y [expr {$side_y - [[$inst getMaster] getHeight]}]
    $inst setLocation [expr {$left + round(double($x - $x0) / $width * $room_x)}] \
      [expr {$bottom + round(double($y - $y0) / $height * $room_y)}]
    $region addInst $inst
  }
  puts [format "Placement: %d cells moved into region %s at (%.2f, %.2f) um" [llength $members] \
    $name [expr {$left / double([$block getDbUnitsPerMicron])}] \
    [expr {$bottom / double([$block getDbUnitsPerMicron])}]]
}

# Stitch the scan chains now that every flop has a place
source $::env(VPC_LIB_DIR)/scan_stitch.tcl
