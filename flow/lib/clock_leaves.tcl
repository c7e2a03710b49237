# Clock leaf split

# The tree builder divides a small gated net by sink count and ignores the cluster
# diameter there, so a leaf below a lane's issue gate spanned 64 um and its registers
# saw 74 ps of clock slew at SS. Each slow leaf is cut in two, and the second half
# gets a copy of the leaf buffer on the same input, so no register gains a level.
set ::vpc_leaf_slew_ps 50.0

proc vpc_split_leaves {} {
  global vpc_leaf_slew_ps
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max

    # Find the slow leaves
    set slow [dict create]
    set worst 0.0
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $vpc_leaf_slew_ps} {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        dict set slow [$net getName] $net
      }
    }
    puts [format "Clock leaves: round %d, worst register clock slew %.1f ps, %d leaves over %.0f ps" \
      $round $worst [dict size $slow] $vpc_leaf_slew_ps]
    if {![dict size $slow]} {
      break
    }

    dict for {name net} $slow {
      set driver [$net getFirstOutput]
      set source [$driver getInst]
      set master [$source getMaster]
      if {![string match BUF* [$master getName]]} {
        puts "Clock leaves: $name is driven by [$master getName], left as it is"
        continue
      }

      # Order the sinks across the longer side of the leaf
      set sinks {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] found x y
          lappend sinks [list $iterm $x $y]
        }
      }
      if {[llength $sinks] < 2} {
        continue
      }
      set xs [lmap sink $sinks {lindex $sink 1}]
      set ys [lmap sink $sinks {lindex $sink 2}]
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set sinks [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
      set half [expr {[llength $sinks] / 2}]

      # Copy the buffer onto the same input and move the second half to it
      set copy [odb::dbInst_create $block $master "clock_leaf_split_$split"]
      set copy_net [odb::dbNet_create $block "clock_leaf_split_net_$split"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$source findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      foreach sink [lrange $sinks $half end] {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }

      # Put each buffer at the middle of its half
      foreach buffer [list $source $copy] part [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
        set sum_x 0
        set sum_y 0
        foreach sink $part {
          incr sum_x [lindex $sink 1]
          incr sum_y [lindex $sink 2]
        }
        set x [expr {$sum_x / [llength $part] - [$master getWidth] / 2}]
        set y [expr {$sum_y / [llength $part]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      }
      puts [format "Clock leaves: %s, %d sinks over %.1f x %.1f um, split in two" $name \
        [llength $sinks] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
      incr split
    }
  }
  puts "Clock leaves: $split leaves split"
  return $split
}
