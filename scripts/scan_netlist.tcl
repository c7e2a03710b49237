# Netlist of a placed database for the scan shift simulation

read_db $::env(SCAN_DATABASE)

# Leave out the cells without signal pins, as the final netlist does
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "Scan netlist: leaving out [llength $physical] physical-only masters"
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
