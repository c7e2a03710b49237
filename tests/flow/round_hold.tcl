# Unit test of the rounds' held-net routing (flow/lib/round.tcl): a wire with a
# segment, a via, a patch rectangle, a junction and an end extension is copied into
# special-wire boxes, held and released.
# Run by `make round-test` with the ASAP7 technology LEF of the flow's platform.
source [file dirname [info script]]/../../flow/lib/round.tcl
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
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

# Hold and release: the net is special with one special wire and no wire while
# held, keeping its port, and has its own wire back afterwards
set other [odb::dbNet_create $block n2]
set held [round_hold_nets round-test [dict create n2 $other]]
expect "held nets" [llength $held] 1
expect "held net state" [list [$net isSpecial] [$net getWire] [llength [$net getSWires]] [[$port getNet] getName]] {1 NULL 1 n1}
round_release_nets round-test $held
expect "released net state" [list [$net isSpecial] [expr {[$net getWire] eq $wire}] [llength [$net getSWires]] [[$port getNet] getName]] {0 1 0 n1}

if {$failures} {
  puts "round-test: FAIL, $failures of 5 failed"
  exit 1
}
puts "round-test: PASS, 5 of 5"
