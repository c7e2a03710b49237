# Late change on the routed level

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(VPC_LIB_DIR)/round.tcl
source $::env(VPC_LIB_DIR)/dont_touch.tcl

round_require_env eco {VPC_ECO_ODB VPC_ECO_SDC VPC_ECO_OLD_UNITS VPC_ECO_NEW_UNITS VPC_ECO_UNITS
  VPC_ECO_CONES VPC_ECO_SETUP_MARGIN VPC_ECO_HOLD_MARGIN SLEW_MARGIN CAP_MARGIN}
set spef [expr {[info exists ::env(VPC_ECO_SPEF)] ? $::env(VPC_ECO_SPEF) : ""}]
round_require_files eco [concat $::env(VPC_ECO_ODB) $::env(VPC_ECO_SDC) $::env(VPC_ECO_OLD_UNITS) \
  $::env(VPC_ECO_NEW_UNITS) $::env(VPC_ECO_CONES)/ports.txt $::env(VPC_ECO_CONES)/status.txt $spef]
set dry [expr {[info exists ::env(VPC_ECO_DRY)] && $::env(VPC_ECO_DRY) eq "1"}]
set unit_paths [round_unit_paths $::env(VPC_ECO_UNITS)]
set start_time [clock seconds]
proc eco_step {text} {
  global start_time
  puts [format "eco: %s (%d s)" $text [expr {[clock seconds] - $start_time}]]
}

# Cell function without drive strength and threshold voltage (NAND2x1_ASAP7_75t_L is NAND2)
proc eco_function {master} {
  regsub {x[0-9]+(p[0-9]+)?f?_ASAP7_75t_[A-Z]+$} $master {} base
  return $base
}

# Buffers that repair put on a net carry no logic, so logic is traced through them
proc eco_transparent {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] &&
    [regexp {^([^ ]*/)?(hold|place|wire|rebuffer|load_slew|split|max_cap|max_length|fanout)[0-9]+$} [$inst getName]]}]
}
proc eco_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![eco_transparent [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Clock root of a net, through clock buffers but not through clock gates
proc eco_clock_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Clocks of a register as the timing graph sees them, through the tree and the clock gates
proc eco_clocks {inst} {
  set names {}
  foreach clock [get_property [sta::find_pin "[$inst getName]/CLK"] clocks] {
    lappend names [get_name $clock]
  }
  return [lsort $names]
}

# Read the routed level and its constraints. Clocks are propagated once the tree is
# built (stage 4 on), as the flow's own stages do.
read_db $::env(VPC_ECO_ODB)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(VPC_ECO_SDC)
if {![regexp {^([0-9])_} [file tail $::env(VPC_ECO_ODB)] -> stage] || $stage >= 4} {
  set_propagated_clock [all_clocks]
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the level before the edits from its extracted parasitics, over placement
# estimates for any net that the SPEF lacks
estimate_parasitics -placement
if {$spef ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  puts "eco: parasitics from $spef, and for the nets that the round changes estimated from placement"
} else {
  puts "eco: no SPEF given, so the parasitics of every net are estimated from placement"
}
round_slack eco before
eco_step "read the routed level"

# Record the clock arrival at every register, to report the change on the
# branches that take new registers
proc eco_clock_arrival {inst} {
  return [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
}
set start_arrival [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set start_arrival [$inst getName] [eco_clock_arrival $inst]
  }
}

# Record every cell and net, and lift do-not-touch so that the edits can rewire
# the region boundaries and the spare cells' nets
round_record
set start_dont_touch [vpc_lift_dont_touch]
set start_names [dict create]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
  if {![[$inst getMaster] isFiller]} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
set start_members [dict create]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set start_members [$inst getName] 1
  }
}

# Trace the scan chains from their input buffers, through the hold buffers on the
# links, and stop unless they hold every scan flop once
proc eco_scan_source {iterm} {
  set root [eco_root [$iterm getNet]]
  if {$root eq "NULL" || [$root getFirstOutput] eq "NULL"} {
    return ""
  }
  return [[[$root getFirstOutput] getInst] getName]
}
proc eco_trace_chains {} {
  set block [ord::get_db_block]
  set chain_next [dict create]
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend chain_next [eco_scan_source [$inst findITerm SI]] [$inst getName]
      incr scan_flops
    }
  }
  set chains {}
  for {set index 0} {[$block findInst "scan_in_buf_$index"] ne "NULL"} {incr index} {
    set order {}
    set element "scan_in_buf_$index"
    while {[dict exists $chain_next $element]} {
      set next [dict get $chain_next $element]
      if {[llength $next] != 1} {
        puts "eco: FAIL, scan chain $index branches after $element"
        exit 1
      }
      set element [lindex $next 0]
      lappend order $element
    }
    set last [eco_scan_source [[$block findInst "scan_out_buf_$index"] findITerm A]]
    if {$last ne [lindex $order end]} {
      puts "eco: FAIL, scan chain $index is traced to [lindex $order end], but its output buffer reads $last"
      exit 1
    }
    lappend chains $order
  }
  set chained [llength [concat {*}$chains]]
  if {$chained != $scan_flops} {
    puts "eco: FAIL, the scan chains hold $chained of $scan_flops scan flops"
    exit 1
  }
  puts "eco: [llength $chains] scan chains of $chained flops"
  return $chains
}
set chains [eco_trace_chains]

# Find each register clock leaf and its root
set leaves_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL" || [info exists leaf_root([$leaf getName])]} {
    continue
  }
  set root [eco_clock_root $leaf]
  set leaf_root([$leaf getName]) $root
  dict lappend leaves_of [$root getName] $leaf
}

# The flow's fill stage places the fillers again after routing
remove_fillers

# Read both unit netlists
lassign [round_read_units $::env(VPC_ECO_OLD_UNITS)] old_cells old_nets
lassign [round_read_units $::env(VPC_ECO_NEW_UNITS)] new_cells new_nets
puts "eco: [dict size $old_cells] cells in the frozen netlist's units, [dict size $new_cells] in the patched netlist's"

# Name the logic on a routed net: a unit cell's output, a constant, or a net from
# outside the units
set old_insts [dict create]
foreach inst [$block getInsts] {
  set unit [round_unit_of $unit_paths [$inst getName]]
  if {$unit ne ""} {
    dict set old_insts [$inst getName] $unit
  }
}
array set identity_net {}
proc eco_identity {net} {
  global old_insts identity_net
  set root [eco_root $net]
  if {$root eq "NULL"} {
    return none
  }
  set driver [$root getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIEHI* $master]} {
      return const:HI
    } elseif {[string match TIELO* $master]} {
      return const:LO
    } elseif {[dict exists $old_insts [$inst getName]]} {
      set identity "old:[$inst getName]/[[$driver getMTerm] getName]"
      set identity_net($identity) $root
      return $identity
    }
  }
  set identity "db:[$root getName]"
  set identity_net($identity) $root
  return $identity
}

