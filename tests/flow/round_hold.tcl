# Unit test of the rounds' held-net routing (flow/lib/round.tcl): a wire with a
# segment, a via, a patch rectangle, a junction and an end extension is copied into
# special-wire boxes, held and released; a net with metal near a cell of a
# touched net is opened instead of held, unless that metal is above M4; the
# violations of a routing report open the held nets that they name or that lie
# near them.
# Run by `make round-test` with the ASAP7 technology LEF of the flow's platform.
source [file dirname [info script]]/../../flow/lib/round.tcl
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
set db [ord::get_db]
set tech [$db getTech]
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] top]
set m2 [$tech findLayer M2]
foreach via [$tech getVias] {
  if {[$via getName] eq "VIA23"} {
    set via23 $via
  }
}
set failures 0
proc expect {what got want} {
  global failures
  if {$got ne $want} {
    puts "round-test: FAIL, $what: $got, expected $want"
    incr failures
  } else {
    puts "round-test: pass, $what"
  }
}

# n1: M2 from (1000,2000) to (5000,2000), VIA23, M3 up to (5000,9000) with a patch
# there, a branch from the M2 corner down to (5000,100) with an extension of 30,
# and one east to (9000,2000) with an extension of 0
set net [odb::dbNet_create $block n1]
set port [odb::dbBTerm_create $net p1]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m2 ROUTED
$encoder addPoint 1000 2000
set corner [$encoder addPoint 5000 2000]
$encoder addTechVia $via23
$encoder addPoint 5000 9000
$encoder addRect -10 -10 10 10
$encoder newPath $corner ROUTED
$encoder addPoint 5000 100 30
$encoder newPath $corner ROUTED
$encoder addPoint 9000 2000 0
$encoder end

set swire [odb::dbSWire_create $net ROUTED]
set count [round_wire_boxes [odb::dbWireDecoder] $wire $swire]
set boxes {}
foreach box [$swire getWires] {
  if {[$box isVia]} {
    lappend boxes "via [[$box getTechVia] getName] [$box getViaXY]"
  } else {
    lappend boxes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
expect "shape count" $count 6
expect "boxes" [lsort $boxes] [lsort {
  {M2 991 1991 5009 2009} {via VIA23 5000 2000} {M3 4991 1991 5009 9009}
  {M3 4990 8990 5010 9010} {M2 4991 70 5009 2009} {M2 4991 1991 9000 2009}}]
odb::dbSWire_destroy $swire

# A buffer at (40 um, 40 um) on the touched net n2; n3 passes 0.3 um below it on
# M2 (within the 0.5 um halo) and n4 passes over it on M5 (above M4)
set buf [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] b1]
$buf setLocation 40000 40000
$buf setPlacementStatus PLACED
set other [odb::dbNet_create $block n2]
[$buf findITerm A] connect $other
proc straight {name layer y} {
  global block
  set net [odb::dbNet_create $block $name]
  odb::dbBTerm_create $net p_$name
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint 30000 $y
  $encoder addPoint 50000 $y
  $encoder end
  return $net
}
set near [straight n3 $m2 39700]
set over [straight n4 [$tech findLayer M5] 40100]

# Hold and release: the net is special with one special wire and no wire while
# held, keeping its port, and has its own wire back afterwards
set ::env(VPC_ROUND_HALO_UM) 0.5
set held [round_hold_nets round-test [dict create n2 $other]]
unset ::env(VPC_ROUND_HALO_UM)
expect "held nets" [lsort [lmap item $held {[lindex $item 0] getName}]] {n1 n4}
expect "opened neighbour" [list [$near isSpecial] [$near getWire] [llength [$near getSWires]] [llength [$near getBTerms]]] {0 NULL 0 1}
expect "held net state" [list [$net isSpecial] [$net getWire] [llength [$net getSWires]] [[$port getNet] getName]] {1 NULL 1 n1}
round_release_nets round-test $held
expect "released net state" [list [$net isSpecial] [expr {[$net getWire] eq $wire}] [llength [$net getSWires]] [[$port getNet] getName]] {0 1 0 n1}

# A second hold, with a guide on n1 and a net n5 on M3 at y = 60 um, then the
# violations of tests/cases/round_drc.rpt: n1 is named in the first and opened
# with its guide back; n5 lies within 1 um of the second and is opened; n4 stays held
set rect [odb::Rect]
$rect init 1000 1000 9000 3000
[odb::dbGuide_create $net $m2 $m2 $rect 0] setIsConnectedToTerm 1
set far [straight n5 [$tech findLayer M3] 60000]
set held [round_hold_nets round-test [dict create n2 $other]]
set violations [round_read_drc [file dirname [info script]]/../cases/round_drc.rpt]
expect "routing report" $violations {{Short {n1 {g\[1\].n2}} {5000 2000 5100 2100} M2} {eolKeepOut n2 {35000 60500 35100 60600} M3}}
set held [round_open_held round-test $held $violations 1.0]
expect "nets still held" [lsort [lmap item $held {[lindex $item 0] getName}]] {n4}
expect "opened net state" [list [$net isSpecial] [$net getWire] [llength [$net getSWires]] [lmap g [$net getGuides] {$g isConnectedToTerm}] \
  [[$port getNet] getName] [$far getWire] [$far isSpecial]] {0 NULL 0 1 n1 NULL 0}
round_release_nets round-test $held

if {$failures} {
  puts "round-test: FAIL, $failures of 9 failed"
  exit 1
}
puts "round-test: PASS, 9 of 9"
