# RC DOMAIN UPKEEP
# Global connection rules leave cells of a region on the first rule's supply, and cells that
# a step adds join no group. These procedures put both right after every step that adds cells,
# and keep the clamps on the region's edge.

set rc_clamp_reach 3.0              ;# um from a clamp to the region's edge
set rc_south_clamps {u_ctrl.u_clamp_data.*}

proc rc_region_box {} {
  set region [[[ord::get_db_block] findGroup RC] getRegion]
  return [lindex [$region getBoundaries] 0]
}

proc inside_box {inst box} {
  set cell [$inst getBBox]
  return [expr {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
                [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]}]
}

# A cell joins the RC group when every other cell on its signal nets is in the group already, or
# when every one of its inputs comes from the group. The second kind is a buffer that repair puts
# between the engine and a clamp: left in the always-on domain, it would be an unclamped reader of
# the switched domain. Physical cells (taps, fill) join by place.
proc rc_adopt_new_cells {} {
  set block [ord::get_db_block]
  set group [$block findGroup RC]
  set box [rc_region_box]
  set adopted 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] != "NULL" || [[$inst getMaster] isBlock] || [rc_is_clamp $inst]} {
        continue
      }
      set neighbours 0
      set outside 0
      set inputs 0
      set inputs_outside 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          incr outside
        }
        if {[$iterm isInputSignal]} {
          incr inputs
          set driver [rc_net_driver $net]
          if {$driver == "" || [$driver getGroup] != $group} {
            incr inputs_outside
          }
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
      if {($neighbours > 0 && $outside == 0) || ($inputs > 0 && $inputs_outside == 0) ||
          ([$inst isPlaced] && $physical && [inside_box $inst $box])} {
        $group addInst $inst
        incr adopted
        set changed 1
      }
    }
  }
  return $adopted
}

proc rc_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# CLAMPS
# The clamps of ptu_clamp and the AND gates that end the RC scan chains.
proc rc_is_clamp {inst} {
  return [regexp {^(u_ctrl\.u_clamp_[^.]+\.g_bit\\?\[\d+\\?\]\.u_and|scan_clamp_\d+)$} [$inst getName]]
}

proc rc_clamps {} {
  set clamps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[rc_is_clamp $inst]} {
      lappend clamps $inst
    }
  }
  return $clamps
}

# Distance from a cell outside the region to the region's box, in database units
proc rc_edge_distance {inst box} {
  set cell [$inst getBBox]
  set dx [expr {max(0, [$box xMin] - [$cell xMax], [$cell xMin] - [$box xMax])}]
  set dy [expr {max(0, [$box yMin] - [$cell yMax], [$cell yMin] - [$box yMax])}]
  return [expr {$dx + $dy}]
}

# The write-data clamps stand on the region's south edge, toward the DRAM port adapter and its
# pins, and the other clamps on the west edge, toward recompaction control. Along its edge each
# clamp keeps the order that global placement gave it. The clamps of one edge are packed into
# two rows (south) or one column (west) just outside the fence, and legalization puts them on
# sites. They are held there afterwards, so that later repairs cannot drift them toward their
# always-on readers and lengthen the wires that leave the region.
proc rc_place_clamps {} {
  global rc_south_clamps
  set block [ord::get_db_block]
  set box [rc_region_box]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set gap [expr {2 * $row_height}]
  set south {}
  set west {}
  foreach inst [rc_clamps] {
    lassign [$inst getLocation] x y
    set side west
    foreach pattern $rc_south_clamps {
      if {[string match $pattern [$inst getName]]} {
        set side south
      }
    }
    if {$side == "south"} {
      lappend south [list $x $inst]
    } else {
      lappend west [list $y $inst]
    }
  }

  set south [lsort -integer -index 0 $south]
  for {set row 0} {$row < 2} {incr row} {
    set cells {}
    for {set i $row} {$i < [llength $south]} {incr i 2} {
      lappend cells [lindex $south $i]
    }
    set places [rc_pack $cells [$box xMin] [$box xMax] [$site getWidth] 0]
    set y [expr {[$box yMin] - $gap - ($row + 1) * $row_height}]
    foreach item $cells x $places {
      set inst [lindex $item 1]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }

  # The west clamps go on legal sites and are held before legalization, which otherwise moved one
  # of them 3.3 um away where the top rows under the notch are crowded. Each stands in the row
  # nearest its packed place, at the last free sites before the edge's end caps. The column keeps
  # to the rows that reach the edge, whose top lies a row below the region's.
  set x [expr {[$box xMin] - $gap}]
  set low [$box yMax]
  set high [$box yMin]
  set rows {}
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds xMin] < $x && [$bounds xMax] >= $x} {
      set low [expr {min($low, [$bounds yMin])}]
      set high [expr {max($high, [$bounds yMax])}]
      lappend rows [list [$bounds yMin] [$bounds xMin] [$bounds xMax] [$row getOrient]]
    }
  }
  set low [expr {max($low, [$box yMin])}]
  set high [expr {min($high, [$box yMax])}]
  set strip_left [expr {$x - 20 * $row_height}]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set bounds [$inst getBBox]
      if {[$bounds xMax] > $strip_left && [$bounds xMin] < [$box xMin]} {
        lappend fixed [list [$bounds yMin] [$bounds xMin] [$bounds xMax]]
      }
    }
  }
  set site_width [$site getWidth]
  set west [lsort -integer -index 0 $west]
  set places [rc_pack $west $low $high 0 $row_height]
  foreach item $west y $places {
    set inst [lindex $item 1]
    set best ""
    foreach row $rows {
      if {$best == "" || abs([lindex $row 0] - $y) < abs([lindex $best 0] - $y)} {
        set best $row
      }
    }
    lassign $best row_y row_x row_end row_orient
    set width [[$inst getMaster] getWidth]
    set left [expr {min($x, $row_end) - $width}]
    set moved 1
    while {$moved} {
      set left [expr {$row_x + (($left - $row_x) / $site_width) * $site_width}]
      set moved 0
      foreach cell $fixed {
        lassign $cell cell_y cell_left cell_right
        if {$cell_y == $row_y && $cell_left < $left + $width && $cell_right > $left} {
          set left [expr {$cell_left - $width}]
          set moved 1
        }
      }
    }
    $inst setOrient $row_orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
  }
  return [list [llength $south] [llength $west]]
}