# Key of a cell's logic: its function and the logic on its inputs. Inputs that a
# cell treats alike are sorted, since repair may have swapped them.
proc eco_key {function inputs} {
  if {[regexp {^(N?AND|N?OR|XN?OR)[0-9]$|^MAJ$} $function]} {
    return [list $function [lsort [dict values $inputs]]]
  }
    foreach pin [lsort [dict keys $inputs]] {
    regsub {[0-9]+$} $pin {} letter
    dict lappend groups $letter [dict get $inputs $pin]
  }
  set key [list $function]
  dict for {letter values} $groups {
    lappend key $letter [lsort $values]
  }
  return $key
}

# Key every frozen unit cell that may be kept
set old_by_key [dict create]
set old_flops [dict create]
set old_gates [dict create]
dict for {name unit} $old_insts {
  set inst [$block findInst $name]
  set function [eco_function [[$inst getMaster] getName]]
  if {$function in {SDFH DFFHQN}} {
    dict set old_flops $name $inst
    set old_flop_d($name) [eco_identity [[$inst findITerm D] getNet]]
    continue
  }
  # A clock gate is kept by its name, like a flop, since its gated clock feeds a
  # branch of the built tree
  if {$function eq "ICG"} {
    dict set old_gates $name $inst
    set old_gate_ena($name) [eco_identity [[$inst findITerm ENA] getNet]]
    continue
  }
  if {[string match TIE* $function]} {
    continue
  }
  set inputs [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict set inputs [[$iterm getMTerm] getName] [eco_identity [$iterm getNet]]
    }
  }
  dict lappend old_by_key [eco_key $function $inputs] $inst
}
eco_step "keyed [dict size $old_insts] frozen unit cells"

# Join the patched netlist's nets through its buffers, which the flow removes
array set parent {}
proc eco_find {net} {
  global parent
  while {[info exists parent($net)] && $parent($net) ne $net} {
    set net $parent($net)
  }
  return $net
}
dict for {name cell} $new_cells {
  lassign $cell master unit pins
  if {[eco_function $master] eq "BUF"} {
    set a [eco_find [dict get $pins A]]
    set y [eco_find [dict get $pins Y]]
    if {$a ne $y} {
      set parent($y) $a
    }
  }
}

# Collect each joined net's driver, its unit loads and its loads outside
array set group_names {}
array set group_driver {}
array set group_outside {}
dict for {name net} $new_nets {
  lassign $net pins ports
  set group [eco_find $name]
  lappend group_names($group) $name
  foreach pin $pins {
    lassign $pin inst mterm io unit
    if {$unit ne "" && [eco_function [lindex [dict get $new_cells $inst] 0]] eq "BUF"} {
      continue
    }
    if {$io eq "OUTPUT"} {
      set group_driver($group) [list [expr {$unit ne ""}] $inst $mterm]
    } elseif {$unit eq ""} {
      lappend group_outside($group) [list $name $inst $mterm]
    }
  }
  foreach port $ports {
    lassign $port bterm io
    if {$io eq "INPUT"} {
      set group_driver($group) [list 0 "" $bterm]
    } else {
      lappend group_outside($group) [list $name "" $bterm]
    }
  }
}

# Routed net for a pin of the patched netlist, found by name
proc eco_pin_net {inst mterm} {
  set block [ord::get_db_block]
  if {$inst eq ""} {
    set bterm [$block findBTerm $mterm]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  set found [$block findInst $inst]
  if {$found eq "NULL"} {
    return NULL
  }
  set iterm [$found findITerm $mterm]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Read the proof of which flop inputs, clock-gate enables and unit outputs keep their
# function
set port_key [dict create]
set handle [open $::env(VPC_ECO_CONES)/ports.txt]
while {[gets $handle line] >= 0} {
  dict set port_key [lindex $line 0] [lindex $line 1]
}
close $handle
set handle [open $::env(VPC_ECO_CONES)/status.txt]
set status [read $handle]
close $handle
set proven [dict create]
dict for {name key} $port_key {
  if {[regexp {^[deo]_} $name]} {
    dict set proven $key 1
  }
}
set compared [dict size $proven]
set unproven [regexp -all -inline {Unproven \$equiv \S+ \\([deo]_[0-9]+)_gold} $status]
foreach {line name} $unproven {
  dict unset proven [dict get $port_key $name]
}
set open 0
regexp {are proven and ([0-9]+) are unproven} $status -> open
if {![regexp {Found ([0-9]+) \$equiv cells} $status -> equiv_cells] || $equiv_cells != $compared ||
    $open != [llength $unproven] / 2} {
  puts "eco: FAIL, $::env(VPC_ECO_CONES)/status.txt does not give a verdict on each of the $compared compared signals"
  exit 1
}
puts "eco: [dict size $proven] of $compared flop inputs and unit outputs keep their function"

# Keep the frozen cone of each of them, back to the flops and the unit inputs
set fixed [dict create]
set visited [dict create]
proc eco_fix_cone {net} {
  global old_insts fixed visited
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set inst [[$net getFirstOutput] getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $visited $name] || [string match SDFH* $master]} {
      continue
    }
    dict set visited $name 1
    if {[dict exists $old_insts $name]} {
      dict set fixed $name 1
    } elseif {![string match BUF* $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend queue [$iterm getNet]
      }
    }
  }
}
dict for {key flag} $proven {
  set name [string range $key 2 end]
  if {[string match d:* $key]} {
    eco_fix_cone [[[$block findInst $name] findITerm D] getNet]
    continue
  }
  if {[string match e:* $key]} {
    eco_fix_cone [[[$block findInst $name] findITerm ENA] getNet]
    continue
  }
  # From the loads outside the units and from the unit's own driver, since the flow
  # may have removed or rebuffered the load that the frozen netlist names
  lassign [dict get $old_nets $name] pins ports
  foreach pin $pins {
    lassign $pin inst mterm io unit
    if {($unit eq "" && $io eq "INPUT") || ($unit ne "" && $io eq "OUTPUT")} {
      eco_fix_cone [eco_pin_net $inst $mterm]
    }
  }
  foreach port $ports {
    eco_fix_cone [eco_pin_net "" [lindex $port 0]]
  }
}

