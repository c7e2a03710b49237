# Register tree delay

# The tree builder gives the free registers a tree of their own (clk_regs) and
# delays its root by a chain of buffers to meet the gated branches. In run G1 that
# chain left the free tree's port registers up to 68.5 ps after the register mean
# at SS (extracted), and moving single registers up the tree only widened the
# spread. The chain is cut here instead, at the buffer that brings the latest of
# the free tree's port registers nearest vpc_tree_late_ps from the mean. The
# register-file taps hung on this tree afterwards add about 9 ps to it (run G2's
# first tree), so the aim is 5 ps early. Early port registers are left to the port
# balance that follows.
#
# Sourced by the tree hook with the built tree timed (propagated clocks, clock wires
# estimated on M5).

set ::vpc_tree_late_ps -5.0

source [file join [file dirname [info script]] clock_points.tcl]

# Registers' clock pins below a tree net, through its buffers
proc vpc_tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[vpc_tree_sinks $output]
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# Mean arrival at a clock's registers, in ps
proc vpc_register_mean_ps {clock} {
  set arrivals {}
  foreach pin [vpc_register_clock_pins $clock] {
    set arrival [vpc_clock_arrival_ps $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return [expr {[::tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]
}

proc vpc_align_register_trees {} {
  set block [ord::get_db_block]
  set port_pins [dict keys [vpc_port_clock_pins]]
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  set roots {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_regs_* [$inst getName]]} {
      lappend roots [$inst getName]
    }
  }
  foreach root_name $roots {
    set root [$block findInst $root_name]

    # Walk up the delay chain above the register tree's root
    set chain {}
    set input [$root findITerm A]
    while {1} {
      set net [$input getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
        break
      }
      set inst [$driver getInst]
      if {![string match delaybuf_* [$inst getName]]} {
        break
      }
      set chain [linsert $chain 0 $inst]
      set input [$inst findITerm A]
    }
    if {![llength $chain]} {
      puts "Register tree: [$root getName] has no delay chain"
      continue
    }

    # Offsets of the tree's port registers from their clock's mean
    regexp {^clkbuf_regs_[0-9]+_(.+)$} $root_name -> clock_name
    set mean [vpc_register_mean_ps $clock_name]
    set offsets {}
    set tree_sum 0.0
    set tree_count 0
    foreach name [vpc_tree_sinks [[$root findITerm Y] getNet]] {
      set arrival [vpc_clock_arrival_ps [sta::find_pin $name]]
      if {$arrival eq ""} {
        continue
      }
      set tree_sum [expr {$tree_sum + $arrival - $mean}]
      incr tree_count
      if {$name in $port_pins} {
        lappend offsets [expr {$arrival - $mean}]
      }
    }
    if {![llength $offsets]} {
      puts "Register tree: $root_name clocks no port register"
      continue
    }
    set late [tcl::mathfunc::max {*}$offsets]
    set early [tcl::mathfunc::min {*}$offsets]
    set shift [expr {$late - $::vpc_tree_late_ps}]
    puts [format "Register tree: %s, %d registers at %+.1f ps of the mean of %s on average" \
      $root_name $tree_count [expr {$tree_sum / $tree_count}] $clock_name]

    # Arrival at each point of the chain, from its input to the root's input
    set points [list [[lindex $chain 0] findITerm A]]
    foreach inst $chain {
      lappend points [$inst findITerm Y]
    }
    set arrivals [lmap point $points {vpc_clock_arrival_ps [sta::find_pin "[[$point getInst] getName]/[[$point getMTerm] getName]"]}]
    set end [lindex $arrivals end]
    set best [expr {[llength $points] - 1}]
    for {set index 0} {$index < [llength $points]} {incr index} {
      set removed [expr {$end - [lindex $arrivals $index]}]
      if {abs($removed - $shift) < abs($end - [lindex $arrivals $best] - $shift)} {
        set best $index
      }
    }
    puts [format "Register tree: %s, %d port registers from %+.1f to %+.1f ps of the mean of %s, %d delay buffers, cut after %d (%.1f ps earlier)" \
      [$root getName] [llength $offsets] $early $late $clock_name [llength $chain] $best \
      [expr {$end - [lindex $arrivals $best]}]]
    if {$best == [llength $chain]} {
      continue
    }

    # Feed the root from the cut and remove the buffers after it
    set cut_net [[lindex $points $best] getNet]
    set removed [lrange $chain $best end]
    [$root findITerm A] disconnect
    foreach inst $removed {
      set output_net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$output_net ne $cut_net && ![llength [$output_net getITerms]]} {
        odb::dbNet_destroy $output_net
      }
    }
    [$root findITerm A] connect $cut_net
  }

  # Report the result
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach root_name $roots {
    set root [$block findInst $root_name]
    regexp {^clkbuf_regs_[0-9]+_(.+)$} $root_name -> clock_name
    set mean [vpc_register_mean_ps $clock_name]
    set offsets {}
    foreach name [vpc_tree_sinks [[$root findITerm Y] getNet]] {
      if {$name in $port_pins} {
        lappend offsets [expr {[vpc_clock_arrival_ps [sta::find_pin $name]] - $mean}]
      }
    }
    if {[llength $offsets]} {
      puts [format "Register tree: %s, port registers now from %+.1f to %+.1f ps of the mean" \
        [$root getName] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
  }
}
