# RC DOMAIN UPKEEP
# Global connection rules leave cells of a region on the first rule's supply, and cells that
# a step adds join no group. These procedures put both right after every step that adds cells.

proc rc_region_box {} {
  set region [[[ord::get_db_block] findGroup RC] getRegion]
  return [lindex [$region getBoundaries] 0]
}

proc inside_box {inst box} {
  set cell [$inst getBBox]
  return [expr {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
                [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]}]
}

# A cell joins the RC group when every other cell on its signal nets is in the group already.
# Physical cells (taps, fill) join by place.
proc rc_adopt_new_cells {} {
  set block [ord::get_db_block]
  set group [$block findGroup RC]
  set box [rc_region_box]
  set adopted 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] != "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set neighbours 0
      set outside 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          incr outside
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer == $inst} {
            continue
          }
          incr neighbours
          if {[$peer getGroup] != $group} {
            incr outside
          }
        }
      }
      set physical [expr {[llength [$inst getITerms]] > 0 && $neighbours == 0}]
      if {($neighbours > 0 && $outside == 0) || ([$inst isPlaced] && $physical && [inside_box $inst $box])} {
        $group addInst $inst
        incr adopted
        set changed 1
      }
    }
  }
  return $adopted
}

# Every cell of the region takes VDD_RC on its power pin, every other cell VDD. A group member
# outside the region, or another cell inside it, is an error.
proc rc_connect_supply {report} {
  set block [ord::get_db_block]
  set group [$block findGroup RC]
  set box [rc_region_box]
  set vdd [$block findNet VDD]
  set vdd_rc [$block findNet VDD_RC]
  set counts [dict create rc_cells 0 rc_macros 0 rc_physical 0 ao_cells 0 misplaced 0]
  set misplaced {}
  foreach inst [$block getInsts] {
    set member [expr {[$inst getGroup] == $group}]
    if {[$inst isPlaced]} {
      set inside [inside_box $inst $box]
      if {$inside != $member && ![[$inst getMaster] isBlock]} {
        dict incr counts misplaced
        lappend misplaced [$inst getName]
      }
    }
    set supply [expr {$member ? $vdd_rc : $vdd}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] == "POWER" && [$iterm getNet] != $supply} {
        $iterm connect $supply
      }
    }
    if {!$member} {
      dict incr counts ao_cells
    } elseif {[[$inst getMaster] isBlock]} {
      dict incr counts rc_macros
    } elseif {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match "FILL*" [[$inst getMaster] getName]] || [string match "DECAP*" [[$inst getMaster] getName]]} {
      dict incr counts rc_physical
    } else {
      dict incr counts rc_cells
    }
  }

  # Count what each supply now feeds.
  foreach net [list $vdd $vdd_rc] {
    set pins 0
    foreach iterm [$net getITerms] {
      incr pins
    }
    dict set counts "[$net getName]_pins" $pins
  }
  set wrong 0
  foreach iterm [$vdd getITerms] {
    if {[[$iterm getInst] getGroup] == $group} {
      incr wrong
    }
  }
  foreach iterm [$vdd_rc getITerms] {
    if {[[$iterm getInst] getGroup] != $group} {
      incr wrong
    }
  }
  dict set counts wrong_supply $wrong

  set out [open $report w]
  dict for {key value} $counts {
    puts $out "$key $value"
  }
  foreach name [lrange $misplaced 0 19] {
    puts $out "misplaced $name"
  }
  close $out
  puts "RC supply: $counts"
  if {$wrong > 0 || [dict get $counts misplaced] > 0} {
    error "RC supply check failed, see $report"
  }
  return $counts
}
