# Blackfish-VPC detailed placement hook

# Connect the supply pins of the port, repair and tie cells added since the power grid
global_connect

# Report the small-primitive cells outside their region and other cells inside it
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set outside 0
  foreach inst [$group getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMin] || [$cell yMin] < [$box yMin] ||
        [$cell xMax] > [$box xMax] || [$cell yMax] > [$box yMax]} {
      incr outside
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$inst getGroup] eq "NULL" && [[$inst getMaster] getType] ne "CORE_WELLTAP" &&
        [$cell xMin] >= [$box xMin] && [$cell yMin] >= [$box yMin] &&
        [$cell xMax] <= [$box xMax] && [$cell yMax] <= [$box yMax]} {
      incr intruders
    }
  }
  puts "Placement: $outside of [llength [$group getInsts]] cells outside region [$group getName],\
    $intruders other cells inside"
}
