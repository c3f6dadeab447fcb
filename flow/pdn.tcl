source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] rc_domain.tcl]

read_db $results/floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
# The region rule makes VDD_RC a supply net but joins no pin; rc_connect_supply moves the
# region's cells, taps included, onto it and counts them.
add_global_connection -net VDD_RC -pin_pattern {^VDD$} -region RC -power
global_connect
rc_connect_supply $results/pdn_rc_supply.rpt

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name RC -region RC -power VDD_RC -ground VSS

# GRIDS
# The always-on grid and the RC region's own grid have the same layers and pitches, so the
# VSS straps of both lie on the same lines and are joined across the region edge below.
# M3 and M4 carry no straps: their tracks are needed for pin access and the macro pins.
set region_box [rc_region_box]
set rc_x0 [expr {[$region_box xMin] / double($dbu)}]
set rc_y0 [expr {[$region_box yMin] / double($dbu)}]
set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set mesh_pitch [expr {2 * ($mesh_width + $mesh_spacing)}]

# Offsets count from each grid's own corner, so the region's are shifted to fall on the
# always-on grid's lines.
proc line_offset {offset pitch from to} {
  set value [expr {fmod($from + $offset - $to, $pitch)}]
  return [expr {$value < 0 ? $value + $pitch : $value}]
}

foreach {grid domain x0 y0} [list core CORE $core_x0 $core_y0 rc RC $rc_x0 $rc_y0] {
  define_pdn_grid -name $grid -voltage_domains $domain -pins M9
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [line_offset 0.3 5.4 $core_x0 $x0]
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset [line_offset 0.513 5.4 $core_y0 $y0]
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset [line_offset 1.0 10.8 $core_x0 $x0]
  add_pdn_stripe -grid $grid -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset [line_offset 1.0 $mesh_pitch $core_y0 $y0]
  add_pdn_stripe -grid $grid -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset [line_offset 1.0 $mesh_pitch $core_x0 $x0]
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  # The default V6 and V8 arrays break cut spacing; these pitches keep it.
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

set page_buffers {}
foreach inst [[$block findGroup RC] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend page_buffers [string map {\\ \\\\ [ \\[ ] \\] . \\.} [$inst getName]]
  }
}
define_pdn_grid -name rc_macros -voltage_domains RC -macro -instances $page_buffers -halo 1.0
add_pdn_connect -grid rc_macros -layers {M4 M5}
define_pdn_grid -name core_macros -voltage_domains CORE -macro -default -halo 1.0
add_pdn_connect -grid core_macros -layers {M4 M5}

pdngen

# VDD OVER THE RC REGION
source [file join [file dirname [info script]] pdn_rc_vdd.tcl]

# VSS ACROSS THE REGION EDGE
# The two grids stop short of each other. Where a VSS strap of one continues as a VSS strap of
# the other on the same line, the gap between them is filled on M8 and M9.
set vss [$block findNet VSS]
set bridge [odb::dbSWire_create $vss ROUTED]
set bridges 0
foreach layer_name {M8 M9} {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] == "HORIZONTAL"}]
  set lines [dict create]
  foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] != $layer || [$box isVia]} {
        continue
      }
      if {$horizontal} {
        dict lappend lines "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
      } else {
        dict lappend lines "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
      }
    }
  }
  dict for {across pieces} $lines {
    set pieces [lsort -integer -index 0 $pieces]
    for {set i 1} {$i < [llength $pieces]} {incr i} {
      set from [lindex $pieces [expr {$i - 1}] 1]
      set to [lindex $pieces $i 0]
      if {$to > $from && $to - $from < 5 * $dbu} {
        lassign $across low high
        if {$horizontal} {
          odb::dbSBox_create $bridge $layer $from $low $to $high STRIPE
        } else {
          odb::dbSBox_create $bridge $layer $low $from $high $to STRIPE
        }
        incr bridges
      }
    }
  }
}
puts "VSS bridges across the region edge: $bridges"

foreach net {VDD VDD_RC VSS} {
  check_power_grid -net $net -floorplanning -error_file $results/pdn_$net.rpt
}

# BUMPS
# Sites lie on the bump pitch from the first site in from the die's lower-left corner. The notch
# has none. The sites whose pads lie over the RC region alternate VDD_RC and VSS, the others
# VDD and VSS, each as a checkerboard.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set notch_box [[lindex [$block getBlockages] 0] getBBox]
set half_pad [expr {$bump_pad / 2}]
set region [list [expr {[$region_box xMin] / double($dbu)}] [expr {[$region_box yMin] / double($dbu)}] \
  [expr {[$region_box xMax] / double($dbu)}] [expr {[$region_box yMax] / double($dbu)}]]

set m9 [$tech findLayer M9]
set straps [dict create]
foreach net_name {VDD VDD_RC VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] == $m9} {
        dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set bumps [open $results/bumps.csv w]
puts $bumps "site,net,x,y"
set sources [dict create VDD {} VDD_RC {} VSS {}]
set column 0
for {set x $bump_offset} {$x + $half_pad <= $die_width} {set x [expr {$x + $bump_pitch}]} {
  set row 0
  for {set y $bump_offset} {$y + $half_pad <= $die_height} {set y [expr {$y + $bump_pitch}]} {
    set site "$column.$row"
    set in_notch [expr {$x + $half_pad > [$notch_box xMin] / double($dbu) && $y + $half_pad > [$notch_box yMin] / double($dbu)}]
    set over_region [expr {$x - $half_pad >= [lindex $region 0] && $x + $half_pad <= [lindex $region 2] &&
                           $y - $half_pad >= [lindex $region 1] && $y + $half_pad <= [lindex $region 3]}]
    incr row
    if {$in_notch} {
      continue
    }
    if {$over_region} {
      set net [expr {($column + $row) % 2 ? "VDD_RC" : "VSS"}]
    } else {
      set net [expr {($column + $row) % 2 ? "VDD" : "VSS"}]
    }

    # Feed points on each strap of the net under the pad, at its centre line.
    set points 0
    foreach strap [dict get $straps $net] {
      lassign $strap x0 y0 x1 y1
      set strap_x [expr {($x0 + $x1) / 2.0 / $dbu}]
      if {$strap_x < $x - $half_pad || $strap_x > $x + $half_pad} {
        continue
      }
      foreach dy {-6.0 -3.0 0.0 3.0 6.0} {
        set point_y [expr {$y + $dy}]
        if {$point_y * $dbu >= $y0 && $point_y * $dbu <= $y1} {
          puts $bumps [format "%s,%s,%.3f,%.3f" $site $net $strap_x $point_y]
          dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          incr points
        }
      }
    }
    puts [format "bump %s at (%.1f, %.1f): %s, %d feed points" $site $x $y $net $points]
    if {$points == 0} {
      error "bump $site has no $net strap under its pad"
    }
  }
  incr column
}
close $bumps

set toml [open $results/power_sources.toml w]
puts $toml "\[power\]"
foreach net {VDD VDD_RC VSS} {
  puts $toml "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $toml

write_db $results/pdn.odb
write_def $results/pdn.def
exit
