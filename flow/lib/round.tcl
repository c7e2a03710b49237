# Steps shared by the rounds on the routed level

# Stop unless every named variable of the environment is set
proc round_require_env {tag names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "$tag: FAIL, $name is not set"
      exit 1
    }
  }
}

# Stop unless every file can be read
proc round_require_files {tag files} {
  foreach file $files {
    if {![file readable $file]} {
      puts "$tag: FAIL, cannot read $file"
      exit 1
    }
  }
}

# Read the routed level and its constraints with the clocks propagated. Returns the
# sign-off run's parasitics by corner, which the caller reads once its own
# estimates are in place.
proc round_read_routed {tag extra_env} {
  round_require_env $tag [concat {VPC_REPAIR_ODB VPC_REPAIR_SPEF_DIR VPC_SDC} $extra_env]
  set spef_files [dict create slow $::env(VPC_REPAIR_SPEF_DIR)/SS.spef fast $::env(VPC_REPAIR_SPEF_DIR)/FF.spef]
  round_require_files $tag [concat $::env(VPC_REPAIR_ODB) [dict values $spef_files]]
  read_db $::env(VPC_REPAIR_ODB)
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(VPC_SDC)]
  set_propagated_clock [all_clocks]
  return $spef_files
}

# Print the worst and total slack at every corner
proc round_slack {round tag} {
  foreach corner $::env(CORNERS) {
    puts [format "%s %-6s %-4s setup WNS %7.1f ps TNS %9.1f ps  hold WNS %7.1f ps TNS %9.1f ps" $round $tag $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

# Sorted pins of a net
proc round_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Record every cell's master and place and every signal net's pins. Fillers are
# left out, because every round removes them and fills again at its end.
proc round_record {} {
  global round_master round_place round_pins round_forgotten
  array unset round_master
  array unset round_place
  array unset round_pins
  set round_forgotten 0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set round_master([$inst getName]) [[$inst getMaster] getName]
    set round_place([$inst getName]) [$inst getLocation]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set round_pins([$net getName]) [round_net_pins $net]
    }
  }
}

# Destroy a cell and forget its record, so that a new cell that the resizer later
# gives the same name counts as added
proc round_destroy {inst} {
  global round_master round_place round_forgotten
  set name [$inst getName]
  if {[info exists round_master($name)]} {
    unset round_master($name) round_place($name)
    incr round_forgotten
  }
  odb::dbInst_destroy $inst
}

# Legalize the new and resized cells. Every recorded cell that kept its master and
# place is LOCKED meanwhile, so that the legalizer moves nothing else.
proc round_legalize {} {
  global round_master round_place
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists round_master($name)] && $round_master($name) eq [[$inst getMaster] getName]
        && $round_place($name) eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source $::env(VPC_LIB_DIR)/padding.tcl
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # The padding is a routing preference for the cells that this round places, not a
  # rule: a level built before it (run F5) has thousands of unpadded neighbours, and
  # check_placement would count each of them (DPL-0011). The check is for legality.
  set_placement_padding -masters $::vpc_padded_masters -left 0 -right 0
  check_placement -verbose
}

# Count the edits since round_record, and collect the nets to route again: every
# net on an added, resized or moved cell, and every net whose pins changed
proc round_edits {} {
  global round_master round_place round_pins round_forgotten
  set block [ord::get_db_block]
  set counts [dict create added 0 removed $round_forgotten resized 0 moved 0 rewired 0]
  set touched [dict create]
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    dict set present $name 1
    if {![info exists round_master($name)]} {
      dict incr counts added
    } elseif {$round_master($name) ne [[$inst getMaster] getName]} {
      dict incr counts resized
    } elseif {$round_place($name) ne [$inst getLocation]} {
      dict incr counts moved
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name [array names round_master] {
    if {![dict exists $present $name]} {
      dict incr counts removed
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name]} {
      continue
    }
    if {![info exists round_pins($name)] || $round_pins($name) ne [round_net_pins $net]} {
      dict set touched $name $net
      dict incr counts rewired
    }
  }
  dict set counts touched $touched
  return $counts
}

