# Scan chain order by clock leaf

# The chains were stitched before the tree existed, so most links joined two leaves,
# and the skew between leaves is more than a direct QN to SI link can take at the
# fast corner. Each chain keeps its flops and ports and is ordered again leaf by leaf.
# Only each chain's flops, not their order, are read from scan_chains.txt, which this
# then overwrites, so the stage can be run again on the same placed database.

set block [ord::get_db_block]
set chains_file $::env(REPORTS_DIR)/scan_chains.txt

# Read each chain's flops
set chains {}
set handle [open $chains_file]
foreach line [split [read $handle] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
    lappend chains [list $index $clock {}]
    continue
  }
  set inst [$block findInst $line]
  if {$inst eq "NULL"} {
    close $handle
    error "Scan restitch: $line of $chains_file is not in the database"
  }
  lset chains end 2 [concat [lindex $chains end 2] [list $inst]]
}
close $handle

# Each flop's leaf, with a synchronizer's second stage kept behind its first
proc scan_leaf_elements {insts} {
  set block [ord::get_db_block]
  set followers {}
  set partner [dict create]
  foreach inst $insts {
    if {[regsub {\.stage1\$} [$inst getName] {.q$} pair]} {
      set second [$block findInst $pair]
      dict set partner [$inst getName] $second
      lappend followers $second
    }
  }
  set elements {}
  foreach inst $insts {
    if {$inst in $followers} {
      continue
    }
    set members [list $inst]
    if {[dict exists $partner [$inst getName]]} {
      lappend members [dict get $partner [$inst getName]]
    }
    lassign [$inst getLocation] x y
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lappend elements [list $x $y $members $leaf]
  }
  return $elements
}

# Order the leaves as a U, and the flops of each leaf along it
proc scan_leaf_order {elements} {
  set leaves [dict create]
  foreach element $elements {
    dict lappend leaves [lindex $element 3] $element
  }
  set centres {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach element $members {
      incr sum_x [lindex $element 0]
      incr sum_y [lindex $element 1]
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $leaf]
  }
  set by_y [lsort -integer -index 1 $centres]
  set half [expr {[llength $by_y] / 2}]
  set order {}
  foreach centre [lsort -integer -index 0 [lrange $by_y $half end]] {
    foreach element [lsort -integer -index 0 [dict get $leaves [lindex $centre 2]]] {
      lappend order {*}[lindex $element 2]
    }
  }
  foreach centre [lsort -integer -decreasing -index 0 [lrange $by_y 0 [expr {$half - 1}]]] {
    foreach element [lsort -integer -decreasing -index 0 [dict get $leaves [lindex $centre 2]]] {
      lappend order {*}[lindex $element 2]
    }
  }
  return $order
}

# Drop the buffers left without loads on the old links
proc scan_drop_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match scan_* [$inst getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Count the links that join two leaves
proc scan_leaf_crossings {order} {
  set crossings 0
  set previous ""
  foreach inst $order {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings
    }
    set previous $leaf
  }
  return $crossings
}

set report [open $chains_file w]
puts $report "# Scan chains by clock leaf: chain, clock, length, then one flop a line from scan_in to scan_out"
set total_before 0
set total_after 0
foreach chain $chains {
  lassign $chain index clock insts

  # Relink the chain in its new order
  set order [scan_leaf_order [scan_leaf_elements $insts]]
  if {[llength $order] != [llength $insts]} {
    error "Scan restitch: chain $index would hold [llength $order] of [llength $insts] flops"
  }
  set before [scan_leaf_crossings $insts]
  set in_buffer [$block findInst "scan_in_buf_$index"]
  set out_buffer [$block findInst "scan_out_buf_$index"]
  set old_nets {}
  foreach inst $insts {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  set previous [[$in_buffer findITerm Y] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_${index}_[$inst getId]_qn"]
      [$inst findITerm QN] connect $previous
    }
  }
  set out_input [$out_buffer findITerm A]
  lappend old_nets [$out_input getNet]
  $out_input disconnect
  $out_input connect $previous
  foreach net [lsort -unique $old_nets] {
    scan_drop_unloaded $net
  }

  set after [scan_leaf_crossings $order]
  incr total_before $before
  incr total_after $after
  puts $report "chain $index $clock [llength $order]"
  foreach inst $order {
    puts $report [$inst getName]
  }
  puts [format "Scan restitch: chain %d on %s, %d flops, links across leaves %d, before %d" \
    $index $clock [llength $order] $after $before]
}
close $report
puts "Scan restitch: links across leaves $total_after, before $total_before"
