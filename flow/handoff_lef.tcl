source [file join [file dirname [info script]] settings.tcl]

read_db $::env(FINAL_RESULTS)/ptu.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

proc rect {box} {
  return "RECT [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]] ;"
}

# OUTLINE
# The notch is the placement blockage that reaches the die's northeast corner. The L is the die
# without it.
set die [$block getDieArea]
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]} {
    set notch $box
  }
}
if {$notch == ""} {
  error "no placement blockage covers the die's northeast corner"
}
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMin] [$die xMax] [$notch yMin] \
  [$notch xMin] [$notch yMin] [$notch xMin] [$die yMax] [$die xMin] [$die yMax]]
set polygon "POLYGON [join [lmap value $outline {um $value}]] ;"

# SUPPLY STRAPS ON M9
set m9 [$tech findLayer M9]
set straps [dict create VDD {} VDD_RC {} VSS {}]
set top_level [$m9 getRoutingLevel]
foreach net_name [dict keys $straps] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] == $m9} {
        dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# BUMP SITES
# Each site's pad is a bump_pad square centred on the bump grid. A supply pin is the part under
# the pad of each strap that carries the site's feed points, where sign-off feeds the grid too.
set site_nets [dict create]
set feed_points [dict create]
set csv [open $::env(BUMPS) r]
gets $csv header
if {$header != "site,net,x,y"} {
  error "$::env(BUMPS): header is not site,net,x,y"
}
while {[gets $csv line] >= 0} {
  lassign [split $line ,] site net x y
  if {![regexp {^(\d+)\.(\d+)$} $site -> column row] || ![dict exists $straps $net]} {
    error "$::env(BUMPS): unreadable line '$line'"
  }
  dict set site_nets $site $net
  dict lappend feed_points $site [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $csv
if {[dict size $site_nets] == 0} {
  error "$::env(BUMPS) lists no bump site"
}

set half_pad [expr {round($bump_pad / 2 * $dbu)}]
set ports [dict create VDD {} VDD_RC {} VSS {}]
foreach site [lsort -dictionary [dict keys $site_nets]] {
  lassign [split $site .] column row
  set net [dict get $site_nets $site]
  set centre_x [expr {round(($bump_offset + $column * $bump_pitch) * $dbu)}]
  set centre_y [expr {round(($bump_offset + $row * $bump_pitch) * $dbu)}]
  set shapes {}
  foreach point [dict get $feed_points $site] {
    lassign $point x y
    set found 0
    foreach strap [dict get $straps $net] {
      lassign $strap x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend shapes [list [expr {max($x0, $centre_x - $half_pad)}] [expr {max($y0, $centre_y - $half_pad)}] \
          [expr {min($x1, $centre_x + $half_pad)}] [expr {min($y1, $centre_y + $half_pad)}]]
        set found 1
      }
    }
    if {!$found} {
      error "feed point ([um $x], [um $y]) of bump $site lies on no $net strap"
    }
  }
  set shapes [lsort -unique $shapes]
  dict lappend ports $net [lsort -integer -index 0 [lsort -integer -index 1 $shapes]]
  puts "bump $site at ([um $centre_x], [um $centre_y]): $net, [llength $shapes] strap pieces"
}

# SIGNAL PINS
set signal_pins [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[dict exists $ports $name]} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $shapes] == 0} {
    error "port $name has no pin shape"
  }
  set use [expr {[[$bterm getNet] getSigType] == "CLOCK" ? "CLOCK" : "SIGNAL"}]
  dict set signal_pins $name [list [$bterm getIoType] $use [lsort $shapes]]
}

# ACCESS TO THE NOTCH PINS
# The floorplan ends the pins on the notch's edges 0.1 um inside the L, since a pin that touches
# the notch blockage breaks spacing. The obstruction of the pin's layer leaves a slot from each
# such pin to the edge, as wide as the pin and the layer's spacing on both sides, so that the
# chip's wire can reach it. Every other pin must touch the edge.
lassign [list [$die xMax] [$die yMax] [$notch xMin] [$notch yMin]] width height notch_x notch_y
set reach [expr {round(1.0 * $dbu)}]
set slots [dict create]
dict for {name pin} $signal_pins {
  foreach shape [lindex $pin 2] {
    lassign $shape layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] == "HORIZONTAL"}]
    set spacing [$layer getSpacing]
    if {$x0 == 0 || $y0 == 0 || ($y1 == $height && $x1 <= $notch_x) || ($x1 == $width && $y1 <= $notch_y)} {
      continue
    }
    if {$horizontal && $y0 >= $notch_y && $x1 < $notch_x && $notch_x - $x1 <= $reach} {
      dict lappend slots $layer_name [list west $x1 [expr {$y0 - $spacing}] $notch_x [expr {$y1 + $spacing}]]
    } elseif {!$horizontal && $x0 >= $notch_x && $y1 < $notch_y && $notch_y - $y1 <= $reach} {
      dict lappend slots $layer_name [list south [expr {$x0 - $spacing}] $y1 [expr {$x1 + $spacing}] $notch_y]
    } else {
      error "pin $name on $layer_name lies inside the outline at ([um $x0], [um $y0]) um, away from every edge"
    }
  }
}