# Route the touched nets again, globally from the incremental start and then in
# detail, and stop if any net is left open.
#
# The detailed router takes every net that has a guide, and the incremental global
# route leaves one on every net: on run F5, a round of 25 nets (R1) rerouted the
# whole level, 47 minutes a pass at 42 GB. So every other routed signal net is held
# while the router runs: its wire is detached from it and kept as it is, its guides
# are cleared, its cell pins are disconnected from it, and it carries its shapes as
# special wires, which the router treats as fixed metal. After routing the special
# wires go, the pins are connected again and each kept wire is attached to its net
# again, so the held nets leave the round exactly as they came in. The pins go
# because the router writes an access point back for every pin of a signal net,
# and crashed on those of special nets (run R2, dbITerm::setAccessPoint); asked
# to take the access points from the database instead (-no_pin_access), it
# worked through the whole die again (run R3). Ports stay on their nets: the
# router crashed on a port without a net (run R5, TopLayerBTermHandler).
# Held that way, run R6 came down to 2 to 7 violations (M2 shorts and end-of-line
# keep-outs) within nine passes and kept them to its 54th: where a touched net
# needs the room of a held neighbour, held metal cannot make way. So the routing
# goes in tries (round_route_held): after a try's passes, the held nets that the
# remaining violations name, or that have metal near them, are opened with their
# guides back and routed in the next try. Opening every net with metal on M1 to M4
# within VPC_ROUND_HALO_UM of any cell on a touched net beforehand (run R8, 0.5 um:
# 6,647 nets around the 160 cells of F5's round) made the first pass as slow as a
# full route's (24 min, 11,479 violations, 36 GB), so that is off by default.
# VPC_ROUND_ROUTE = full routes with every net open to the router instead.
proc round_route {tag touched} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set mode [expr {[info exists ::env(VPC_ROUND_ROUTE)] ? $::env(VPC_ROUND_ROUTE) : "local"}]
  if {$mode ni {local full}} {
    puts "$tag: FAIL, VPC_ROUND_ROUTE is $mode, not local or full"
    exit 1
  }
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
  if {$mode eq "full"} {
    set route_args [list -output_drc $report -verbose 1]
    if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
      lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    }
    detailed_route {*}$route_args
  } else {
    round_route_held $tag $touched $report
  }
  if {![design_is_routed]} {
    puts "$tag: FAIL, nets are left unrouted"
    exit 1
  }
}

# Route with every other net held (see round_route), in up to VPC_ROUND_TRIES (3)
# tries of up to VPC_ROUND_PASSES (12) passes each. Where violations are left after
# a try, the held nets that they name, and those with metal within
# VPC_ROUND_FIX_HALO_UM (1 um) of them, are opened with their guides back and
# routed again in the next try. Violations left after the last try stop the round.
proc round_route_held {tag touched report} {
  set tries [expr {[info exists ::env(VPC_ROUND_TRIES)] ? $::env(VPC_ROUND_TRIES) : 3}]
  set passes [expr {[info exists ::env(VPC_ROUND_PASSES)] ? $::env(VPC_ROUND_PASSES) : 12}]
  set fix_halo [expr {[info exists ::env(VPC_ROUND_FIX_HALO_UM)] ? $::env(VPC_ROUND_FIX_HALO_UM) : 1.0}]
  set held [round_hold_nets $tag $touched]
  for {set try 1} {1} {incr try} {
    file delete $report
    detailed_route -output_drc $report -verbose 1 -droute_end_iter $passes
    set violations [round_read_drc $report]
    puts "$tag: routing try $try left [llength $violations] violations"
    if {[llength $violations] == 0 || $try >= $tries} {
      break
    }
    set held [round_open_held $tag $held $violations $fix_halo]
  }
  round_release_nets $tag $held
  if {[llength $violations]} {
    puts "$tag: FAIL, [llength $violations] routing violations left after $tries tries, in $report"
    exit 1
  }
}

