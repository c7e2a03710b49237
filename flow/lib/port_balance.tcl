# Port register balance, after the clock tree and the register-file taps
#
# The registers on port paths must take their clock within 30 ps of their clock's
# mean arrival at every corner, so that the port budgets, which count from that mean,
# hold for each of them. The tree builder does not aim at that: after run F2's tree,
# by the placement estimate, a port register of the vertex queue was 38.1 ps early.
# Each port register more than vpc_port_early_ps ahead of the mean is moved behind a
# buffer of its own, fed from its leaf net; up to vpc_port_delay_fanout registers of
# one leaf with a like lead share the buffer. Late port registers are reported, not
# moved. Up to three rounds, retimed between them.
#
# Sourced by the tree hook with the built tree timed (propagated clocks, clock wires
# estimated on M5).

set ::vpc_port_early_ps 15.0
set ::vpc_port_delay_master BUFx2_ASAP7_75t_L
set ::vpc_port_delay_fanout 8

source [file join [file dirname [info script]] clock_points.tcl]

proc vpc_pb_mean_ps {clock} {
  set sum 0.0
  set count 0
  foreach pin [vpc_register_clock_pins $clock] {
    set arrival [vpc_clock_arrival_ps $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc vpc_port_balance {} {
  global vpc_port_early_ps vpc_port_delay_master vpc_port_delay_fanout
  set block [ord::get_db_block]
  set port_pins [dict keys [vpc_port_clock_pins]]
  set added 0
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set early [dict create]
    set worst_early 0.0
    set worst_late 0.0
    foreach clock {clk cfg_clk} {
      set mean [vpc_pb_mean_ps $clock]
      foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
        set name [get_full_name $pin]
        if {$name ni $port_pins} {
          continue
        }
        set offset [expr {[vpc_clock_arrival_ps $pin] - $mean}]
        set worst_early [expr {min($worst_early, $offset)}]
        set worst_late [expr {max($worst_late, $offset)}]
        if {$offset < -$vpc_port_early_ps} {
          set net [get_nets -of_objects $pin]
          # Group by leaf, and by lead in steps of 10 ps
          dict lappend early [list $net [expr {int(-$offset / 10.0)}]] $pin
        }
      }
    }
    puts [format "Port balance: round %d, port registers from %+.1f to %+.1f ps of their clock's mean, %d groups to delay" \
      $round $worst_early $worst_late [dict size $early]]
    if {![dict size $early]} {
      break
    }
    dict for {key pins} $early {
      lassign $key net step
      set located {}
      foreach pin $pins {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] x y
        lappend located [list $pin $x $y]
      }

      # Share the group out by location, since a BUFx2 on 16 clock pins gave them
      # 63 ps of slew at SS
      set located [lsort -integer -index 1 $located]
      set parts [expr {([llength $located] + $vpc_port_delay_fanout - 1) / $vpc_port_delay_fanout}]
      set size [expr {([llength $located] + $parts - 1) / $parts}]
      for {set first 0} {$first < [llength $located]} {incr first $size} {
        set part [lrange $located $first [expr {$first + $size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach entry $part {
          incr sum_x [lindex $entry 1]
          incr sum_y [lindex $entry 2]
        }
        set dbu [$block getDbUnitsPerMicron]
        set x [expr {double($sum_x) / [llength $part] / $dbu}]
        set y [expr {double($sum_y) / [llength $part] / $dbu}]
        insert_buffer -buffer_cell $vpc_port_delay_master -net $net -load_pins [lmap entry $part {lindex $entry 0}] \
          -location [list $x $y] -buffer_name "port_delay_${round}_$added" -net_name "port_delay_net_${round}_$added"
        incr added
      }
    }
  }
  puts "Port balance: $added delay buffers"
  return $added
}
