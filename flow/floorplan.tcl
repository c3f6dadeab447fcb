source [file join [file dirname [info script]] common.tcl]

read_verilog $::env(PLACE_NETLIST)
link_design ptu

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# SCAN FLOPS
# Each plain flop becomes its scan twin (SDFH for rising, SDFL for falling edges) under the
# same name. The twins have only QN, as the plain flops had, so data keeps its polarity.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net != "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped swapped"

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the clock gates that it infers. Each one is joined to scan_en,
# so that every gated clock runs in shift, and a tie cell left driving nothing goes.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net == $scan_enable} {
    continue
  }
  set driver ""
  if {$net != "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$net != "NULL" && ($driver == "" || ![string match TIE* [[$driver getMaster] getName]])} {
    if {[llength [$net getBTerms]] == 0} {
      error "clock gate [$inst getName] has its test enable on [$net getName]"
    }
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined
  if {$driver != "" && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
puts "clock gates: $joined test enables joined to scan_en"

# CELL AREA
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "cells %.1f um2, macros %.1f um2 (%d)" $cell_area $macro_area [llength $macros]]

# OUTLINE
# The core is the die less the margin, with the northeast quarter of the die notched out:
# area = (W - 2m)(H - 2m) - (W/2 - m)(H/2 - m), which for W = 1.5 H is 1.125 H^2 - 3.75 m H + 3 m^2.
set core_area_target [expr {($cell_area + $macro_area) / $core_utilization}]
set m $core_margin
set a [expr {0.75 * $die_aspect}]
set b [expr {-($die_aspect + 1.0) * 1.5 * $m}]
set c [expr {3.0 * $m * $m - $core_area_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Even row and site counts put the notch corner on the placement grid.
set row_count [expr {2 * int(ceil(($die_height - 2 * $m) / $row_height / 2.0))}]
set site_count [expr {2 * int(round(($die_aspect * ($row_count * $row_height + 2 * $m) - 2 * $m) / $site_width / 2.0))}]
set core_llx $m
set core_lly $m
set core_urx [expr {$m + $site_count * $site_width}]
set core_ury [expr {$m + $row_count * $row_height}]
set die_width [expr {$core_urx + $m}]
set die_height [expr {$core_ury + $m}]
set notch_x [expr {$m + $site_count / 2 * $site_width}]
set notch_y [expr {$m + $row_count / 2 * $row_height}]
set l_core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly) - ($core_urx - $notch_x) * ($core_ury - $notch_y)}]
puts [format "die %.3f x %.3f um, notch from (%.3f, %.3f), L core %.1f um2" $die_width $die_height $notch_x $notch_y $l_core_area]

# RC REGION
# The region runs from the always-on strip up to the notch and in from the east core edge. It is
# wide enough for the engine and for the whole pads of the two easternmost bump columns.
set rc_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string first "$rc_instance." [$inst getName]] == 0 && ![$master isBlock]} {
    set rc_cell_area [expr {$rc_cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set macro_width [expr {[[[ord::get_db] findMaster $macro_master] getWidth] / double($dbu)}]
set macro_height [expr {[[[ord::get_db] findMaster $macro_master] getHeight] / double($dbu)}]

# The always-on strip gives way to the page buffers, to 60% of its planned height at most.
set rc_y1 $notch_y
set strip [expr {min($rc_strip_height, $rc_y1 - $macro_height - $macro_halo - $core_lly)}]
if {$strip < 0.6 * $rc_strip_height} {
  error [format "only %.2f um left for the always-on strip below the RC region" $strip]
}
set rc_y0 [expr {$core_lly + floor($strip / $row_height) * $row_height}]

set rc_width [expr {2 * $macro_width + $page_buffer_channel + $rc_cell_area / $rc_region_density / ($rc_y1 - $rc_y0)}]
set bump_columns {}
for {set x $bump_offset} {$x < $die_width - $bump_pad / 2} {set x [expr {$x + $bump_pitch}]} {
  lappend bump_columns $x
}
set second_column [lindex $bump_columns end-1]
set rc_width [expr {max($rc_width, $core_urx - ($second_column - $bump_pad / 2 - $macro_halo))}]
set rc_x0 [expr {$core_llx + floor(($core_urx - $rc_width - $core_llx) / $site_width) * $site_width}]
set rc_x1 $core_urx
puts [format "RC region (%.3f %.3f) to (%.3f %.3f), engine cells %.1f um2, always-on strip %.2f um" $rc_x0 $rc_y0 $rc_x1 $rc_y1 $rc_cell_area [expr {$rc_y0 - $core_lly}]]
if {$rc_x0 < $notch_x + 30.0} {
  error "RC region reaches within 30 um of the inner corner"
}

# DIE, CORE AND ROWS
# The region box reaches 0.7 um below its first row, so that the bottom rail of that row lies
# inside the region's grid and keeps its vias.
create_voltage_domain RC -area [list $rc_x0 [expr {$rc_y0 - 0.7}] $rc_x1 $rc_y1]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] -site [$site getName] -gap $rc_region_gap
source $platform/openRoad/make_tracks.tcl

foreach region [$block getRegions] {
  if {[$region getName] == "RC"} {
    break
  }
}
$region setRegionType EXCLUSIVE
set rc_group [$block findGroup RC]
foreach inst [$block getInsts] {
  if {[string first "$rc_instance." [$inst getName]] == 0} {
    $rc_group addInst $inst
  }
}
puts "RC group: [llength [$rc_group getInsts]] instances"

# NOTCH
# Rows stop at the notch, which is kept free of cells and of wires on every layer.
set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
# The rows just below the notch go too, east of the corner, since their top rail would lie
# half inside the blockage and the grid drops it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] >= [lindex $notch 1] && [$box xMax] > [lindex $notch 0]} {
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set x [$box xMin]
    set y [$box yMin]
    set sites [expr {([lindex $notch 0] - $x) / [$row_site getWidth]}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL $sites [$row_site getWidth]
    }
  }
}
odb::dbBlockage_create $block {*}$notch
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$notch
}

