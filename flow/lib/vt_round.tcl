# Threshold-voltage round on the routed level

# Swap cells for another threshold voltage of the same footprint, so that no
# cell moves and no wire changes: setup misses are repaired by swaps to SLVT, the
# drivers of nets over the slew limit are swapped to SLVT, and hold misses by
# swaps to a slower threshold (SLVT to LVT, LVT to RVT) of cells whose setup slack
# leaves VPC_VT_SETUP_ROOM ps (30 by default). The sign-off run's extraction stays
# valid, so the figures after the round are extracted ones. VPC_VT_KEEP names a
# file of cells to leave alone, one a line: for the late change, the start cells
# that [frozen] keeps in place and master.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

source $::env(VPC_LIB_DIR)/round.tcl
set spef_files [round_read_routed vt {}]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [dict get $spef_files $corner]
}

proc vt_report {tag} {
  round_slack vt $tag
  puts "vt $tag slew violators:"
  report_check_types -max_slew -violators
}

set vt_keep [dict create]
if {[info exists ::env(VPC_VT_KEEP)] && $::env(VPC_VT_KEEP) ne ""} {
  round_require_files vt [list $::env(VPC_VT_KEEP)]
  set handle [open $::env(VPC_VT_KEEP)]
  foreach name [split [string trim [read $handle]] "\n"] {
    dict set vt_keep $name 1
  }
  close $handle
  puts "vt: [dict size $vt_keep] cells kept as they are"
}
set vt_room [expr {[info exists ::env(VPC_VT_SETUP_ROOM)] ? $::env(VPC_VT_SETUP_ROOM) : 30}]

# A cell that the round may swap: not kept, and not on a clock net
proc vt_free {inst} {
  global vt_keep
  if {[dict exists $vt_keep [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

vt_report before

# Swap the drivers of nets over the slew limit to SLVT
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set nets {}
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {$pin ne ""} {
      lappend nets [sta::sta_to_db_net [get_nets -of_objects $pin]]
    }
  }
}
set swapped 0
set block [ord::get_db_block]
foreach net [lsort -unique $nets] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![vt_free $inst]} {
      continue
    }
    if {[regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster] && [get_lib_cells -quiet $faster] ne ""} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $faster] 0]
      puts "vt: [$inst getName] $master -> $faster (slew)"
      incr swapped
    }
  }
}
puts "vt: $swapped slew drivers swapped"

# Swap every LVT or RVT cell on the failing setup paths to SLVT. repair_timing with
# only its Vt move crashed here (signal 11), so the swaps are made directly.
proc vt_swap_paths {} {
  set count 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 3 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      # Leave the clock network alone: a swap there moves the arrival at every sink.
      # Database objects are found from the timing ones, since a name with brackets
      # is escaped in the database and not in the timer (findInst gave NULL in E13).
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      if {![vt_free [sta::sta_to_db_inst $cell]]} {
        continue
      }
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if {[regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster] && [get_lib_cells -quiet $faster] ne ""} {
        replace_cell $cell [lindex [get_lib_cells $faster] 0]
        puts "vt: [get_full_name $cell] $master -> $faster (setup)"
        incr count
      }
    }
  }
  return $count
}
for {set pass 1} {$pass <= 3} {incr pass} {
  set count [vt_swap_paths]
  puts "vt: pass $pass, $count cells swapped on failing setup paths"
  if {$count == 0} {
    break
  }
}

# Swap one cell of each failing hold path to a slower threshold of the same
# footprint: the free cell nearest the endpoint whose output has the setup room
proc vt_swap_hold {room} {
  set count 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [lreverse [[$path_end path] pins]] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || ![vt_free [sta::sta_to_db_inst $cell]]} {
        continue
      }
      if {[get_property $pin slack_max] < $room} {
        continue
      }
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if {([regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} slower] || [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower])
          && [get_lib_cells -quiet $slower] ne ""} {
        replace_cell $cell [lindex [get_lib_cells $slower] 0]
        puts "vt: [get_full_name $cell] $master -> $slower (hold)"
        incr count
        break
      }
    }
  }
  return $count
}
for {set pass 1} {$pass <= 5} {incr pass} {
  set count [vt_swap_hold $vt_room]
  puts "vt: pass $pass, $count cells swapped on failing hold paths"
  if {$count == 0} {
    break
  }
}

vt_report after

# Every cell keeps its place and footprint, so the routed wires stand
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
puts "vt: done"
