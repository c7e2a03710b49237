# Do-not-touch nets around netlist edits

# Lift do-not-touch from every net and return their names, so that a script of our own
# can rewire them (the scan stitchers link a region's boundary flops)
proc vpc_lift_dont_touch {} {
  set lifted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend lifted [$net getName]
    }
  }
  return $lifted
}

# Set do-not-touch again on the nets that still exist
proc vpc_restore_dont_touch {names} {
  set block [ord::get_db_block]
  set restored 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
      incr restored
    }
  }
  puts "Do-not-touch: $restored of [llength $names] nets kept again after the edit"
}
