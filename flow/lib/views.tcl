# Hand-off views

source $::env(SCRIPTS_DIR)/load.tcl

set out $::env(VPC_VIEWS_DIR)
set view $::env(VPC_VIEW)
set corners $::env(VPC_VIEW_CORNERS)
set design $::env(DESIGN_NAME)

# Read the libraries of the named corners, each with the register files' one view
proc read_corners {corners} {
  set kit_corners {SS WC TT TC FF BC}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {![dict exists $kit_corners $corner]} {
      error "Views: no corner $corner, only [dict keys $kit_corners]"
    }
    set files [concat $::env([dict get $kit_corners $corner]_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

# Read each corner's parasitics as written into the views
proc read_parasitics {corners} {
  foreach corner $corners {
    set spef $::env(VPC_VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
    if {[llength $corners] > 1} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
  }
}

read_db $::env(RESULTS_DIR)/$::env(VPC_VIEWS_STAGE).odb
puts "Views: $view from $::env(VPC_VIEWS_STAGE).odb of $::env(FLOW_VARIANT), corners $corners"

switch $view {
  abstract {
    read_corners $corners

    # Write the abstract with the pins and full obstructions over every layer in use
    write_abstract_lef -bloat_occupied_layers $out/$design.lef

    # Write the netlist without the physical-only cells, as the flow's final stage does
    write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
  }

  estimate {
    # Estimate parasitics from placement where the database has no routing yet. The
    # kit has one set of wire resistance and capacitance, so every corner gets the same.
    read_corners [lindex $corners 0]
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $out/${design}_[lindex $corners 0].spef
    foreach corner [lrange $corners 1 end] {
      file copy -force $out/${design}_[lindex $corners 0].spef $out/${design}_$corner.spef
    }
  }

  sdc {
    # Write the mode's constraints with the register that ports are timed against
    # resolved, so that the file needs no script outside the views
    set mode $::env(VPC_VIEW_MODE)
    read_corners $corners
    read_parasitics $corners
    set ::clock_tree_built 1
    source constraints/${design}_$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $out/${design}_$mode.sdc

    # Copy them for the timing model without the clock ports' driving cells, which
    # the model would add to every arc
    if {$::env(VPC_VIEW_MODEL_SDC) ne ""} {
      set clock_ports {}
      foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
          lappend clock_ports [get_full_name $source]
        }
      }
      set file [open $out/${design}_$mode.sdc]
      set lines [split [read $file] "\n"]
      close $file
      set kept {}
      set dropped {}
      foreach line $lines {
        if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
          lappend dropped $port
        } else {
          lappend kept $line
        }
      }
      set file [open $::env(VPC_VIEW_MODEL_SDC) w]
      puts -nonewline $file [join $kept "\n"]
      close $file
      if {[lsort $dropped] ne [lsort $clock_ports]} {
        error "Views: driving cells taken off [lsort $dropped], clock ports are [lsort $clock_ports]"
      }
      puts "Views: timing model constraints without the driving cells of $dropped"
    }
  }

  liberty {
    # Refuse more than one corner: the timing model then takes the slow corner's
    # clock-to-output at every corner, which hides hold misses at the top.
    read_corners $corners
    if {[llength [sta::scenes]] != 1} {
      error "Views: [llength [sta::scenes]] corners loaded ([sta::scenes]); write the timing model with one corner a session"
    }
    read_parasitics $corners

    # Write the model from the constraints without the clock ports' driving cells
    read_sdc $::env(VPC_VIEW_MODEL_SDC)
    write_timing_model -library_name ${design}_$corners -cell_name $design $out/${design}_$corners.lib
  }

  default {
    error "Views: no view $view"
  }
}
puts "Views: $view written"
