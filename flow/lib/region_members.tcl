# Small-primitive region membership

# Bring cells that repair added inside a fenced unit into its group, so that the
# legalizer keeps them in the region. Ungrouped cells near the group are candidates,
# and a candidate with a pin on a net that reaches a port or a cell outside both the
# group and the candidates is dropped, until none is.
# Two buffers that split one net of the unit join together, which a test cell by cell
# missed in run F3. Run before each legalization.
proc vpc_join_regions {} {
  set block [ord::get_db_block]
  set joined 0
  foreach group [$block getGroups] {
    if {[$group getRegion] eq "NULL"} {
      continue
    }
    array unset member
    foreach inst [$group getInsts] {
      set member([$inst getId]) 1
    }

    # Collect the ungrouped cells up to four nets from the group. Repair trees inside
    # the unit are shallower, and a deeper cell only reaches further out.
    array unset candidate
    set frontier [$group getInsts]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
      set next {}
      foreach inst $frontier {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            continue
          }
          foreach other [$net getITerms] {
            set cell [$other getInst]
            set id [$cell getId]
            if {![info exists member($id)] && ![info exists candidate($id)] &&
                [$cell getGroup] eq "NULL" && ![[$cell getMaster] isBlock]} {
              set candidate($id) $cell
              lappend next $cell
            }
          }
        }
      }
      set frontier $next
    }

    # Drop candidates that reach outside, until every one left is enclosed
    set changed 1
    while {$changed} {
      set changed 0
      foreach id [array names candidate] {
        set cell $candidate($id)
        set inside 1
        foreach iterm [$cell getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
          }
          if {[llength [$net getBTerms]]} {
            set inside 0
            break
          }
          foreach other [$net getITerms] {
            set other_id [[$other getInst] getId]
            if {![info exists member($other_id)] && ![info exists candidate($other_id)]} {
              set inside 0
              break
            }
          }
          if {!$inside} {
            break
          }
        }
        if {!$inside} {
          unset candidate($id)
          set changed 1
        }
      }
    }

    foreach id [array names candidate] {
      $group addInst $candidate($id)
      incr joined
    }
  }
  puts "Regions: $joined added cells joined their unit's group"
}

vpc_join_regions