# Find the patched cells that the other flop inputs and unit outputs need
set new_driver [dict create]
set queue {}
dict for {name net} $new_nets {
  lassign $net pins ports
  set outside [llength [lsearch -all -index 1 $ports OUTPUT]]
  foreach pin $pins {
    lassign $pin inst mterm io unit
    if {$unit ne "" && $io eq "OUTPUT"} {
      dict set new_driver $name $inst
    } elseif {$unit eq "" && $io eq "INPUT"} {
      incr outside
    }
  }
  if {$outside && ![dict exists $proven "o:$name"]} {
    lappend queue $name
  }
}
dict for {name cell} $new_cells {
  lassign $cell master unit pins
  if {[string match DFFHQN* $master] && ![dict exists $proven "d:$name"]} {
    lappend queue [dict get $pins D]
  } elseif {[string match ICG* $master] && ![dict exists $proven "e:$name"]} {
    lappend queue [dict get $pins ENA]
  }
}
set needed [dict create]
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {![dict exists $new_driver $net]} {
    continue
  }
  set name [dict get $new_driver $net]
  lassign [dict get $new_cells $name] master unit pins
  if {[dict exists $needed $name] || [string match DFFHQN* $master]} {
    continue
  }
  dict set needed $name 1
  dict for {pin input} $pins {
    if {$input ne $net} {
      lappend queue $input
    }
  }
}
puts "eco: [dict size $fixed] frozen cells kept in proven cones, [dict size $needed] patched cells needed by the rest"

# A net of the frozen netlist crosses a unit edge where a pin outside the units
# (or a port) sits on it in the given direction
proc eco_old_edge {name pin_io port_io} {
  global old_nets
  if {![dict exists $old_nets $name]} {
    return 0
  }
  lassign [dict get $old_nets $name] pins ports
  foreach pin $pins {
    if {[lindex $pin 3] eq "" && [lindex $pin 2] eq $pin_io} {
      return 1
    }
  }
  foreach port $ports {
    if {[lindex $port 1] eq $port_io} {
      return 1
    }
  }
  return 0
}

# Find the routed net at each unit edge. An input edge is the net that the frozen
# unit read, and an output edge the net that it drove. Where the frozen netlist has
# no such net, the pins outside the units are looked up by name.
set group_identity [dict create]
set group_net [dict create]
set group_edges [dict create]
set missing 0
foreach group [array names group_names] {
  if {![info exists group_driver($group)]} {
    puts "eco: net $group of the patched netlist has no driver"
    incr missing
    continue
  }
  lassign $group_driver($group) inside inst mterm
  set driver_master [expr {$inside ? [lindex [dict get $new_cells $inst] 0] : ""}]
  if {!$inside && $inst ne ""} {
    set found [$block findInst $inst]
    if {$found ne "NULL"} {
      set driver_master [[$found getMaster] getName]
    }
  }
  if {[string match TIEHI* $driver_master]} {
    dict set group_identity $group const:HI
    continue
  } elseif {[string match TIELO* $driver_master]} {
    dict set group_identity $group const:LO
    continue
  }
  if {!$inside} {
    set edge NULL
    foreach name $group_names($group) {
      if {![eco_old_edge $name OUTPUT INPUT]} {
        continue
      }
      foreach pin [lindex [dict get $old_nets $name] 0] {
        lassign $pin old_inst old_mterm io unit
        if {$unit ne "" && $io eq "INPUT"} {
          set edge [eco_pin_net $old_inst $old_mterm]
          if {$edge ne "NULL"} {
            break
          }
        }
      }
      if {$edge ne "NULL"} {
        break
      }
    }
    if {$edge eq "NULL"} {
      set edge [eco_pin_net $inst $mterm]
      if {$edge ne "NULL" && $inst eq ""} {
        foreach iterm [$edge getITerms] {
          if {[string match input* [[$iterm getInst] getName]]} {
            set edge [[[$iterm getInst] findITerm Y] getNet]
          }
        }
      }
    }
    if {$edge eq "NULL"} {
      puts "eco: no routed net for the unit input $group"
      incr missing
      continue
    }
    set root [eco_root $edge]
    dict set group_identity $group [eco_identity $root]
    dict set group_net $group $root
    continue
  }
  if {![info exists group_outside($group)] ||
      !([dict exists $needed $inst] || [string match DFFHQN* $driver_master])} {
    continue
  }
  set edges {}
  foreach load $group_outside($group) {
    lassign $load name out_inst out_mterm
    if {[dict exists $proven "o:$name"]} {
      continue
    }
    set found 0
    if {[eco_old_edge $name INPUT OUTPUT]} {
      foreach pin [lindex [dict get $old_nets $name] 0] {
        lassign $pin old_inst old_mterm io unit
        if {$unit ne "" && $io eq "OUTPUT"} {
          set edge [eco_pin_net $old_inst $old_mterm]
          if {$edge ne "NULL"} {
            if {$edge ni $edges} {
              lappend edges $edge
            }
            set found 1
          }
        }
      }
    }

    # Repair may have split a frozen driver, so the load's own net counts too
    set edge [eco_pin_net $out_inst $out_mterm]
    if {$edge ne "NULL" && $out_inst eq ""} {
      set driver [$edge getFirstOutput]
      if {$driver ne "NULL" && [string match output* [[$driver getInst] getName]]} {
        set edge [[[$driver getInst] findITerm A] getNet]
      }
    }
    if {$edge ne "NULL"} {
      set edge [eco_root $edge]
      set driver [$edge getFirstOutput]
      if {$driver eq "NULL" || [dict exists $old_insts [[$driver getInst] getName]]} {
        if {$edge ni $edges} {
          lappend edges $edge
        }
        set found 1
      }
    }
    if {!$found} {
      puts "eco: no routed net for the unit output $name at $out_inst $out_mterm"
      incr missing
    }
  }
  dict set group_edges $group $edges
}
if {$missing} {
  puts "eco: FAIL, $missing unit edges of the patched netlist have no routed net"
  exit 1
}
eco_step "found the routed nets at [dict size $group_net] unit inputs and [dict size $group_edges] unit outputs"

# New net under a free name
# A new net's name differs from every net and every instance, since the netlist that
# sign-off writes from the database declares both in one name space
proc eco_new_net {name} {
  set block [ord::get_db_block]
  set free $name
  for {set index 1} {[$block findNet $free] ne "NULL" || [$block findInst $free] ne "NULL"} {incr index} {
    set free "${name}_eco$index"
  }
  return [odb::dbNet_create $block $free]
}

