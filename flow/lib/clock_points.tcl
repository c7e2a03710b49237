# Clock arrival at register pins, and the registers on port paths, for the tree
# hook's port balance and the clock report. Needs a timed design with propagated
# clocks.

# Midway between the earliest and latest arrival of a rising clock at a pin, in ps
proc vpc_clock_arrival_ps {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      lappend times [sta::time_sta_ui [[$paths next] arrival]]
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Clock pins of a clock's flip-flops, clock gates and register files aside
proc vpc_register_clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fakeregfile* $master]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Clock pins of the registers on port paths, scan ports and clocks aside: a dict of
# pin name to input or output
proc vpc_port_clock_pins {} {
  set result [dict create]
  foreach port [get_ports -filter "direction != inout"] {
    set name [get_full_name $port]
    if {$name in {clk cfg_clk VDD VSS} || [string match scan_* $name]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {[$pin is_top_level_port]} {
          continue
        }
        foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_clock"] {
          dict set result [get_full_name $clock_pin] input
        }
      }
    } else {
      foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {![$pin is_top_level_port] && [get_property $pin is_clock]} {
          dict set result [get_full_name $pin] output
        }
      }
    }
  }
  return $result
}
