# ECO unit netlist

# Read one synthesized netlist flat and write the cells of the ECO's units with
# every net that touches them, for flow/lib/eco.tcl. Flat names are those of the
# routed database (u_regs/_0123_), and a net that crosses a unit's edge takes the
# name of its outermost segment, as the flow gives it.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(VPC_LIB_DIR)/round.tcl
round_require_env "eco netlist" {VPC_ECO_NETLIST_IN VPC_ECO_NETLIST_OUT VPC_ECO_UNITS}
round_require_files "eco netlist" [list $::env(VPC_ECO_NETLIST_IN)]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(VPC_ECO_NETLIST_IN)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

set paths [round_unit_paths $::env(VPC_ECO_UNITS)]

# Write the unit cells and their pins
set out [open $::env(VPC_ECO_NETLIST_OUT) w]
set nets [dict create]
set cells 0
foreach inst [$block getInsts] {
  set unit [round_unit_of $paths [$inst getName]]
  if {$unit eq ""} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    lappend pins [[$iterm getMTerm] getName] [$net getName]
    dict set nets [$net getName] $net
  }
  puts $out [list cell [$inst getName] [[$inst getMaster] getName] $unit $pins]
  incr cells
}

# Write every net that touches them, with its pins inside and outside
dict for {name net} $nets {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] \
      [round_unit_of $paths [$inst getName]]]
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [list [$bterm getName] [$bterm getIoType]]
  }
  puts $out [list net $name $pins $ports]
}
close $out
puts "eco netlist: $cells cells and [dict size $nets] nets of $::env(VPC_ECO_UNITS) from $::env(VPC_ECO_NETLIST_IN)"
