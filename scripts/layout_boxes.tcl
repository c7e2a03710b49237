# Cell boxes by unit, for the layout picture: the placed level, or the stage that
# VPC_BOXES_STAGE names (6_final for a finished level). The cull lanes and their
# small-primitive tests carry their lane's index, so that the picture tells them
# apart; filler cells are left out.

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(VPC_BOXES_STAGE)] ? $::env(VPC_BOXES_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
source [file join $::env(PROJECT_DIR) flow lib units.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set units [read_units $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME)]

# Write one line for each die, cell, macro, blockage and region box, in microns
set boxes_file $::env(REPORTS_DIR)/[expr {$stage eq "3_place" ? "layout_boxes.csv" : "layout_boxes_$stage.csv"}]
set boxes [open $boxes_file w]
proc box_line {file kind name box dbu} {
  puts $file [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $kind $name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
box_line $boxes die die [$block getDieArea] $dbu
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box_line $boxes macro [$inst getName] [$inst getBBox] $dbu
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  lassign [unit_of $units [$inst getName]] path module
  if {$module in {vpc_cull_lane vpc_smallprim} && [regexp {g_lane\[([0-9]+)\]} $path -> lane]} {
    set module ${module}_$lane
  }
  if {$module eq ""} {
    set module [expr {[string match TAPCELL* [$master getName]] ? "tap" : "top"}]
  }
  box_line $boxes cell $module [$inst getBBox] $dbu
}
foreach blockage [$block getBlockages] {
  box_line $boxes blockage channel [$blockage getBBox] $dbu
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    box_line $boxes region [$region getName] $box $dbu
  }
}
close $boxes
puts "layout_boxes: wrote $boxes_file"