# Match the needed patched cells to frozen ones, from the unit inputs and the
# registers forward: a cell is kept when a frozen cell of its function reads the
# same logic. A cell of a proven cone stays anyway, so it may serve several.
set matched [dict create]
set taken [dict create]
proc eco_output_group {name} {
  global new_cells
  lassign [dict get $new_cells $name] master unit pins
  dict for {pin net} $pins {
    if {$pin in {Y QN Q CON SN GCLK}} {
      return [eco_find $net]
    }
  }
  return ""
}
proc eco_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc eco_output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [eco_new_net "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}
set pending {}
dict for {name cell} $new_cells {
  lassign $cell master unit pins
  set function [eco_function $master]
  if {$function eq "BUF" || [string match TIE* $function]} {
    continue
  }
  set group [eco_output_group $name]
  if {$function eq "ICG"} {
    if {![dict exists $old_gates $name]} {
      puts "eco: FAIL, the patched netlist adds the clock gate $name, and the round hangs no tree branch on a new gate"
      exit 1
    }
    set inst [dict get $old_gates $name]
    dict set matched $name $inst
    dict set taken $name 1
    dict set group_identity $group "old:$name/GCLK"
    set identity_net(old:$name/GCLK) [eco_output_net [$inst findITerm GCLK]]
    continue
  }
  if {$function eq "DFFHQN"} {
    if {[dict exists $old_flops $name]} {
      dict set matched $name [dict get $old_flops $name]
      dict set taken $name 1
      dict set group_identity $group "old:$name/QN"
      set identity_net(old:$name/QN) [eco_output_net [[dict get $old_flops $name] findITerm QN]]
    } else {
      dict set group_identity $group "new:$name"
    }
    continue
  }
  if {[dict exists $needed $name]} {
    lappend pending $name
  }
}
while {[llength $pending]} {
  set waiting {}
  foreach name $pending {
    lassign [dict get $new_cells $name] master unit pins
    set function [eco_function $master]
    set inputs [dict create]
    set ready 1
    dict for {pin net} $pins {
      set group [eco_find $net]
      if {$group eq [eco_output_group $name]} {
        continue
      }
      if {![dict exists $group_identity $group]} {
        set ready 0
        break
      }
      dict set inputs $pin [dict get $group_identity $group]
    }
    if {!$ready} {
      lappend waiting $name
      continue
    }
    set identity "new:$name"
    set key [eco_key $function $inputs]
    if {[dict exists $old_by_key $key]} {
      foreach inst [dict get $old_by_key $key] {
        if {[dict exists $fixed [$inst getName]] || ![dict exists $taken [$inst getName]]} {
          dict set taken [$inst getName] 1
          dict set matched $name $inst
          set output [eco_output_iterm $inst]
          set identity "old:[$inst getName]/[[$output getMTerm] getName]"
          set identity_net($identity) [eco_output_net $output]
          break
        }
      }
    }
    dict set group_identity [eco_output_group $name] $identity
  }
  if {[llength $waiting] == [llength $pending]} {
    puts "eco: FAIL, [llength $waiting] patched cells sit on a loop without a register"
    exit 1
  }
  set pending $waiting
}
dict for {name inst} $old_gates {
  if {![dict exists $matched $name]} {
    puts "eco: FAIL, the patched netlist drops the clock gate $name, whose branch of the built tree the round would leave open"
    exit 1
  }
}
eco_step "kept [dict size $matched] frozen unit cells"

# Give each joined net its routed net: the kept driver's, else the net at the unit
# edge, else a new one. Where the outside loads sit on other nets, move them over.
set rewired_nets [dict create]
proc eco_touch {net} {
  global rewired_nets
  if {$net ne "NULL"} {
    dict set rewired_nets [$net getName] 1
  }
}
set merged 0
foreach group [array names group_names] {
  if {![lindex $group_driver($group) 0] || ![dict exists $group_identity $group]} {
    continue
  }
  set identity [dict get $group_identity $group]
  if {[string match const:* $identity]} {
    continue
  }
  set edges [expr {[dict exists $group_edges $group] ? [dict get $group_edges $group] : {}}]
  # An edge net is taken over only from a frozen driver that goes
  set net NULL
  if {[string match old:* $identity]} {
    set net $identity_net($identity)
  } else {
    foreach edge $edges {
      set driver [$edge getFirstOutput]
      if {$driver eq "NULL" || !([dict exists $taken [[$driver getInst] getName]] ||
                                 [dict exists $fixed [[$driver getInst] getName]])} {
        set net $edge
        break
      }
    }
  }
  if {$net eq "NULL"} {
    set net [eco_new_net $group]
  }
  dict set group_net $group $net
  foreach edge $edges {
    if {$edge eq $net} {
      continue
    }
    set driver [$edge getFirstOutput]
    if {$driver ne "NULL" && ![dict exists $old_insts [[$driver getInst] getName]]} {
      puts "eco: FAIL, the unit output $group reaches [$edge getName], which [[$driver getInst] getName] drives"
      exit 1
    }
    # A unit cell that stays on the edge was kept for the logic on it
    foreach iterm [$edge getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && (![dict exists $old_insts [$inst getName]] || [eco_transparent $inst])} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    foreach bterm [$edge getBTerms] {
      $bterm disconnect
      $bterm connect $net
    }
    eco_touch $edge
    eco_touch $net
    incr merged
  }
}

# Remove the frozen unit cells that no patched cell matches, and note where each
# unit sat for the new cells
set kept [dict create]
dict for {name inst} $matched {
  dict set kept [$inst getName] 1
}
set unit_sum [dict create]
set removed_names [dict create]
set removed 0
set removed_by_unit [dict create]
dict for {name unit} $old_insts {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  dict lappend unit_sum $unit [list $x $y]
  if {[dict exists $kept $name] || [dict exists $fixed $name] || [string match TIE* [[$inst getMaster] getName]] ||
      [eco_transparent $inst]} {
    continue
  }
  dict set removed_names $name 1
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
  round_destroy $inst
  incr removed
  dict incr removed_by_unit $unit
}
eco_step "removed $removed frozen unit cells ([join [lmap {unit count} $removed_by_unit {string cat $unit " " $count}] {, }])"

# Name for a new cell that no cell of the routed level had, so that the counts
# tell a new cell from a kept one, and that no net has
proc eco_free_name {name} {
  global start_names
  set block [ord::get_db_block]
  set free $name
  for {set index 1} {[$block findInst $free] ne "NULL" || [$block findNet $free] ne "NULL" ||
      [dict exists $start_names $free]} {incr index} {
    set free "${name}_eco$index"
  }
  return $free
}

# Create the needed patched cells that no frozen cell matches, and the new flops
# as scan flops
set created {}
set created_unit [dict create]
dict for {name cell} $new_cells {
  lassign $cell master unit pins
  set function [eco_function $master]
  if {$function eq "BUF" || [string match TIE* $function] || [dict exists $matched $name] ||
      ($function ne "DFFHQN" && ![dict exists $needed $name])} {
    continue
  }
  regsub {^DFFHQN(x[0-9]+)_} $master {SDFH\1_} master
  set inst [odb::dbInst_create $block [$db findMaster $master] [eco_free_name $name]]
  lappend created $inst
  dict set created_unit [$inst getName] $unit
  dict set new_cells $name [list $master $unit $pins $inst]
}

# Put a tie cell of its own on each constant input
lassign $::env(TIELO_CELL_AND_PORT) tie_low_cell tie_low_port
lassign $::env(TIEHI_CELL_AND_PORT) tie_high_cell tie_high_port
proc eco_tie {level iterm unit} {
  global db block created created_unit tie_low_cell tie_low_port tie_high_cell tie_high_port
  if {$level eq "HI"} {
    set cell $tie_high_cell
    set port $tie_high_port
  } else {
    set cell $tie_low_cell
    set port $tie_low_port
  }
  set name [eco_free_name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_tie"]
  set tie [odb::dbInst_create $block [$db findMaster $cell] $name]
  set net [eco_new_net ${name}_net]
  [$tie findITerm $port] connect $net
  $iterm connect $net
  lappend created $tie
  dict set created_unit $name $unit
}

# Connect the new cells, and the kept flops whose data input changed
set clocked {}
set ties 0
set data_rewired 0
dict for {name cell} $new_cells {
  lassign $cell master unit pins inst
  if {$inst eq ""} {
    if {![dict exists $matched $name]} {
      continue
    }
    if {[string match DFFHQN* $master] && ![dict exists $proven "d:$name"]} {
      set pin D
      set old_identity $old_flop_d($name)
    } elseif {[string match ICG* $master] && ![dict exists $proven "e:$name"]} {
      set pin ENA
      set old_identity $old_gate_ena($name)
    } else {
      continue
    }
    set group [eco_find [dict get $pins $pin]]
    if {[dict get $group_identity $group] eq $old_identity} {
      continue
    }
    set inst [dict get $matched $name]
    set iterm [$inst findITerm $pin]
    eco_touch [$iterm getNet]
    $iterm disconnect
    set pins [list $pin [dict get $pins $pin]]
    incr data_rewired
  }
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    set group [eco_find $net]
    set identity [dict get $group_identity $group]
    if {[string match const:* $identity]} {
      eco_tie [string range $identity 6 end] $iterm $unit
      incr ties
    } elseif {$pin eq "CLK"} {
      lappend clocked $inst [dict get $group_net $group]
    } else {
      $iterm connect [dict get $group_net $group]
      eco_touch [dict get $group_net $group]
    }
  }
}
set created_by_unit [dict create]
dict for {name unit} $created_unit {
  dict incr created_by_unit $unit
}
eco_step "created [llength $created] cells ([join [lmap {unit count} $created_by_unit {string cat $unit " " $count}] {, }]),\
  $ties tie cells among them; rewired the data or enable input of $data_rewired kept flops and clock gates, moved the loads of $merged nets"

# Find each unit's region, if it has one
set unit_region [dict create]
foreach unit $::env(VPC_ECO_UNITS) {
  if {![regexp {^g_lane\[([0-9]+)\]\.u_lane/u_smallprim$} $unit -> lane]} {
    continue
  }
  foreach region [$block getRegions] {
    if {[$region getName] eq "smallprim_lane$lane"} {
      dict set unit_region [lindex [round_unit_paths [list $unit]] 0] $region
    }
  }
}

# Place each new cell at the mean of the cells that it connects to, inside a box
# of its unit and starting from the box's middle. A unit with a region gets the
# region, less a row at each edge, since the legalizer fails on a cell that snaps
# outside. The others get 20 um around their frozen cells' centre, where the
# routed level leaves filler to spare beside the register block.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {20 * $dbu}]
set unit_box [dict create]
dict for {unit places} $unit_sum {
  if {[dict exists $unit_region $unit]} {
    set box [lindex [[dict get $unit_region $unit] getBoundaries] 0]
    dict set unit_box $unit [list [expr {[$box xMin] + $row_height}] [expr {[$box yMin] + $row_height}] \
      [expr {[$box xMax] - $row_height}] [expr {[$box yMax] - $row_height}]]
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach place $places {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  set x [expr {$sum_x / [llength $places]}]
  set y [expr {$sum_y / [llength $places]}]
  dict set unit_box $unit [list [expr {max([$core xMin], $x - $reach)}] [expr {max([$core yMin], $y - $reach)}] \
    [expr {min([$core xMax], $x + $reach)}] [expr {min([$core yMax], $y + $reach)}]]
}
set position [dict create]
foreach inst $created {
  lassign [dict get $unit_box [dict get $created_unit [$inst getName]]] x0 y0 x1 y1
  dict set position [$inst getName] [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $created {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "CLK" ||
          [llength [$net getITerms]] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} {
          continue
        }
        if {[dict exists $position [$cell getName]]} {
          lassign [dict get $position [$cell getName]] x y
        } elseif {[$cell isPlaced]} {
          lassign [$cell getLocation] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {!$count} {
      continue
    }
    lassign [dict get $unit_box [dict get $created_unit [$inst getName]]] x0 y0 x1 y1
    set master [$inst getMaster]
    set x [expr {max($x0, min($sum_x / $count, $x1 - [$master getWidth]))}]
    set y [expr {max($y0, min($sum_y / $count, $y1 - [$master getHeight]))}]
    dict set position [$inst getName] [list $x $y]
  }
}
foreach inst $created {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set unit [dict get $created_unit [$inst getName]]
  if {[dict exists $unit_region $unit]} {
    foreach group [[dict get $unit_region $unit] getGroups] {
      [$group getRegion] addInst $inst
      $group addInst $inst
    }
  }
}
eco_step "placed the new cells near their neighbours"

# Report how full each region is now
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set area 0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  puts [format "eco: region %s holds %d cells, %.1f um2 in %.1f um2" [$group getName] [llength [$group getInsts]] \
    [expr {$area / $dbu / $dbu}] [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]]
}

# Hang each new register on the leaf of its clock within reach that has the fewest
# sinks, so that the added load is shared out, or on a copy of the nearest leaf
# buffer where no leaf within reach has room
set leaf_sinks 16
set leaf_reach [expr {40 * $dbu}]
set leaves_added 0
set changed_branches [dict create]
proc eco_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return 1000
      }
      incr sinks
    }
  }
  return $sinks
}
foreach {inst edge} $clocked {
  set root [eco_clock_root $edge]
  lassign [$inst getLocation] x y
  set best NULL
  set best_sinks 0
  set nearest NULL
  set nearest_distance 0
  set leaves [expr {[dict exists $leaves_of [$root getName]] ? [dict get $leaves_of [$root getName]] : {}}]
  foreach leaf $leaves {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
    set sinks [eco_sinks $leaf]
    if {$distance <= $leaf_reach && $sinks < $leaf_sinks && ($best eq "NULL" || $sinks < $best_sinks)} {
      set best $leaf
      set best_sinks $sinks
    }
  }
  if {$nearest eq "NULL"} {
    set best $root
  } elseif {$best eq "NULL"} {
    set source [[$nearest getFirstOutput] getInst]
    set name [eco_free_name "eco_clock_leaf_$leaves_added"]
    set buffer [odb::dbInst_create $block [$source getMaster] $name]
    set best [eco_new_net ${name}_net]
    $best setSigType CLOCK
    [$buffer findITerm A] connect [[$source findITerm A] getNet]
    [$buffer findITerm Y] connect $best
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set changed_branches [[$source findITerm A] getNet] 1
    lappend created $buffer
    dict set created_unit $name ""
    dict lappend leaves_of [$root getName] $best
    incr leaves_added
  }
  [$inst findITerm CLK] connect $best
  dict set changed_branches $best 1
  eco_touch $best
}
eco_step "hung [expr {[llength $clocked] / 2}] new registers on clock leaves, $leaves_added leaf buffers added"

