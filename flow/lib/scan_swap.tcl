# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Tie the scan inputs low until the chains are stitched
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_port
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_in_tie]
set tie_net [odb::dbNet_create $block scan_in_tie]
[$tie findITerm $tie_port] connect $tie_net

# Replace each flop by the scan flop of the same drive, keeping its name and nets
set swapped 0
foreach inst [$block getInsts] {
  if {![regsub {^DFFHQN(x[0-9]+)_} [[$inst getMaster] getName] {SDFH\1_} scan_name]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set region [$inst getRegion]

  # Lift do-not-touch from a region's boundary nets while the flop is replaced
  set kept {}
  dict for {pin net} $nets {
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend kept $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  foreach net $kept {
    $net setDoNotTouch 1
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}
puts "Scan swap: $swapped flops replaced by SDFH"

# Give each scan input its own tie cell
set tie_library [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_library/$tie_cell/$tie_port

# Stop if a flop without scan is left, or a clock gate's test enable is off scan_en
set plain 0
set gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} {
    incr plain
  } elseif {[string match ICG* $name]} {
    set net [[$inst findITerm SE] getNet]
    while {$net ne $scan_enable && $net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne $scan_enable} {
      error "Scan swap: clock gate [$inst getName] has its test enable off scan_en"
    }
    incr gates
  }
}
if {$plain > 0} {
  error "Scan swap: $plain flops have no scan twin"
}
puts "Scan swap: $gates clock gates enabled by scan_en"