# A strip along one edge of the notch without its slots, as rectangles. Slots are {side x0 y0 x1 y1}.
proc strip_without_slots {side slots strip_x0 strip_y0 strip_x1 strip_y1} {
  set axis [expr {$side == "west" ? 2 : 1}]
  set cursor [expr {$side == "west" ? $strip_y0 : $strip_x0}]
  set end [expr {$side == "west" ? $strip_y1 : $strip_x1}]
  set rects {}
  foreach slot [lsort -integer -index $axis $slots] {
    lassign $slot -> x0 y0 x1 y1
    set low [expr {$side == "west" ? $y0 : $x0}]
    set high [expr {$side == "west" ? $y1 : $x1}]
    if {$low > $cursor} {
      lappend rects [expr {$side == "west" ? [list $strip_x0 $cursor $strip_x1 $low] : [list $cursor $strip_y0 $low $strip_y1]}]
    }
    if {$side == "west" && $x0 > $strip_x0} {
      lappend rects [list $strip_x0 $y0 $x0 $y1]
    } elseif {$side == "south" && $y0 > $strip_y0} {
      lappend rects [list $x0 $strip_y0 $x1 $y0]
    }
    set cursor [expr {max($cursor, $high)}]
  }
  if {$cursor < $end} {
    lappend rects [expr {$side == "west" ? [list $strip_x0 $cursor $strip_x1 $end] : [list $cursor $strip_y0 $end $strip_y1]}]
  }
  return $rects
}

# OBSTRUCTIONS
# Every routing layer from M1 up to the highest one that carries a pin or a supply strap is
# obstructed over the whole L, less the slots.
dict for {name pin} $signal_pins {
  foreach shape [lindex $pin 2] {
    set top_level [expr {max($top_level, [[$tech findLayer [lindex $shape 0]] getRoutingLevel])}]
  }
}
set obstructions [dict create OVERLAP [list $polygon]]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] != "ROUTING" || $level < 1 || $level > $top_level} {
    continue
  }
  set layer_name [$layer getName]
  if {![dict exists $slots $layer_name]} {
    dict set obstructions $layer_name [list $polygon]
    continue
  }
  set west_slots [lsearch -all -inline -index 0 [dict get $slots $layer_name] west]
  set south_slots [lsearch -all -inline -index 0 [dict get $slots $layer_name] south]
  set west_cut [tcl::mathfunc::min $notch_x {*}[lmap slot $west_slots {lindex $slot 1}]]
  set south_cut [tcl::mathfunc::min $notch_y {*}[lmap slot $south_slots {lindex $slot 2}]]
  set rects [list [list 0 0 $width $south_cut] [list 0 $south_cut $notch_x $notch_y] [list 0 $notch_y $west_cut $height]]
  lappend rects {*}[strip_without_slots south $south_slots $notch_x $south_cut $width $notch_y]
  lappend rects {*}[strip_without_slots west $west_slots $west_cut $notch_y $notch_x $height]
  dict set obstructions $layer_name [lmap box $rects {
    if {[lindex $box 0] >= [lindex $box 2] || [lindex $box 1] >= [lindex $box 3]} continue
    rect $box
  }]
  puts "$layer_name: [llength [dict get $slots $layer_name]] slots to the notch"
}

# LEF
set lef [open $::env(HANDOFF_LEF) w]
puts $lef "# Generated by flow/handoff_lef.tcl (make handoff) from the final database"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO ptu"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN ptu 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [um $width] BY [um $height] ;"

foreach name [lsort [dict keys $signal_pins]] {
  lassign [dict get $signal_pins $name] direction use shapes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  foreach shape $shapes {
    puts $lef "      LAYER [lindex $shape 0] ;"
    puts $lef "        [rect [lrange $shape 1 end]]"
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

foreach {net use} {VDD POWER VDD_RC POWER VSS GROUND} {
  puts $lef "  PIN $net"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  foreach shapes [dict get $ports $net] {
    puts $lef "    PORT"
    puts $lef "      LAYER M9 ;"
    foreach shape $shapes {
      puts $lef "        [rect $shape]"
    }
    puts $lef "    END"
  }
  puts $lef "  END $net"
}

# The OVERLAP polygon gives placers the L, so the notch stays free for the compression engine.
puts $lef "  OBS"
dict for {layer_name shapes} $obstructions {
  puts $lef "    LAYER $layer_name ;"
  foreach shape $shapes {
    puts $lef "      $shape"
  }
}
puts $lef "  END"
puts $lef "END ptu"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

puts "LEF: [dict size $signal_pins] signal pins, [dict size $site_nets] bump sites,\
 obstructions on [join [dict keys $obstructions] {, }]"
exit