# Stitch each new flop into the chain of its clock that passes nearest, after the
# nearest kept flop. A synchronizer's second stage rides with its first stage, so
# that no chain ends on a first stage.
set grid [expr {20 * $dbu}]
set bucket [dict create]
foreach order $chains {
  set port ""
  foreach name $order {
    if {[dict exists $removed_names $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$port eq ""} {
      set port [eco_clocks $inst]
    }
    lassign [$inst getLocation] x y
    dict lappend bucket "$port [expr {$x / $grid}] [expr {$y / $grid}]" $inst
  }
}
proc eco_nearest_flop {port x y} {
  global bucket grid
  set column [expr {$x / $grid}]
  set row [expr {$y / $grid}]
  set best NULL
  set best_distance 0
  for {set ring 0} {$ring < 64} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
        if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $bucket "$port $i $j"]} {
          continue
        }
        foreach inst [dict get $bucket "$port $i $j"] {
          lassign [$inst getLocation] fx fy
          set distance [expr {abs($fx - $x) + abs($fy - $y)}]
          if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
          }
        }
      }
    }
    if {$best ne "NULL" && $best_distance < $ring * $grid} {
      break
    }
  }
  return $best
}
set new_flops [dict create]
foreach inst $created {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set new_flops [$inst getName] $inst
  }
}
set after [dict create]
dict for {name inst} $new_flops {
  if {[regsub {\.q\$} $name {.stage1$} first] && [dict exists $new_flops $first]} {
    continue
  }
  set members [list $inst]
  if {[regsub {\.stage1\$} $name {.q$} second] && [dict exists $new_flops $second]} {
    lappend members [dict get $new_flops $second]
  }
  lassign [$inst getLocation] x y
  set port [eco_clocks $inst]
  set anchor [eco_nearest_flop $port $x $y]
  if {$anchor eq "NULL"} {
    puts "eco: FAIL, no chain on $port for $name"
    exit 1
  }
  if {[regsub {\.stage1\$} [$anchor getName] {.q$} second] && ![dict exists $removed_names $second]} {
    set anchor [$block findInst $second]
  }
  dict lappend after [$anchor getName] $members
}

