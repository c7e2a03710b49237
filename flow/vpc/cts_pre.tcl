# Blackfish-VPC clock tree hook, before the tree

# Pad the multi-input gates for the legalizations of this stage
source $::env(VPC_LIB_DIR)/padding.tcl

# Estimate clock wires on M5, which is close to the M4 to M7 layers they are routed on
set_wire_rc -clock -layer M5

# Take the register files' clock pins off the core clock while the tree is built,
# so that the builder gives them no macro tree of their own. They are hung on the
# register tree after it, at an early tap, for their input hold.
set ::vpc_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend ::vpc_sram_clock_pins [list $inst $pin [$iterm getNet]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::vpc_sram_clock_pins] register-file clock pins held off the tree"
