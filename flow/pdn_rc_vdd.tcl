# The always-on strip under the region is fed only from its west end, along one M8 strap, and
# dropped 26.3 mV at its east end (run signoff-02). Every other VDD_RC line of the region's M8
# mesh, and every other M9 line clear of the bump pads, becomes VDD here, joined to the always-on
# mesh across the region's west edge on M8 and to the strip's M9 stubs below. Only M8, M9 and
# their vias change: the region's cells keep VDD_RC on M1 to M7 and on the remaining M8 lines.
proc center {box axis} {
  return [expr {$axis == "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

proc in_band {value bands} {
  foreach band $bands {
    if {$value >= [lindex $band 0] && $value <= [lindex $band 1]} {
      return 1
    }
  }
  return 0
}

set vdd [$block findNet VDD]
set vdd_rc [$block findNet VDD_RC]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set die_x1 [expr {[[$block getDieArea] xMax] / double($dbu)}]
set half_pad_dbu [expr {round($bump_pad / 2 * $dbu)}]

set rc_m8 {}
set rc_m9 {}
foreach swire [$vdd_rc getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      continue
    }
    if {[$box getTechLayer] == $m8} {
      lappend rc_m8 [list [$box yMin] [$box yMax]]
    } elseif {[$box getTechLayer] == $m9} {
      lappend rc_m9 [list [$box xMin] [$box xMax]]
    }
  }
}
set rc_m8 [lsort -integer -index 0 -unique $rc_m8]
set rc_m9 [lsort -integer -index 0 -unique $rc_m9]

# M8 lines from the bottom, the first one included; M9 lines from the west among those that
# no pad covers, the second one first
set vdd_rows {}
foreach band $rc_m8 index [lsearch -all $rc_m8 *] {
  if {$index % 2 == 0} {
    lappend vdd_rows $band
  }
}
set free_columns {}
foreach band $rc_m9 {
  set x [expr {([lindex $band 0] + [lindex $band 1]) / 2}]
  set under_pad 0
  for {set column $bump_offset} {$column < $die_x1} {set column [expr {$column + $bump_pitch}]} {
    if {abs($x - round($column * $dbu)) <= $half_pad_dbu} {
      set under_pad 1
    }
  }
  if {!$under_pad} {
    lappend free_columns $band
  }
}
set vdd_columns {}
foreach band $free_columns index [lsearch -all $free_columns *] {
  if {$index % 2 == 1} {
    lappend vdd_columns $band
  }
}
if {[llength $vdd_rows] == 0 || [llength $vdd_columns] == 0} {
  error "no VDD_RC line of the region to give to VDD"
}

set new_wires {}
set new_vias {}
set dropped {}
foreach swire [$vdd_rc getSWires] {
  foreach box [$swire getWires] {
    set on_row [in_band [center $box y] $vdd_rows]
    set on_column [in_band [center $box x] $vdd_columns]
    if {![$box isVia]} {
      set layer [$box getTechLayer]
      if {($layer == $m8 && $on_row) || ($layer == $m9 && $on_column)} {
        lappend new_wires [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend dropped $box
      }
      continue
    }
    set via [$box getBlockVia]
    if {$via == "NULL"} {
      set via [$box getTechVia]
    }
    set bottom [$via getBottomLayer]
    if {$bottom == $m8 && $on_row && $on_column} {
      lappend new_vias [list $via [center $box x] [center $box y]]
      lappend dropped $box
    } elseif {($bottom == $m8 && ($on_row || $on_column)) || ($bottom == $m7 && $on_row)} {
      lappend dropped $box
    }
  }
}
foreach box $dropped {
  odb::dbSBox_destroy $box
}

# Each new line reaches over the gap at the region's edge to the always-on line it continues.
set always_on {}
foreach swire [$vdd getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && ([$box getTechLayer] == $m8 || [$box getTechLayer] == $m9)} {
      lappend always_on $box
    }
  }
}
set region_vdd [odb::dbSWire_create $vdd ROUTED]
set joins 0
set loose {}
set vdd_lines {}
foreach wire $new_wires {
  lassign $wire layer x0 y0 x1 y1
  set joined $joins
  foreach box $always_on {
    if {[$box getTechLayer] != $layer} {
      continue
    }
    if {$layer == $m8 && [$box yMin] == $y0 && [$box yMax] == $y1 && [$box xMax] <= $x0 && $x0 - [$box xMax] < 2 * $mesh_pitch * $dbu} {
      set x0 [expr {[$box xMax] - ($y1 - $y0)}]
      incr joins
    }
    if {$layer == $m9 && [$box xMin] == $x0 && [$box xMax] == $x1 && [$box yMax] <= $y0 && $y0 - [$box yMax] < 2 * $mesh_pitch * $dbu} {
      set y0 [expr {[$box yMax] - ($x1 - $x0)}]
      incr joins
    }
  }
  if {$joins == $joined} {
    lappend loose [format "%s (%.3f %.3f) (%.3f %.3f)" [$layer getName] \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
  odb::dbSBox_create $region_vdd $layer $x0 $y0 $x1 $y1 STRIPE
  lappend vdd_lines [list $layer $x0 $y0 $x1 $y1]
}
foreach via $new_vias {
  lassign $via block_via x y
  odb::dbSBox_create $region_vdd $block_via $x $y STRIPE
}

# The grid's M9 lines are also the nets' pins: the lines given to VDD move to VDD's pin.
set vdd_pin [lindex [[lindex [$vdd getBTerms] 0] getBPins] 0]
foreach port [$vdd_rc getBTerms] {
  foreach pin [$port getBPins] {
    set kept {}
    foreach box [$pin getBoxes] {
      set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box getTechLayer] == $m9 && [in_band [center $box x] $vdd_columns]} {
        set y0 [$box yMin]
        foreach wire $vdd_lines {
          if {[lindex $wire 0] == $m9 && [lindex $wire 1] == [$box xMin]} {
            set y0 [lindex $wire 2]
          }
        }
        odb::dbBox_create $vdd_pin $m9 [$box xMin] $y0 [$box xMax] [$box yMax]
      } else {
        lappend kept $shape
      }
    }
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $port]
    foreach shape $kept {
      odb::dbBox_create $pin {*}$shape
    }
    $pin setPlacementStatus $status
  }
}
puts [format "VDD over the RC region: %d M8 and %d M9 lines, %d vias, %d joins to the always-on mesh" \
  [llength $vdd_rows] [llength $vdd_columns] [llength $new_vias] $joins]
if {[llength $loose] > 0} {
  error "VDD lines over the RC region that meet no always-on line: [join $loose {, }]"
}