# MACROS
# Each bank is a pair of ways facing each other across its logic channel: way 0 is flipped
# (FN) so that its west-edge pins face east, way 1 is unflipped (N). Banks 0 and 1 stand
# along the north core edge west of the notch, banks 2 and 3 along the south edge.
set bank_width [expr {2 * $macro_width + $bank_channel}]
set arm_free [expr {$notch_x - $core_llx - 2 * $bank_width}]
if {$arm_free < 4 * $macro_halo} {
  error "the west arm is too narrow for two banks"
}
# The south row stands half a bank east of the north row, so that no two channels open into the
# middle band at the same place. With the rows aligned, the logic of a north and a south bank met
# in the band at each channel mouth and asked for up to 147% of what routing can fill. Bank 3
# then reaches under the inner corner, and the dram_tr pins stand east of it.
set bank_x(0) [expr {$core_llx + 0.25 * $arm_free}]
set bank_x(1) [expr {$bank_x(0) + $bank_width + 0.5 * $arm_free}]
set bank_x(2) [expr {$bank_x(0) + 0.5 * $bank_width + 0.25 * $arm_free}]
set bank_x(3) [expr {$bank_x(1) + 0.5 * $bank_width + 0.25 * $arm_free}]
if {$bank_x(3) + $bank_width + 30.0 > $rc_x0} {
  error "bank 3 leaves less than 30 um for the dram_tr pins"
}
set north_y [expr {$core_lly + floor(($core_ury - $macro_height - $core_lly) / $row_height) * $row_height}]
set south_y $core_lly

proc snap_x {x} {
  global core_llx site_width
  return [expr {$core_llx + round(($x - $core_llx) / $site_width) * $site_width}]
}

set page_buffers {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {bank\\?\[(\d)\\?\].*u_way\\?\[?(\d)} $name -> bank way]} {
    set y [expr {$bank < 2 ? $north_y : $south_y}]
    if {$way == 0} {
      place_macro -macro_name $name -location [list [snap_x $bank_x($bank)] $y] -orientation MY -exact
    } else {
      place_macro -macro_name $name -location [list [snap_x [expr {$bank_x($bank) + $macro_width + $bank_channel}]] $y] -orientation R0 -exact
    }
  } elseif {[string first "$rc_instance." $name] == 0} {
    lappend page_buffers $inst
  } else {
    error "macro $name has no place in the floorplan"
  }
}

# The two page buffers stand side by side at the east end of the region, both unflipped, so that
# the engine west of them meets the always-on clamps and the DRAM port without crossing a macro.
# Only the eastern buffer's own nets cross the western buffer, on M5 to M7.
if {[llength $page_buffers] != 2} {
  error "expected two page buffers, found [llength $page_buffers]"
}
set buffer_y [expr {$core_lly + floor(($rc_y1 - $macro_height - $core_lly) / $row_height) * $row_height}]
set page_buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $page_buffers]
set east_x [snap_x [expr {$rc_x1 - $macro_width}]]
set west_x [snap_x [expr {$east_x - $page_buffer_channel - $macro_width}]]
place_macro -macro_name [[lindex $page_buffers 0] getName] -location [list $west_x $buffer_y] -orientation R0 -exact
place_macro -macro_name [[lindex $page_buffers 1] getName] -location [list $east_x $buffer_y] -orientation R0 -exact