# The violations of a detailed-routing report as a list of {type nets box layer},
# the box {x1 y1 x2 y2} in database units. A file that is missing, or a line that
# is not understood, stops the round.
proc round_read_drc {file} {
  if {![file readable $file]} {
    puts "round: FAIL, no routing report $file"
    exit 1
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set violations {}
  set handle [open $file]
  set type ""
  set nets {}
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^srcs:(.*)$} $line -> srcs]} {
      set nets {}
      # split, not a list: names keep their escaped brackets (g_lane\[1\].u_lane/...)
      foreach src [split [string trim $srcs] " "] {
        if {[regexp {^net:(.*)$} $src -> name]} {
          lappend nets $name
        }
      }
    } elseif {[regexp {^bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$} \
                 $line -> x1 y1 x2 y2 layer]} {
      set box [lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $dbu)}}]
      lappend violations [list $type $nets $box $layer]
    } elseif {![regexp {^(congestion information|comment):} $line]} {
      close $handle
      puts "round: FAIL, line not understood in $file: $line"
      exit 1
    }
  }
  close $handle
  return $violations
}

# Open the held nets that the violations name or that have metal near them: each
# loses its special wire and its kept wire, gets its pins and guides back, and is
# routed in the next try. Returns the nets still held.
proc round_open_held {tag held violations halo_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ::round_bucket [expr {10 * $dbu}]
  set halo [expr {round($halo_um * $dbu)}]
  set named [dict create]
  set windows [dict create]
  foreach violation $violations {
    lassign $violation type nets box
    foreach name $nets {
      dict set named $name 1
    }
    lassign $box x1 y1 x2 y2
    set window [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
    foreach bucket [round_buckets $window] {
      dict lappend windows $bucket $window
    }
  }
  set kept {}
  set opened 0
  foreach item $held {
    lassign $item net wire swire iterms guides
    if {![dict exists $named [$net getName]] && ![round_swire_near $swire $windows]} {
      lappend kept $item
      continue
    }
    odb::dbSWire_destroy $swire
    $net clearSpecial
    foreach iterm $iterms {
      $iterm connect $net
    }
    # The kept wire goes: attached first, since a detached wire cannot be destroyed
    $wire attach $net
    odb::dbWire_destroy $wire
    round_restore_guides $net $guides
    incr opened
  }
  puts "$tag: opened $opened held nets at [llength $violations] violations; [llength $kept] still held"
  return $kept
}

# Hold every routed signal net outside the touched ones (see round_route). Returns
# a list of {net wire swire iterms guides}.
proc round_hold_nets {tag touched} {
  global round_dont_touch
  set decoder [odb::dbWireDecoder]
  set held {}
  set opened 0
  set boxes 0
  set windows [round_windows $touched]
  # Pins of do-not-touch nets and cells cannot be disconnected (ODB-0372): the
  # marks are lifted while the nets are held and set again on release
  set block [ord::get_db_block]
  set round_dont_touch [dict create nets {} insts {}]
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      dict lappend round_dont_touch nets $net
      $net setDoNotTouch 0
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      dict lappend round_dont_touch insts $inst
      $inst setDoNotTouch 0
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set count [round_wire_boxes $decoder $wire $swire]
    if {[round_swire_near $swire $windows]} {
      # A neighbour of a touched cell: routed again with the touched nets
      odb::dbSWire_destroy $swire
      odb::dbWire_destroy $wire
      incr opened
      continue
    }
    incr boxes $count
    $wire detach
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    $net setSpecial
    set guides [round_save_guides $net]
    $net clearGuides
    lappend held [list $net $wire $swire $iterms $guides]
  }
  puts "$tag: held [llength $held] routed nets as fixed metal ($boxes shapes), routing [dict size $touched] nets\
    and $opened neighbours of their cells"
  return $held
}

# Windows around every cell on a touched net, VPC_ROUND_HALO_UM wide, as a dictionary
# from a 10 um bucket {bx by} to the boxes {x1 y1 x2 y2} that reach into it; none
# when VPC_ROUND_HALO_UM is unset or empty
proc round_windows {touched} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::round_bucket [expr {10 * $dbu}]
  set halo_um [expr {[info exists ::env(VPC_ROUND_HALO_UM)] ? $::env(VPC_ROUND_HALO_UM) : ""}]
  if {$halo_um eq ""} {
    return [dict create]
  }
  set halo [expr {round($halo_um * $dbu)}]
  set windows [dict create]
  set seen [dict create]
  dict for {name net} $touched {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set bbox [$inst getBBox]
      set box [list [expr {[$bbox xMin] - $halo}] [expr {[$bbox yMin] - $halo}] \
                 [expr {[$bbox xMax] + $halo}] [expr {[$bbox yMax] + $halo}]]
      foreach bucket [round_buckets $box] {
        dict lappend windows $bucket $box
      }
    }
  }
  return $windows
}

