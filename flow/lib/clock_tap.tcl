# Register-file clock taps

# The register files want about 50 ps of hold on their inputs at every corner, so
# their clock pins are tapped off the core tree about 40 ps (slow corner) ahead of
# the registers' mean arrival. Each macro gets a buffer beside the tree buffer that
# it taps, whose wire runs to the macro's two port gates beside its clock pins. The
# gates are sized up to ICGx8DC, since a smaller gate driving the 25 fF pin gives
# over 60 ps of slew at the slow corner.
set tap_lead_ps 40
set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc vpc_late_arrival_ps {pin_name} {
  set pin [sta::find_pin $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set late ""
  while {[$paths has_next]} {
    set path [$paths next]
    set arrival [$path arrival]
    if {$late eq "" || $arrival > $late} {
      set late $arrival
    }
  }
  $paths finish
  if {$late eq ""} {
    return ""
  }
  return [expr {abs($late) < 1e-3 ? $late * 1e12 : $late}]
}

# Mean late arrival at a macro's clock pins, each behind its own port gate
proc vpc_pins_arrival_ps {name pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [vpc_late_arrival_ps "$name/$pin"]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Time the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Mean late arrival at the core registers
set sum 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
  set arrival [vpc_late_arrival_ps [get_full_name $pin]]
  if {$arrival ne ""} {
    set sum [expr {$sum + $arrival}]
    incr count
  }
}
set mean [expr {$sum / $count}]
puts [format "Clock taps: mean core register arrival %.1f ps over %d registers" $mean $count]

# Tree buffers of the core clock with no clock gate above them
proc vpc_ungated {inst} {
  global vpc_ungated_memo
  set name [$inst getName]
  if {[info exists vpc_ungated_memo($name)]} {
    return $vpc_ungated_memo($name)
  }
  set result 0
  set net [[$inst findITerm A] getNet]
  if {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      set result [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set result [vpc_ungated [$driver getInst]]
      }
    }
  }
  set vpc_ungated_memo($name) $result
  return $result
}

# Each tree net can be tapped at its driver or beside any of the tree buffers it feeds
set candidates {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![vpc_ungated $inst]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set arrival [vpc_late_arrival_ps "[$inst getName]/Y"]
  if {$net eq "NULL" || $arrival eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend candidates [list $net $arrival $x $y]
  foreach load [$net getITerms] {
    set load_inst [$load getInst]
    if {[$load isOutputSignal] || ![string match clkbuf* [$load_inst getName]]} {
      continue
    }
    set load_arrival [vpc_late_arrival_ps "[$load_inst getName]/A"]
    lassign [$load_inst getLocation] x y
    lappend candidates [list $net $load_arrival $x $y]
  }
}
puts "Clock taps: [llength $candidates] places on the ungated tree of clk to tap from"

# Build each macro's branch
set pins_by_inst {}
foreach entry $::vpc_sram_clock_pins {
  lassign $entry inst pin gate net
  dict lappend pins_by_inst [$inst getName] [list $pin $gate]
}
set branches {}
dict for {name pins} $pins_by_inst {
  set inst [$block findInst $name]
  set tap_net [odb::dbNet_create $block "${name}_clock_tap"]
  set first [odb::dbInst_create $block $tap_master "${name}_clock_tap_buf"]
  [$first findITerm Y] connect $tap_net
  set macro_middle [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  foreach entry $pins {
    lassign $entry pin gate
    $gate swapMaster $gate_master
    [$gate findITerm CLK] connect $tap_net
    lassign [[$inst findITerm $pin] getAvgXY] found px py
    if {$px < $macro_middle} {
      set gate_x [expr {$px - [$gate_master getWidth]}]
    } else {
      set gate_x $px
    }
    $gate setLocation $gate_x $py
    $gate setPlacementStatus PLACED
  }
  $first setPlacementStatus PLACED
  dict set branches $name [list $first $px $py 55.0]
}
set pins_by_inst [dict map {name pins} $pins_by_inst {lmap entry $pins {lindex $entry 0}}]

# Pick each tap within 120 um by the branch delay that the last round measured,
# counting 0.8 ps for each um between the tap and the macro. With the free register
# tree brought forward, an 80 um reach left a macro 29 ps late (run G2's first tree).
set per_um 0.8
set reach_um 120
set macro_target [expr {$mean - $tap_lead_ps}]
set kept {}
for {set round 1} {$round <= 4} {incr round} {
  dict for {name branch} $branches {
    lassign $branch first px py base
    set best ""
    set best_error ""
    foreach reach [list $reach_um 1e9] {
      foreach candidate $candidates {
        lassign $candidate net arrival x y
        set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
        if {$distance > $reach} {
          continue
        }
        set error_ps [expr {abs($arrival + $base + $per_um * $distance - $macro_target)}]
        if {$best_error eq "" || $error_ps < $best_error} {
          set best $candidate
          set best_error $error_ps
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        break
      }
    }
    lassign $best net arrival x y
    set input [$first findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    $first setLocation $x $y
    dict set branches $name [list $first $px $py $base $arrival $best_distance]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set worst 0.0
  dict for {name branch} $branches {
    lassign $branch first px py base tap_arrival distance
    set arrival [vpc_pins_arrival_ps $name [dict get $pins_by_inst $name]]
    set worst [expr {max($worst, abs($arrival - $macro_target))}]
    set base [expr {$arrival - $tap_arrival - $per_um * $distance}]
    dict set branches $name [list $first $px $py $base]
    set error_ps [expr {abs($arrival - $macro_target)}]
    if {![dict exists $kept $name] || $error_ps < [lindex [dict get $kept $name] 0]} {
      lassign [$first getLocation] x y
      dict set kept $name [list $error_ps [[$first findITerm A] getNet] $x $y]
    }
    puts [format "Clock taps: round %d, %s from %.1f ps at %.0f um, clock at %.1f ps" \
      $round $name $tap_arrival $distance $arrival]
  }
  puts [format "Clock taps: round %d, worst macro clock %.1f ps off its target of %.1f ps" $round $worst $macro_target]
  if {$worst <= 8} {
    break
  }
}

# Keep each macro's best tap of all rounds, and report its clock against the register mean
dict for {name best} $kept {
  lassign $best error_ps net x y
  set first [lindex [dict get $branches $name] 0]
  [$first findITerm A] disconnect
  [$first findITerm A] connect $net
  $first setLocation $x $y
}
estimate_parasitics -placement
sta::worst_slack_cmd max
dict for {name best} $kept {
  set net [lindex $best 1]
  foreach pin [dict get $pins_by_inst $name] {
    set arrival [vpc_late_arrival_ps "$name/$pin"]
    puts [format "Clock taps: %s/%s on %s, clock at %.1f ps, %.1f ps ahead of the register mean" \
      $name $pin [$net getName] $arrival [expr {$mean - $arrival}]]
  }
}