# MACRO PINS ON TRACKS
# The SRAM pins are 24 nm squares on M4, which the router reaches only on an M4 track. A macro
# whose pins fall between tracks moves to the nearer track that keeps it inside the core, before
# the grid and the placement are built around it.
set track_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [lrange [$track_grid getGridY] 0 1] track_origin next_track
set track_pitch [expr {$next_track - $track_origin}]
set core [$block getCoreArea]
foreach inst $macros {
  set pin [[$inst findITerm clk] getBBox]
  set offset [expr {(([$pin yMin] + [$pin yMax]) / 2 - $track_origin) % $track_pitch}]
  if {$offset == 0} {
    continue
  }
  set box [$inst getBBox]
  set moves [lsort -integer -command {apply {{a b} {expr {abs($a) - abs($b)}}}} [list [expr {-$offset}] [expr {$track_pitch - $offset}]]]
  foreach move $moves {
    if {[$box yMin] + $move >= [$core yMin] && [$box yMax] + $move <= [$core yMax]} {
      break
    }
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $move}]
  puts [format "macro %s moved by %.3f um onto the M4 tracks" [$inst getName] [expr {$move / double($dbu)}]]
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# TAPS
# Rows are cut around the macros by the halo. Taps stand at the row ends and every tap
# distance, including the short rows beside the macros.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
set region_box [lindex [$region getBoundaries] 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "CORE_WELLTAP" && [$inst getGroup] == "NULL"} {
    set box [$inst getBBox]
    if {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax] &&
        [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]} {
      $rc_group addInst $inst
    }
  }
}

# MIDDLE BAND
set band_y0 [expr {$south_y + $macro_height + $macro_halo}]
set band_y1 [expr {$north_y - $macro_halo}]
set band [expr {$band_y1 - $band_y0}]
set tracks {}
foreach layer {M2 M4 M6} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set count 0
  foreach y [$grid getGridY] {
    if {$y >= $band_y0 * $dbu && $y < $band_y1 * $dbu} {
      incr count
    }
  }
  lappend tracks "$layer $count"
}
puts [format "middle band: %.2f um between the macro rows, horizontal tracks %s" $band [join $tracks ", "]]

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]] && [[$bterm getNet] getSigType] == "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# PINS
# Every signal pin takes the shape that the committed abstract (views/ptu.lef) gives it, so a new
# layout keeps the chip's slot, pins and routes to them as they are.
set pin_lef [open views/ptu.lef]
set pin_shapes [dict create]
set pin_name ""
while {[gets $pin_lef line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set pin_name [lindex $words 1]; set pin_layer "" }
    USE { if {[lindex $words 1] ni {SIGNAL CLOCK}} { set pin_name "" } }
    LAYER { set pin_layer [lindex $words 1] }
    RECT {
      if {$pin_name ne ""} {
        dict lappend pin_shapes $pin_name [list $pin_layer {*}[lrange $words 1 4]]
      }
    }
    END { if {[lindex $words 1] eq $pin_name} { set pin_name "" } }
  }
}
close $pin_lef

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set missing [list]
foreach name [port_names .] {
  if {![dict exists $pin_shapes $name]} {
    lappend missing $name
    continue
  }
  set bpin [odb::dbBPin_create [$block findBTerm $name]]
  foreach shape [dict get $pin_shapes $name] {
    lassign $shape layer x1 y1 x2 y2
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  }
  $bpin setPlacementStatus FIRM
}
if {[llength $missing] > 0} {
  error "[llength $missing] ports have no pin in views/ptu.lef: [lrange $missing 0 9]"
}
if {[dict size $pin_shapes] != [llength [port_names .]]} {
  error "views/ptu.lef has [dict size $pin_shapes] signal and clock pins, the netlist [llength [port_names .]] ports"
}
puts "pins: [dict size $pin_shapes] placed from views/ptu.lef"

# RESULTS
set report [open $results/floorplan.rpt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f %.3f %.3f" $core_llx $core_lly $core_urx $core_ury]
puts $report [format "notch_corner_um %.3f %.3f" $notch_x $notch_y]
puts $report [format "l_core_area_um2 %.1f" $l_core_area]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $l_core_area}]]
puts $report [format "middle_band_um %.2f" $band]
puts $report "middle_band_tracks [join $tracks {, }]"
puts $report [format "rc_region_um %.3f %.3f %.3f %.3f" $rc_x0 $rc_y0 $rc_x1 $rc_y1]
puts $report [format "always_on_strip_um %.2f" [expr {$rc_y0 - $core_lly}]]
close $report

write_db $results/floorplan.odb
write_def $results/floorplan.def
exit
