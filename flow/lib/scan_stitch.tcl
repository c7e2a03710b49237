# Scan chain stitching by location, after global placement
#
# Chains 0 to 6 take the core clock's flops and chain 7 the configuration
# clock's, so that no chain mixes clocks. The core flops are split by height
# into seven bands of equal count; each chain runs east along the upper half of
# its band and back west along the lower half, so it starts and ends near the
# scan ports on the west edge. A synchronizer's first stage is always followed
# by its second stage, so the first stage drives nothing else and no chain ends
# on it. SDFH has only QN, so each link inverts. Each chain's order is written
# to the reports folder for the shift simulation and the chain check.

set db [ord::get_db]
set block [ord::get_db_block]
set core_chains 7
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Each flop's clock port, through the clock gates
proc scan_clock_root {net} {
  set seen 0
  while {$net ne "NULL" && [incr seen] < 16} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

set flops {}
set domain_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk cfg_clk}} {
    error "Scan stitch: flop [$inst getName] has no clock from clk or cfg_clk"
  }
  dict lappend flops $root $inst
}

# A synchronizer's second stage rides with its first stage
proc scan_elements {insts} {
  set block [ord::get_db_block]
  set second {}
  foreach inst $insts {
    set name [$inst getName]
    if {[regsub {\.stage1\$} $name {.q$} pair]} {
      set partner [$block findInst $pair]
      if {$partner eq "NULL"} {
        error "Scan stitch: synchronizer $name has no second stage $pair"
      }
      dict set second $name $partner
    }
  }
  set followers [dict values $second]
  set elements {}
  foreach inst $insts {
    if {$inst in $followers} {
      continue
    }
    lassign [$inst getLocation] x y
    set members [list $inst]
    if {[dict exists $second [$inst getName]]} {
      lappend members [dict get $second [$inst getName]]
    }
    lappend elements [list $x $y $members]
  }
  return $elements
}

# Order elements as a U: east along the upper half, west along the lower half
proc scan_u_order {elements} {
  set by_y [lsort -integer -index 1 $elements]
  set half [expr {[llength $by_y] / 2}]
  set lower [lrange $by_y 0 [expr {$half - 1}]]
  set upper [lrange $by_y $half end]
  set order {}
  foreach element [lsort -integer -index 0 $upper] {
    lappend order {*}[lindex $element 2]
  }
  foreach element [lsort -integer -decreasing -index 0 $lower] {
    lappend order {*}[lindex $element 2]
  }
  return $order
}

set core_elements [lsort -integer -decreasing -index 1 [scan_elements [dict get $flops clk]]]
set chains {}
set count [llength $core_elements]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [scan_u_order [lrange $core_elements $first $last]]
}
lappend chains [scan_u_order [scan_elements [dict get $flops cfg_clk]]]

# Drop a tie cell whose only load has gone
proc scan_drop_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# A buffer placed at a location, between two nets
proc scan_buffer {name master in_net out_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# Scan chains by location: chain, clock, length, then one flop a line from scan_in to scan_out"
set index 0
foreach chain $chains {
  set clock [expr {$index < $core_chains ? "clk" : "cfg_clk"}]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "Scan stitch: no port scan_in or scan_out $index"
  }
  lassign [$in_port getFirstPinLocation] found px py

  # Scan input port, through a buffer, to the first flop
  set link [odb::dbNet_create $block "scan_link_${index}_in"]
  scan_buffer "scan_in_buf_$index" $buffer_master [$in_port getNet] $link $px $py
  set previous $link
  foreach inst $chain {
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    scan_drop_tie $old
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_${index}_[llength $chain]_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Last flop, through a buffer, to the scan output port in place of its tie
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  lassign [$out_port getFirstPinLocation] found px py
  scan_buffer "scan_out_buf_$index" $buffer_master $previous $out_net $px $py

  puts $report "chain $index $clock [llength $chain]"
  foreach inst $chain {
    puts $report [$inst getName]
  }
  puts [format "Scan stitch: chain %d on %s, %d flops" $index $clock [llength $chain]]
  incr index
}
close $report

# Every flop is on a chain, and no scan input is left on a tie
set tied 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      incr tied
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      incr tied
    }
  }
}
if {$tied > 0} {
  error "Scan stitch: $tied flops left off the chains"
}