# Order the flops that follow one kept flop nearest first, from that flop
proc eco_follow_order {anchor elements} {
  lassign [$anchor getLocation] x y
  set order {}
  while {[llength $elements]} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $elements]} {incr index} {
      lassign [[lindex $elements $index 0] getLocation] ex ey
      set distance [expr {abs($ex - $x) + abs($ey - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set element [lindex $elements $best]
    lappend order {*}$element
    lassign [[lindex $element end] getLocation] x y
    set elements [lreplace $elements $best $best]
  }
  return $order
}

# Relink every chain whose order changed
set links 0
set chain_sizes {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set previous [$block findInst "scan_in_buf_$index"]
  set previous_net [[$previous findITerm Y] getNet]
  set length 0
  set order {}
  foreach name [lindex $chains $index] {
    if {[dict exists $removed_names $name]} {
      continue
    }
    set inst [$block findInst $name]
    lappend order $inst
    if {[dict exists $after $name]} {
      lappend order {*}[eco_follow_order $inst [dict get $after $name]]
    }
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] eq "NULL" || [eco_scan_source $si] ne [$previous getName]} {
      eco_touch [$si getNet]
      $si disconnect
      $si connect $previous_net
      eco_touch $previous_net
      incr links
    }
    set se [$inst findITerm SE]
    if {[$se getNet] eq "NULL"} {
      $se connect [[$previous findITerm SE] getNet]
    }
    set previous $inst
    set previous_net [eco_output_net [$inst findITerm QN]]
    incr length
  }
  set out [[$block findInst "scan_out_buf_$index"] findITerm A]
  if {[eco_scan_source $out] ne [$previous getName]} {
    eco_touch [$out getNet]
    $out disconnect
    $out connect $previous_net
    eco_touch $previous_net
    incr links
  }
  lappend chain_sizes "$index:[llength [lindex $chains $index]]->$length"
}
eco_step "relinked $links chain links, chain lengths $chain_sizes"

# Sweep the cells left without loads, back from the nets that the round changed
proc eco_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}
set swept 0
set spared {}
set queue [dict keys $rewired_nets]
while {[llength $queue]} {
  set name [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [eco_loads $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set dead [expr {![$inst isDoNotTouch] && ![[$inst getMaster] isBlock] &&
      ![string match spare_* [$inst getName]] && ![string match input* [$inst getName]]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_loads [$iterm getNet]]} {
        set dead 0
      }
    }
    # A start cell outside the changed units stays, loads or not, since [frozen]
    # keeps it (on F8: 5 hold buffers into removed register-block logic)
    if {$dead && [dict exists $start_cells [$inst getName]] && [round_unit_of $unit_paths [$inst getName]] eq ""} {
      set dead 0
      lappend spared [$inst getName]
    }
    if {$dead} {
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && ![$input isSpecial] && ![$iterm isOutputSignal]} {
          lappend queue [$input getName]
          dict set rewired_nets [$input getName] 1
        }
      }
      round_destroy $inst
      incr swept
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset rewired_nets $name
    odb::dbNet_destroy $net
  }
}