# The buckets {bx by} that a box {x1 y1 x2 y2} reaches into
proc round_buckets {box} {
  lassign $box x1 y1 x2 y2
  set size $::round_bucket
  set buckets {}
  for {set bx [expr {$x1 / $size}]} {$bx <= $x2 / $size} {incr bx} {
    for {set by [expr {$y1 / $size}]} {$by <= $y2 / $size} {incr by} {
      lappend buckets [list $bx $by]
    }
  }
  return $buckets
}

# Whether a special wire has a shape on M1 to M4, or a via up from M1 to M3, that
# overlaps or touches one of the windows
proc round_swire_near {swire windows} {
  if {[dict size $windows] == 0} {
    return 0
  }
  foreach sbox [$swire getWires] {
    if {[$sbox isVia]} {
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      set level [[$via getBottomLayer] getRoutingLevel]
      if {$level < 1 || $level > 3} {
        continue
      }
    } else {
      set level [[$sbox getTechLayer] getRoutingLevel]
      if {$level < 1 || $level > 4} {
        continue
      }
    }
    set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    lassign $box x1 y1 x2 y2
    foreach bucket [round_buckets $box] {
      if {![dict exists $windows $bucket]} {
        continue
      }
      foreach window [dict get $windows $bucket] {
        lassign $window wx1 wy1 wx2 wy2
        if {$x1 <= $wx2 && $wx1 <= $x2 && $y1 <= $wy2 && $wy1 <= $y2} {
          return 1
        }
      }
    }
  }
  return 0
}

# A net's global-routing guides as a list of
# {layer via_layer x1 y1 x2 y2 congested connected_to_term jumper}
proc round_save_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  return $guides
}

# Give a net the guides that round_save_guides took
proc round_restore_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested to_term jumper
    set rect [odb::Rect]
    $rect init $x1 $y1 $x2 $y2
    set copy [odb::dbGuide_create $net $layer $via_layer $rect $congested]
    # The router counts a pin as covered only by a guide marked as reaching it
    # (run R10: DRT-0215 and DRT-0218 on every opened net without the marks)
    $copy setIsConnectedToTerm $to_term
    $copy setIsJumper $jumper
  }
}

# Undo round_hold_nets, and check that every held net has its wire back
proc round_release_nets {tag held} {
  global round_dont_touch
  foreach item $held {
    lassign $item net wire swire iterms
    odb::dbSWire_destroy $swire
    $net clearSpecial
    foreach iterm $iterms {
      $iterm connect $net
    }
    $wire attach $net
  }
  foreach item $held {
    lassign $item net wire swire iterms
    if {[$net getWire] ne $wire || [$net isSpecial] || [llength [$net getSWires]] != 0
        || [llength [$net getITerms]] != [llength $iterms]} {
      puts "$tag: FAIL, held net [$net getName] did not get its wire back"
      exit 1
    }
  }
  foreach net [dict get $round_dont_touch nets] {
    $net setDoNotTouch 1
  }
  foreach inst [dict get $round_dont_touch insts] {
    $inst setDoNotTouch 1
  }
  puts "$tag: released [llength $held] held nets with their wires and pins;\
    [llength [dict get $round_dont_touch nets]] nets and [llength [dict get $round_dont_touch insts]] cells do-not-touch again"
}

