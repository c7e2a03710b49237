# ECO cone netlists

# Write the logic of the ECO's units, frozen and patched, as two modules with the
# same ports, so that Yosys can prove which flop data inputs, clock-gate enables and
# unit outputs keep their function. Each flop is cut: its output is a module input
# (q_N) and its data input a module output (d_N). A clock gate's enable is a module
# output too (e_N); its gated clock reaches only flop clock pins, which no cone
# reads. Nets driven from outside the units are inputs (i_N) and nets that leave
# them are outputs (o_N). Every port is named by index, and VPC_ECO_CONES/ports.txt
# maps the indices back to flops, clock gates and nets.

source $::env(VPC_LIB_DIR)/round.tcl
round_require_env "eco cones" {VPC_ECO_OLD_UNITS VPC_ECO_NEW_UNITS VPC_ECO_CONES}
round_require_files "eco cones" [list $::env(VPC_ECO_OLD_UNITS) $::env(VPC_ECO_NEW_UNITS)]
set out_dir $::env(VPC_ECO_CONES)
file mkdir $out_dir

# Name the source of every net and the places where logic leaves the units
proc cone_signals {cells nets} {
  set source [dict create]
  set leaves [dict create]
  dict for {name cell} $cells {
    lassign $cell master unit pins
    if {[string match DFFHQN* $master]} {
      dict set source [dict get $pins QN] "q:$name"
      dict set leaves "d:$name" [dict get $pins D]
    } elseif {[string match ICG* $master]} {
      dict set leaves "e:$name" [dict get $pins ENA]
    } elseif {[string match TIEHI* $master]} {
      dict set source [dict get $pins H] "1'b1"
    } elseif {[string match TIELO* $master]} {
      dict set source [dict get $pins L] "1'b0"
    }
  }
  dict for {name net} $nets {
    lassign $net pins ports
    set inside 0
    set outside 0
    foreach pin $pins {
      lassign $pin inst mterm io unit
      if {$unit ne "" && $io eq "OUTPUT"} {
        set inside 1
      } elseif {$unit eq "" && $io eq "INPUT"} {
        set outside 1
      }
    }
    foreach port $ports {
      if {[lindex $port 1] eq "OUTPUT"} {
        set outside 1
      }
    }
    if {!$inside && ![dict exists $source $name]} {
      dict set source $name "i:$name"
    }
    if {$outside} {
      dict set leaves "o:$name" $name
    }
  }
  return [list $source $leaves]
}

lassign [round_read_units $::env(VPC_ECO_OLD_UNITS)] old_cells old_nets
lassign [round_read_units $::env(VPC_ECO_NEW_UNITS)] new_cells new_nets
lassign [cone_signals $old_cells $old_nets] old_source old_leaves
lassign [cone_signals $new_cells $new_nets] new_source new_leaves

# Number the ports: every input of either netlist, the outputs of both
set port [dict create]
set inputs {}
foreach key [lsort -unique [concat [dict values $old_source] [dict values $new_source]]] {
  if {[regexp {^([iq]):} $key -> kind]} {
    dict set port $key "${kind}_[llength $inputs]"
    lappend inputs $key
  }
}
set outputs {}
foreach key [lsort [dict keys $old_leaves]] {
  if {[dict exists $new_leaves $key]} {
    dict set port $key "[string index $key 0]_[llength $outputs]"
    lappend outputs $key
  }
}
set handle [open $out_dir/ports.txt w]
dict for {key name} $port {
  puts $handle [list $name $key]
}
close $handle

# Signal on a net: a port, a constant or a wire of the module. Wires and cells
# take a prefix of their netlist, so that no inner name is shared by both.
proc cone_net {net} {
  global port source wires prefix
  if {[dict exists $source $net]} {
    set key [dict get $source $net]
    return [expr {[dict exists $port $key] ? [dict get $port $key] : $key}]
  }
  if {![dict exists $wires $net]} {
    dict set wires $net "${prefix}w[dict size $wires]"
  }
  return [dict get $wires $net]
}

# Write one netlist as module eco_cones
proc cone_write {file cells leaves} {
  global port inputs outputs wires prefix
  set wires [dict create]
  set body {}
  set index 0
  dict for {name cell} $cells {
    lassign $cell master unit pins
    if {[string match DFFHQN* $master] || [string match ICG* $master] || [string match TIE* $master]} {
      continue
    }
    set connections {}
    dict for {mterm net} $pins {
      lappend connections ".$mterm\([cone_net $net]\)"
    }
    lappend body "  $master ${prefix}c$index ([join $connections {, }]);"
    incr index
  }
  foreach key $outputs {
    lappend body "  assign [dict get $port $key] = [cone_net [dict get $leaves $key]];"
  }
  set handle [open $file w]
  set names [lmap key [concat $inputs $outputs] {dict get $port $key}]
  puts $handle "module eco_cones ([join $names {, }]);"
  foreach key $inputs {
    puts $handle "  input [dict get $port $key];"
  }
  foreach key $outputs {
    puts $handle "  output [dict get $port $key];"
  }
  foreach name [dict values $wires] {
    puts $handle "  wire $name;"
  }
  puts $handle [join $body "\n"]
  puts $handle "endmodule"
  close $handle
  return $index
}

set source $old_source
set prefix f
set old_count [cone_write $out_dir/frozen.v $old_cells $old_leaves]
set source $new_source
set prefix p
set new_count [cone_write $out_dir/patched.v $new_cells $new_leaves]
puts "eco cones: $old_count frozen and $new_count patched cells, [llength $inputs] inputs,\
  [llength $outputs] outputs in both"

# Write the proof for Yosys: each output of the patched module against the frozen
# one, every cell's logic from its Liberty function
set handle [open $out_dir/prove.ys w]
foreach lib $::env(SLOW_LIB_FILES) {
  if {$lib in $::env(ADDITIONAL_LIBS)} {
    puts $handle "read_liberty -lib $lib"
  } else {
    puts $handle "read_liberty -ignore_miss_func $lib"
  }
}
puts $handle "read_verilog $out_dir/frozen.v
rename eco_cones gold
read_verilog $out_dir/patched.v
rename eco_cones gate
flatten
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
tee -o $out_dir/status.txt equiv_status"
close $handle
