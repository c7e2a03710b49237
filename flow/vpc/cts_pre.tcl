# Blackfish-VPC clock tree hook, before the tree

# Pad the multi-input gates for the legalizations of this stage
source $::env(VPC_LIB_DIR)/padding.tcl

# Estimate clock wires on M5, which is close to the M4 to M7 layers they are routed on
set_wire_rc -clock -layer M5

# Take the register files' port gates off the core clock while the tree is built,
# so that the builder gives them no tree of their own. They are hung on the
# register tree after it, at an early tap, for the register files' input hold.
set ::vpc_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {wclk rclk} {
    set gate [[[$inst findITerm $pin] getNet] getFirstOutput]
    if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
      error "Clock tree: [$inst getName]/$pin is not driven by its port gate"
    }
    set gate [$gate getInst]
    set iterm [$gate findITerm CLK]
    lappend ::vpc_sram_clock_pins [list $inst $pin $gate [$iterm getNet]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::vpc_sram_clock_pins] register-file port gates held off the tree"
