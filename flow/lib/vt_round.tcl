# Threshold-voltage round on the routed level

# Swap cells for a faster threshold voltage of the same footprint, so that no
# cell moves and no wire changes: setup misses are repaired by Vt swaps alone, and
# the drivers of nets over the slew limit are swapped to SLVT. The sign-off run's
# extraction stays valid, so the figures after the round are extracted ones.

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
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
}
set swapped 0
set block [ord::get_db_block]
foreach net_name [lsort -unique $nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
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
      # Leave the clock network alone: a swap there moves the arrival at every sink
      set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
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

vt_report after

# Every cell keeps its place and footprint, so the routed wires stand
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
puts "vt: done"
