# Small-primitive region membership

# Bring cells that repair added inside a fenced unit into its group, so that the
# legalizer keeps them in the region: a cell joins when every other pin on its
# signal nets belongs to the group. Run before each legalization.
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
    set frontier [$group getInsts]
    while {[llength $frontier]} {
      set candidates {}
      foreach inst $frontier {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            continue
          }
          foreach other [$net getITerms] {
            set cell [$other getInst]
            if {![info exists member([$cell getId])] && [$cell getGroup] eq "NULL" &&
                ![[$cell getMaster] isBlock]} {
              dict set candidates [$cell getId] $cell
            }
          }
        }
      }
      set frontier {}
      foreach cell [dict values $candidates] {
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
            set id [[$other getInst] getId]
            if {$id != [$cell getId] && ![info exists member($id)]} {
              set inside 0
              break
            }
          }
          if {!$inside} {
            break
          }
        }
        if {$inside} {
          $group addInst $cell
          set member([$cell getId]) 1
          lappend frontier $cell
          incr joined
        }
      }
    }
  }
  puts "Regions: $joined added cells joined their unit's group"
}

vpc_join_regions
