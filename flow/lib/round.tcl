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

# The netlist written from the database declares nets and instances in one name
# space, and a reader refuses a name that is both: stop the round on any
proc round_check_names {tag} {
  set block [ord::get_db_block]
  set inst_names [dict create]
  foreach inst [$block getInsts] {
    dict set inst_names [$inst getName] 1
  }
  set clashes {}
  foreach net [$block getNets] {
    if {[dict exists $inst_names [$net getName]]} {
      lappend clashes [$net getName]
    }
  }
  if {[llength $clashes] > 0} {
    error "$tag: [llength $clashes] nets share a name with an instance: [lrange $clashes 0 9]"
  }
  puts "$tag: no net shares a name with an instance"
}

# Clear every signal net's wire and guides, and write the level as the flow's clock
# tree stage would, so that the flow's own global route, detailed route, fill and
# final stages run from it. The grid and the other special nets keep their wiring.
#
# Routing only the nets that a round touched, with the others held, never closed on
# this level: with every other net open the router worked through the whole die and
# stopped on an untouched pin (run R1, DRT-1231); with the others held as fixed metal
# it kept 2 to 7 violations to its 54th pass (runs R6, R7), since held metal cannot
# make way; opening the held nets around those violations stopped with DRT-0218 on
# about 197 nets (runs R10, E6, E7). The flow's own route of the whole level
# converged in 58 min at 41 GB (run F7), so every signal net is routed again.
proc round_write_unrouted {tag} {
  set block [ord::get_db_block]
  set nets 0
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    incr nets
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
    $net clearGuides
  }
  puts "$tag: wiring and guides cleared from $cleared of $nets signal nets"
  round_check_names $tag
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
  orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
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
