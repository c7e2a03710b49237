# Clock tree report

# Insertion delay and skew of each clock's registers, port registers against the
# mean, and the register files' clock lead, at the one corner loaded. With
# VPC_FAULT set, one input port register is first clocked through a chain of
# four extra buffers, so that the port skew check is seen to fail.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VPC_ODB) $::env(VPC_ODB_SDC)
set corner [lindex $::env(CORNERS) 0]
set port_limit_ps 30.0

# Add the bad delay chain
set block [ord::get_db_block]
if {[info exists ::env(VPC_FAULT)] && $::env(VPC_FAULT) ne ""} {
  set endpoint [lindex [get_fanout -from [get_ports vtx_valid] -endpoints_only -flat] 0]
  set victim [$block findInst [get_full_name [get_cells -of_objects $endpoint]]]
  set clock_pin [$victim findITerm CLK]
  set net [$clock_pin getNet]
  $clock_pin disconnect
  lassign [$victim getLocation] x y
  for {set index 0} {$index < 4} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "fault_clock_delay_$index"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "fault_clock_delay_$index"]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  $clock_pin connect $net
  puts "clock_report: fault, [$victim getName] clocked through four extra buffers"
}

# Clock one register file's read port past its gate
if {[info exists ::env(VPC_GATE_FAULT)] && $::env(VPC_GATE_FAULT) ne ""} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [$inst findITerm rclk]
      set gate [[[$pin getNet] getFirstOutput] getInst]
      set net [[$gate findITerm CLK] getNet]
      $pin disconnect
      $pin connect $net
      puts "clock_report: fault, [$inst getName]/rclk clocked past its port gate"
      break
    }
  }
}

# Source of a net through buffers, since repair can buffer a gate's enable apart from the pin's
proc vpc_net_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Hold each register-file clock pin to a gate enabled by that port's own enable
set gate_failures 0
set ports 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach {pin enable} {wclk wen_in rclk ren_in} {
    incr ports
    set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
    set enable_net [vpc_net_source [[$inst findITerm $enable] getNet]]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]] ||
        [vpc_net_source [[[$driver getInst] findITerm ENA] getNet]] ne $enable_net} {
      puts "clock_report: FAIL, [$inst getName]/$pin is not behind a gate enabled by $enable"
      incr gate_failures
    }
  }
}
puts "clock_report: [expr {$ports - $gate_failures}] of $ports register-file clock pins behind their port's gate"

# Read the functional constraints against the built tree
set ::clock_tree_built 1
source constraints/vpc_func.sdc
if {[info exists ::env(VPC_SPEF)] && $::env(VPC_SPEF) ne ""} {
  read_spef $::env(VPC_SPEF)
  set parasitics "extracted ([file tail $::env(VPC_SPEF)])"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires on M5"
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
puts "clock_report: corner $corner, $parasitics, functional mode"

source [file join [file dirname [info script]] .. flow lib clock_points.tcl]

# Insertion delay and skew of each clock
set failed 0
set means {}
foreach clock {clk cfg_clk} {
  set arrivals {}
  foreach pin [vpc_register_clock_pins $clock] {
    set arrival [vpc_clock_arrival_ps $pin]
    if {$arrival eq ""} {
      puts "clock_report: FAIL, no clock arrival at [get_full_name $pin]"
      incr failed
      continue
    }
    dict set arrivals [get_full_name $pin] $arrival
  }
  set values [dict values $arrivals]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  dict set means $clock $mean
  puts [format "clock %-8s %6d registers  insertion min %6.1f  mean %6.1f  max %6.1f ps  skew %5.1f ps" \
    $clock [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  dict set all_arrivals $clock $arrivals
}

# Registers on port paths against their clock's mean, scan ports aside
set port_registers [vpc_port_clock_pins]
puts "clock_report: [dict size $port_registers] registers on port paths"
foreach clock {clk cfg_clk} {
  set mean [dict get $means $clock]
  set worst 0.0
  set worst_pin ""
  set count 0
  dict for {pin arrival} [dict get $all_arrivals $clock] {
    if {![dict exists $port_registers $pin]} {
      continue
    }
    incr count
    if {abs($arrival - $mean) > abs($worst)} {
      set worst [expr {$arrival - $mean}]
      set worst_pin $pin
    }
  }
  set verdict [expr {abs($worst) <= $port_limit_ps ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "ports %-8s %6d port registers  worst %+6.1f ps from the mean (limit %.0f)  %s  %s" \
    $clock $count $worst $port_limit_ps $verdict $worst_pin]
}

# Register-file clock pins against the core mean
set mean [dict get $means clk]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] -filter "is_clock"] {
  set arrival [vpc_clock_arrival_ps $pin]
  if {$arrival eq ""} {
    puts "clock_report: FAIL, no clock arrival at [get_full_name $pin]"
    incr failed
    continue
  }
  puts [format "macro %-48s clock %6.1f ps  %5.1f ps ahead of the core mean" [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
}

set failed [expr {$failed + $gate_failures}]
if {$failed} {
  puts "clock_report: FAIL ($failed)"
  exit 1
}
puts "clock_report: PASS"