# Stop if a net is left with loads and no driver
set undriven 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getFirstOutput] ne "NULL" || ![eco_loads $net]} {
    continue
  }
  set driven 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driven 1
    }
  }
  if {!$driven} {
    set name [$net getName]
    puts "eco: net $name has loads and no driver: [round_net_pins $net], was\
      [expr {[info exists round_pins($name)] ? $round_pins($name) : "new"}]"
    incr undriven
  }
}
if {$undriven} {
  puts "eco: FAIL, $undriven nets are left without a driver"
  exit 1
}
eco_step "swept $swept cells left without loads; kept [llength [lsort -unique $spared]] start cells outside the changed units\
  that are left without loads: [lrange [lsort -unique $spared] 0 9]"

# Legalize the new cells with every other cell held where it is
round_legalize
eco_step "legalized"

# Estimate every net from placement again, since the edits leave the estimates
# stale, and take the extracted parasitics back for the nets left as they were
estimate_parasitics -placement
if {$spef ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set estimated 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && !([info exists round_pins($name)] && $round_pins($name) eq [round_net_pins $net])} {
      est::estimate_parasitic_net [sta::find_net $name]
      incr estimated
    }
  }
  puts "eco: $estimated changed nets estimated from placement, every other net extracted"
}
round_slack eco edited

# Hold every cell and net that the round has not changed, so that repair works
# on the changed nets and their drivers and loads only
set held_insts {}
set held_nets {}
set changed [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {[info exists round_pins($name)] && $round_pins($name) eq [round_net_pins $net]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  } else {
    dict set changed $name 1
  }
}
foreach inst [$block getInsts] {
  set free 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $changed [$net getName]]} {
      set free 1
      break
    }
  }
  if {!$free && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
puts "eco: [dict size $changed] changed nets open to repair"

# Start cells outside the changed units that sit on a changed net keep their master
# and place, as [frozen] has it. Those that drive changed nets and read none are
# held through every repair, so that their nets are buffered and they are not
# resized. The others are held through setup repair only, which could resize them:
# slew and hold repair move a load behind a new buffer and stop with RSZ-3006 or
# RSZ-3009 where a load is held (on G2, the scan enable's net with a held flop on
# it). On G2, slew repair had resized six edge drivers of lane 1 and setup repair
# had swapped one inverter's Vt. The round's end fails on any start cell outside
# the changed units that it changed.
set outside_drivers {}
set outside_loads {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isDoNotTouch] || ![dict exists $start_cells $name] || [round_unit_of $unit_paths $name] ne ""} {
    continue
  }
  set drives 0
  set reads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $changed [$net getName]]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set drives 1
    } else {
      set reads 1
    }
  }
  if {$drives && !$reads} {
    $inst setDoNotTouch 1
    lappend outside_drivers $inst
  } else {
    lappend outside_loads $inst
  }
}
puts "eco: [llength $outside_drivers] start cells outside the changed units only drive changed nets and are held,\
  [llength $outside_loads] more read them"

# The route after the round lays every signal net again, so a kept net's extracted
# slew holds only roughly: on F8 the worst pin, u_assembly/_26284_/A2 at 77 loads,
# read 314.8 ps at FF against 320 and 332.4 ps on the rerouted E8. Kept nets whose
# slew at the start level, at any loaded corner, comes within the slew margin of its
# limit are opened to slew repair too, with their drivers held, so that repair
# buffers them and resizes no start cell. Their loads are freed for the buffering
# only (a held load cannot be moved to a new buffer), and loads and nets are held
# again before timing repair, which could resize them.
proc eco_slew_report {} {
  sta::redirect_string_begin
  report_check_types -max_slew
  return [sta::redirect_string_end]
}
set slew_limit ""
foreach line [split [eco_slew_report] "\n"] {
  if {[regexp {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+\s+\((MET|VIOLATED)\)} $line -> slew_limit]} {
    break
  }
}
if {$slew_limit eq ""} {
  error "eco: no slew limit found in report_check_types -max_slew"
}
set slew_near [expr {$slew_limit * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
set_max_transition $slew_near [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
# Back to the Liberty limit, which the written constraints then state for the design
set_max_transition $slew_limit [current_design]
set near_pins 0
set near_nets [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    incr near_pins
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net ne "NULL" && [$net isDoNotTouch] && [lsearch -exact $held_nets $net] >= 0} {
      $net setDoNotTouch 0
      dict set near_nets [$net getName] 1
    }
  }
}
set near_loads {}
dict for {name _} $near_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [$inst isDoNotTouch] && [lsearch -exact $held_insts $inst] >= 0} {
      $inst setDoNotTouch 0
      lappend near_loads $inst
    }
  }
}
set near_loads [lsort -unique $near_loads]
puts "eco: slew limit $slew_limit, $near_pins pins over [format %.1f $slew_near] at the start level;\
  [dict size $near_nets] kept nets opened to slew repair, drivers held, [llength $near_loads] loads freed for it:\
  [lrange [dict keys $near_nets] 0 9]"

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
# The opened nets are held again too: timing repair would take one as its own, and
# hold repair stops with RSZ-3009 on a net whose loads within the margin are all
# held (on G2, u_xform/_00622_, with u_xform/_35502_/A at +4.9 ps at FF)
foreach inst $near_loads {
  $inst setDoNotTouch 1
}
dict for {name _} $near_nets {
  [$block findNet $name] setDoNotTouch 1
}
# A start cell outside the changed units that reads a changed net is left free for
# the buffering, and slew repair may resize it all the same (on G2, the buffer
# place31644 between the register block and the crossing). It goes back to its
# start master and place, held, and slew repair runs again around it.
set reverted {}
foreach inst $outside_loads {
  lassign [dict get $start_cells [$inst getName]] master location
  if {[[$inst getMaster] getName] ne $master} {
    lappend reverted "[$inst getName] [[$inst getMaster] getName] -> $master"
    $inst swapMaster [$db findMaster $master]
    $inst setLocation {*}$location
    $inst setDoNotTouch 1
  }
}
if {[llength $reverted]} {
  puts "eco: slew repair resized [llength $reverted] start cells outside the changed units, put back and held: [join $reverted {, }]"
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  foreach inst $outside_loads {
    $inst setDoNotTouch 0
  }
}
foreach inst $outside_loads {
  $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin $::env(VPC_ECO_SETUP_MARGIN) -skip_buffer_removal
foreach inst $outside_loads {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin $::env(VPC_ECO_HOLD_MARGIN) -skip_buffer_removal
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [concat $held_insts $outside_drivers] {
  $inst setDoNotTouch 0
}
round_slack eco repair

# Legalize what repair added, inside the regions where it joins a unit's nets.
# The join also takes in cells of the routed level whose nets now lie inside a
# region, and those are let go again, since they stay where they are. The
# legalizer keeps a cell in a region only when the region lists it too.
source $::env(VPC_LIB_DIR)/region_members.tcl
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    if {[info exists round_master([$inst getName])] && ![dict exists $start_members [$inst getName]]} {
      $group removeInst $inst
    } elseif {[$inst getRegion] eq "NULL"} {
      [$group getRegion] addInst $inst
    }
  }
}
round_legalize