# Places along one edge for cells sorted by their wanted place, each at least its width (or the
# given pitch) plus the spacing after the one before, and all within low to high.
proc rc_pack {cells low high spacing pitch} {
  set places {}
  set next $low
  foreach item $cells {
    set size [expr {$pitch > 0 ? $pitch : [[[lindex $item 1] getMaster] getWidth] + $spacing}]
    set place [expr {min(max([lindex $item 0], $next), $high - $size)}]
    lappend places $place
    set next [expr {$place + $size}]
  }
  for {set i [expr {[llength $cells] - 2}]} {$i >= 0} {incr i -1} {
    set item [lindex $cells $i]
    set size [expr {$pitch > 0 ? $pitch : [[[lindex $item 1] getMaster] getWidth] + $spacing}]
    lset places $i [expr {min([lindex $places $i], [lindex $places [expr {$i + 1}]] - $size)}]
  }
  return $places
}

proc rc_hold_clamps {} {
  foreach inst [rc_clamps] {
    $inst setPlacementStatus FIRM
  }
}

# Every cell of the region takes VDD_RC on its power pin, every other cell VDD. A group member
# outside the region, another cell inside it, a clamp in the group, a placed clamp away from the
# region's edge or a net from the group into an always-on cell other than a clamp is an error.
proc rc_connect_supply {report} {
  global rc_clamp_reach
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

  set reach [expr {round($rc_clamp_reach * [[$block getTech] getDbUnitsPerMicron])}]
  set clamps [rc_clamps]
  set clamps_off_edge 0
  foreach inst $clamps {
    if {[$inst getGroup] == $group} {
      dict incr counts misplaced
      lappend misplaced [$inst getName]
    } elseif {[$inst isPlaced] && [rc_edge_distance $inst $box] > $reach} {
      incr clamps_off_edge
      lappend misplaced [$inst getName]
    }
  }
  dict set counts clamps [llength $clamps]
  dict set counts clamps_off_edge $clamps_off_edge

  # A net driven from the group may leave it only into clamps.
  set unclamped {}
  foreach inst [$group getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL"} {
        continue
      }
      set leaves [expr {[llength [$net getBTerms]] > 0}]
      foreach load [$net getITerms] {
        set peer [$load getInst]
        if {[$peer getGroup] != $group && ![rc_is_clamp $peer]} {
          set leaves 1
        }
      }
      if {$leaves} {
        lappend unclamped [$net getName]
      }
    }
  }
  dict set counts unclamped_nets [llength $unclamped]

  set out [open $report w]
  dict for {key value} $counts {
    puts $out "$key $value"
  }
  foreach name [lrange $misplaced 0 19] {
    puts $out "misplaced $name"
  }
  foreach name [lrange $unclamped 0 19] {
    puts $out "unclamped $name"
  }
  close $out
  puts "RC supply: $counts"
  if {$wrong > 0 || [dict get $counts misplaced] > 0 || $clamps_off_edge > 0 || [llength $unclamped] > 0} {
    error "RC supply check failed, see $report"
  }
  return $counts
}