# Copy a wire's shapes into a special wire: each segment as a box of the path's
# width, each end extended by the point's own extension where it has one and by
# half the width otherwise, each via as the same via, each patch rectangle as
# itself. Returns the number of shapes. The router writes an extension of 0 on
# some ends (F5: 3,133 on M2, M4 and M6 in 20,000 nets), which a copy with half
# the width would overstate; with exact ends (run R7) the router's passes went
# as in run R6, so those ends were not what kept R6 at a few violations.
proc round_wire_boxes {decoder wire swire} {
  set end $::odb::dbWireDecoder_END_DECODE
  $decoder begin $wire
  set count 0
  set layer NULL
  set half 0
  set virtual 0
  set prev {}
  set ndr NULL
  set rect_at -1
  while {[set op [$decoder next]] != $end} {
    switch -- $op {
      0 - 1 - 2 - 3 {
        # PATH, JUNCTION, SHORT, VWIRE: a new path; its first point follows
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set virtual [expr {$op == 2 || $op == 3}]
        set prev {}
        set ndr NULL
      }
      11 {
        # RULE: the path's non-default width
        set rule [$decoder getRule]
        set ndr [$rule getNonDefaultRule]
        set half [expr {[$rule getWidth] / 2}]
      }
      4 - 5 {
        # POINT, POINT_EXT
        if {$op == 4} {
          lassign [$decoder getPoint] x y
          set ext $half
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        set layer [$decoder getLayer]
        if {[llength $prev] && !$virtual && ($x != [lindex $prev 0] || $y != [lindex $prev 1])} {
          lassign $prev px py pext
          if {$y == $py} {
            set box [list [expr {min($x, $px)}] [expr {$y - $half}] [expr {max($x, $px)}] [expr {$y + $half}]]
            set left [expr {$x < $px ? $ext : $pext}]
            set right [expr {$x < $px ? $pext : $ext}]
            lset box 0 [expr {[lindex $box 0] - $left}]
            lset box 2 [expr {[lindex $box 2] + $right}]
          } elseif {$x == $px} {
            set box [list [expr {$x - $half}] [expr {min($y, $py)}] [expr {$x + $half}] [expr {max($y, $py)}]]
            set low [expr {$y < $py ? $ext : $pext}]
            set high [expr {$y < $py ? $pext : $ext}]
            lset box 1 [expr {[lindex $box 1] - $low}]
            lset box 3 [expr {[lindex $box 3] + $high}]
          } else {
            error "round_wire_boxes: diagonal segment on [[$wire getNet] getName]"
          }
          odb::dbSBox_create $swire $layer {*}$box NONE
          incr count
        }
        set prev [list $x $y $ext]
      }
      6 - 7 {
        # VIA, TECH_VIA at the last point; the path goes on in the via's other layer
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $prev x y
        odb::dbSBox_create $swire $via $x $y NONE
        incr count
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        if {$ndr ne "NULL" && [set rule [$ndr getLayerRule $layer]] ne "NULL"} {
          set half [expr {[$rule getWidth] / 2}]
        }
        set prev [list $x $y $half]
      }
      8 {
        # RECT, relative to the last point. The decoder's getRect takes no Tcl
        # arguments, so its four offsets are read from the wire's own encoding:
        # the next RECT opcode (14 under the opcode mask 0x1f) and three operands.
        while {[incr rect_at] < [$wire length] && ([$wire getOpcode $rect_at] & 31) != 14} {}
        if {$rect_at + 3 >= [$wire length]} {
          error "round_wire_boxes: no RECT opcode on [[$wire getNet] getName]"
        }
        lassign [lmap i {0 1 2 3} {$wire getData [expr {$rect_at + $i}]}] x1 y1 x2 y2
        incr rect_at 3
        lassign $prev x y
        odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
        incr count
      }
    }
  }
  return $count
}

# Fill, and write the routed level for the flow's final stage
proc round_write {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
}

# Unit paths as the database escapes them (g_lane\[0\].u_lane/u_smallprim)
proc round_unit_paths {units} {
  set paths {}
  foreach unit $units {
    lappend paths [string map {[ \\[ ] \\]} $unit]
  }
  return $paths
}

# The path among paths of the unit that holds a cell, or an empty string
proc round_unit_of {paths name} {
  foreach path $paths {
    if {[string first "$path/" $name] == 0} {
      return $path
    }
  }
  return ""
}

# Read a unit netlist of flow/lib/eco_netlist.tcl as a dictionary of cells and one of nets
proc round_read_units {file} {
  set cells [dict create]
  set nets [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    switch [lindex $line 0] {
      cell {dict set cells [lindex $line 1] [lrange $line 2 end]}
      net {dict set nets [lindex $line 1] [lrange $line 2 end]}
    }
  }
  close $handle
  return [list $cells $nets]
}
