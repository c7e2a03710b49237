# Repair round on the routed level
#
# Reads the routed database before metal fill, with the parasitics that the sign-off
# run extracted from it, and then:
#   1. repairs slew and load with margins (repair_design);
#   2. repairs setup, then hold, with margins (repair_timing, no buffer removal);
#   3. legalizes only the new and resized cells, all others held LOCKED;
#   4. clears the wiring of every signal net (round_write_unrouted).
# The clock tree is left as it is: clock-pin slew is the tree builder's to meet.
# Writes RESULTS_DIR/4_cts.odb and 4_cts.sdc, from which the flow's own global
# route, detailed route, fill and final stages run (make repair), as for the late
# change.
#
# Environment: VPC_REPAIR_ODB (routed database), VPC_REPAIR_SPEF_DIR (SS.spef and FF.spef of
# the sign-off run), VPC_SDC (the flow's constraints), VPC_REPAIR_SETUP_MARGIN and
# VPC_REPAIR_HOLD_MARGIN (ps), SLEW_MARGIN and CAP_MARGIN (percent); VPC_REPAIR_DRY = 1 stops
# before routing. The margins are smaller than the flow's, since the round starts
# from extracted parasitics: only the nets that it changes are estimates.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

source $::env(VPC_LIB_DIR)/round.tcl
set spef_files [round_read_routed repair {VPC_REPAIR_SETUP_MARGIN VPC_REPAIR_HOLD_MARGIN SLEW_MARGIN CAP_MARGIN}]

# Placement estimates first, so that the resizer estimates the nets that it changes,
# then the extracted parasitics over them for every net that stays
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [dict get $spef_files $corner]
}

proc repair_report {tag} {
  round_slack repair $tag
  puts "repair $tag slew and load violators:"
  report_check_types -max_slew -max_capacitance -violators
}

repair_report before

# Record every instance's cell and place, and every signal net's pins, to find what
# the round changed
round_record

set dry [expr {[info exists ::env(VPC_REPAIR_DRY)] && $::env(VPC_REPAIR_DRY) eq "1"}]

# The flow's fill stage places the fillers again after routing
remove_fillers

# 1. Slew and load, 2. setup and hold
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(VPC_REPAIR_SETUP_MARGIN) -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(VPC_REPAIR_HOLD_MARGIN) -skip_buffer_removal -verbose
repair_report repair

# 3. Legalize only what the round added or resized
round_legalize

# 4. Count what changed: the nets on a new, resized or moved cell, and those whose pins changed
set edits [round_edits]
set touched [dict get $edits touched]
puts "repair: [dict get $edits added] cells added, [dict get $edits resized] resized, [dict get $edits moved] moved,\
  [dict get $edits rewired] other nets rewired; [dict size $touched] nets changed"

# A dry run stops here and writes nothing
if {$dry} {
  puts "repair: dry run, stopped before writing"
  exit 0
}

round_write_unrouted repair
puts "repair: done, the flow's route stages follow"