# Report the clock arrival at the registers of the routed level on each branch
# that took new registers or leaf buffers, before the round and now
set branch_sinks [dict create]
set open_buffers [dict create]
dict for {net flag} $changed_branches {
  set leaves [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set out [[$iterm getInst] findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        # Named below: a buffer on a changed branch whose output drives nothing
        dict set open_buffers [[$iterm getInst] getName] 1
        continue
      }
      lappend leaves [$out getNet]
    }
  }
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      if {[dict exists $start_arrival [[$iterm getInst] getName]]} {
        dict set branch_sinks [$iterm getInst] 1
      }
    }
  }
}
if {[dict size $open_buffers] > 0} {
  puts "eco: [dict size $open_buffers] buffers on changed clock branches have no output net: [lrange [dict keys $open_buffers] 0 9]"
}
set worst_change 0.0
set worst_sink ""
set before_range {}
set after_range {}
foreach inst [dict keys $branch_sinks] {
  set before [dict get $start_arrival [$inst getName]]
  set after [eco_clock_arrival $inst]
  lappend before_range $before
  lappend after_range $after
  if {abs($after - $before) >= abs($worst_change)} {
    set worst_change [expr {$after - $before}]
    set worst_sink [$inst getName]
  }
}
if {[dict size $branch_sinks]} {
  puts [format "eco: clock arrival at %d registers on changed branches, before %.1f to %.1f ps, now %.1f to %.1f ps,\
    largest change %+.1f ps at %s" [dict size $branch_sinks] [tcl::mathfunc::min {*}$before_range] \
    [tcl::mathfunc::max {*}$before_range] [tcl::mathfunc::min {*}$after_range] [tcl::mathfunc::max {*}$after_range] \
    $worst_change $worst_sink]
}

# Trace the chains again and write them for the shift simulation and the chain check
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# Scan chains after the late change: chain, clock, length, then one flop a line from scan_in to scan_out"
set index 0
foreach order [eco_trace_chains] {
  set clocks [lsort -unique [lmap name $order {eco_clocks [$block findInst $name]}]]
  if {[llength $clocks] != 1} {
    puts "eco: FAIL, scan chain $index mixes the clocks $clocks"
    exit 1
  }
  puts $report "chain $index $clocks [llength $order]"
  puts $report [join $order "\n"]
  incr index
}
close $report

# Report the counts under the names of the sign-off goals. nets_changed counts the
# nets on an added, resized or moved cell and those whose pins changed; the flow's
# route that follows routes every signal net again (round_write_unrouted).
set edits [round_edits]
set touched [dict get $edits touched]
set counts [list cells_added [dict get $edits added] cells_removed [dict get $edits removed] \
  cells_resized [dict get $edits resized] cells_moved [dict get $edits moved] nets_changed [dict size $touched] \
  cells_kept [dict size $matched] flops_added [dict size $new_flops] chain_links $links \
  clock_leaves_added $leaves_added cells_swept $swept]
set report [open $::env(REPORTS_DIR)/eco_counts.txt w]
foreach {figure value} $counts {
  puts $report "$figure $value"
  puts [format "eco: %-18s %d" $figure $value]
}
close $report

# The start cells of each changed unit, which the sign-off's [frozen] exceptions
# name whole, by what the round did to them: removed, replaced by another master,
# moved, or kept in place. Start cells outside the units are counted the same way
# under "other"; the sign-off's [frozen] check judges them.
set fates [dict create]
set changed_starts {}
foreach unit [concat $unit_paths other] {
  dict set fates $unit [dict create removed 0 replaced 0 moved 0 kept 0]
}
dict for {name start} $start_cells {
  set unit [round_unit_of $unit_paths $name]
  if {$unit eq ""} {
    set unit other
  }
  lassign $start master location
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set fate removed
  } elseif {[[$inst getMaster] getName] ne $master} {
    set fate replaced
  } elseif {[$inst getLocation] ne $location} {
    set fate moved
  } else {
    set fate kept
  }
  set tally [dict get $fates $unit]
  dict incr tally $fate
  dict set fates $unit $tally
  if {$fate in {replaced moved}} {
    lappend changed_starts [format "%s %s: %s %s -> %s %s" $fate $name $master $location \
      [[$inst getMaster] getName] [$inst getLocation]]
  }
}
# The start cells outside the changed units, which [frozen] keeps in place and
# master, for later rounds on the routed level to leave alone
set kept_file [open $::env(OBJECTS_DIR)/eco_frozen_kept.txt w]
dict for {name start} $start_cells {
  if {[round_unit_of $unit_paths $name] eq ""} {
    puts $kept_file $name
  }
}
close $kept_file
set report [open $::env(REPORTS_DIR)/eco_frozen_cells.txt w]
puts $report "# Start cells by instance: removed, replaced, moved, kept in place (flow/lib/eco.tcl)"
dict for {unit fate} $fates {
  set line [format "%-36s removed %5d replaced %4d moved %4d kept %6d" [string map {\\ ""} $unit] \
    [dict get $fate removed] [dict get $fate replaced] [dict get $fate moved] [dict get $fate kept]]
  puts $report $line
  puts "eco: start cells $line"
}
foreach line $changed_starts {
  puts $report $line
  puts "eco: start cell $line"
}
close $report

# Set do-not-touch again where the routed level had it
vpc_restore_dont_touch $start_dont_touch

# A dry run stops here. Its database goes to the objects folder for inspection,
# never to the results.
if {$dry} {
  round_check_names eco
  write_db $::env(OBJECTS_DIR)/eco_dry.odb
  eco_step "dry run, stopped before writing the level, database in $::env(OBJECTS_DIR)/eco_dry.odb"
  exit 0
}

# A start cell outside the changed units that the round changed would fail [frozen]
set other [dict get $fates other]
if {[dict get $other removed] + [dict get $other replaced] + [dict get $other moved]} {
  puts "eco: FAIL, the round changed start cells outside the changed units, which \[frozen\] keeps"
  exit 1
}

# The flow's own route stages run from here (make eco-layout), with the global
# route stage's repair left out: the round's repair closed timing above, and that
# repair would resize and move start cells that [frozen] keeps
round_write_unrouted eco
eco_step "done, the flow's route stages follow"
