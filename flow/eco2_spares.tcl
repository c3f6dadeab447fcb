source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] rc_domain.tcl]
source [file join [file dirname [info script]] clock_common.tcl]

# SETTINGS
set spare_reach 25.0                ;# um, Manhattan, from every register to a cluster of its domain
set spare_pitch 25.0
set spare_dense_pitch 12.5          ;# where fixes are likeliest
set spare_dense_modules {u_ctrl.u_regs. u_ctrl.u_axi. u_ctrl.u_rc_ctrl.}
set spare_storage_bits 64           ;# a register of this many bits or more is storage, at the plain pitch
set spare_plan_reach 23.0           ;# planning margin for legalization to spread a cluster
set spare_edge_band 3.0             ;# um inside each core edge, kept for port buffers and pin access
set spare_macro_clearance 3.0       ;# um beyond a macro's halo
set spare_leaf_reach 4.0            ;# um from a cluster's flops to the nearest sink of their leaf
set spare_hold_endpoints 200        ;# worst hold endpoints at the fast corner whose leaves are left alone
set spare_window_reach 6.0          ;# um from a planned point to the free stretch of row that takes its cluster
set spare_window_tracks 1           ;# M2 tracks (of six) that must be free of other nets along the stretch
set spare_window_row_cost 1.0       ;# um by which a window of one row more counts as further
set spare_window_far 20.0           ;# um to a window for a cluster with none nearer
set spare_window_keep 24.0          ;# um within which such a window keeps the registers that only it reaches

# Cluster contents: name token, cell, count
set spare_mix {
  flop  SDFHx1_ASAP7_75t_L    2
  inv   INVx2_ASAP7_75t_L     1
  inv   INVx2_ASAP7_75t_SL    1
  nand2 NAND2xp5_ASAP7_75t_L  2
  nand2 NAND2xp5_ASAP7_75t_SL 1
  nor2  NOR2xp33_ASAP7_75t_L  2
  nor2  NOR2xp33_ASAP7_75t_SL 1
  and2  AND2x2_ASAP7_75t_L    1
  aoi22 AOI22xp5_ASAP7_75t_L  1
  oai22 OAI22xp5_ASAP7_75t_L  1
  xnor2 XNOR2xp5_ASAP7_75t_L  1
  buf   BUFx4f_ASAP7_75t_L    1
  buf   BUFx4f_ASAP7_75t_SL   1
  delay HB4xp67_ASAP7_75t_L   1
  tie   TIELOx1_ASAP7_75t_L   1
}

read_db $::env(ECO_START)
set ::clock_tree_built 1
source $::env(PLACE_SDC)
source $platform/setRC.tcl
hook_extraction_rules
set_thread_count 8

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set rc_group [$block findGroup RC]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc save {name} {
  write_db $::results/$name.odb
  puts "saved $::results/$name.odb"
}

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
puts "start: [dict size $start_insts] cells"
remove_fillers

# GEOMETRY
# Clusters go on rows that hold logic: not in the notch (it has no rows), not near a macro, not in
# the band along the core edge, and in their own domain's part of the core.
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set rc_box_db [rc_region_box]
set rc_box [list [um [$rc_box_db xMin]] [um [$rc_box_db yMin]] [um [$rc_box_db xMax]] [um [$rc_box_db yMax]]]

# Row extents by row index
set row_height [um [[[lindex [$block getRows] 0] getBBox] dy]]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {round(([um [$box yMin]] - [um [$core yMin]]) / $row_height)}]
  dict lappend rows $index [list [um [$box xMin]] [um [$box xMax]]]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {$macro_halo + $spare_macro_clearance}]
    lappend macros [list [expr {[um [$box xMin]] - $margin}] [expr {[um [$box yMin]] - $margin}] \
      [expr {[um [$box xMax]] + $margin}] [expr {[um [$box yMax]] + $margin}]]
  }
}

proc in_box {x y box {margin 0.0}} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin}]
}

# A cluster needs about 7 um of row around its point. A cluster for registers that no such
# point reaches may stand closer to a row's end and to a macro's halo.
proc legal_point {x y domain {relaxed 0}} {
  global rows macros core_box rc_box spare_edge_band rc_region_gap spare_macro_clearance
  lassign $core_box x0 y0 x1 y1
  set row_margin [expr {$relaxed ? 1.0 : 4.0}]
  set clearance [expr {$relaxed ? $spare_macro_clearance : 0.0}]
  if {$x < $x0 + $spare_edge_band || $x > $x1 - $spare_edge_band || $y < $y0 + $spare_edge_band || $y > $y1 - $spare_edge_band} {
    return 0
  }
  set on_row 0
  set index [expr {int(floor(($y - $y0) / $::row_height))}]
  if {[dict exists $rows $index]} {
    foreach span [dict get $rows $index] {
      lassign $span rx0 rx1
      if {$x >= $rx0 + $row_margin && $x <= $rx1 - $row_margin} {
        set on_row 1
      }
    }
  }
  if {!$on_row} {
    return 0
  }
  foreach macro $macros {
    if {[in_box $x $y $macro -$clearance]} {
      return 0
    }
  }
  if {$domain == "VDD_RC"} {
    return [in_box $x $y $rc_box -2.0]
  }
  return [expr {![in_box $x $y $rc_box [expr {$rc_region_gap + 2.0}]]}]
}

# The nearest legal point within half a pitch, searched in rings of 0.5 um
proc snap {x y domain limit {relaxed 0}} {
  if {[legal_point $x $y $domain $relaxed]} {
    return [list $x $y]
  }
  for {set ring 0.5} {$ring <= $limit} {set ring [expr {$ring + 0.5}]} {
    set best {}
    for {set step -$ring} {$step <= $ring} {set step [expr {$step + 0.5}]} {
      foreach {dx dy} [list $step [expr {$ring - abs($step)}] $step [expr {abs($step) - $ring}]] {
        set px [expr {$x + $dx}]
        set py [expr {$y + $dy}]
        if {[legal_point $px $py $domain $relaxed]} {
          return [list $px $py]
        }
      }
    }
  }
  return {}
}

# REGISTERS
# Every standard-cell register by domain, and its clock as the constraints give it.
set registers {VDD {} VDD_RC {}}
set register_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set domain [expr {[$inst getGroup] == $rc_group ? "VDD_RC" : "VDD"}]
  dict lappend registers $domain [list [$inst getName] $x $y]
  set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
  if {[llength $clocks] == 1} {
    dict set register_clock [$inst getName] [get_name [lindex $clocks 0]]
  }
}
puts "registers: [llength [dict get $registers VDD]] always-on, [llength [dict get $registers VDD_RC]] in the RC region"

# Registers of the modules where the pitch halves
# Their control registers, that is: a register of spare_storage_bits or more is storage, such
# as the log and the queues, and keeps the plain pitch, since a fix changes the control around it.
proc register_base {name} {
  return [lindex [split [string map {\\ {}} $name] {[$}] 0]
}
set bits [dict create]
foreach domain {VDD VDD_RC} {
  foreach reg [dict get $registers $domain] {
    dict incr bits [register_base [lindex $reg 0]]
  }
}
set dense_registers {VDD {} VDD_RC {}}
foreach domain {VDD VDD_RC} {
  foreach reg [dict get $registers $domain] {
    set base [register_base [lindex $reg 0]]
    foreach prefix $spare_dense_modules {
      if {[string first $prefix $base] == 0 && [dict get $bits $base] < $spare_storage_bits} {
        dict lappend dense_registers $domain $reg
      }
    }
  }
}
puts "dense pitch around [llength [dict get $dense_registers VDD]] always-on and [llength [dict get $dense_registers VDD_RC]] RC registers of [join $spare_dense_modules {, }]"

# CLUSTER PLAN
# A square grid of the pitch reaches every point within the pitch (Manhattan). Grid points that
# fall on a macro or off the domain's rows move to the nearest legal point within half a pitch,
# and a point with no register of its domain in reach is dropped. The clamp column on the
# region's west edge and the always-on strip under the region get their own line of clusters.
# Registers still out of reach then get a cluster of their own, the furthest first.
proc distance {ax ay bx by} {
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Compares two lists of keys in order
proc key_before {a b} {
  foreach x $a y $b {
    if {$x < $y} {
      return 1
    } elseif {$x > $y} {
      return 0
    }
  }
  return 0
}

proc in_reach {x y points reach} {
  foreach point $points {
    if {[distance $x $y [lindex $point 0] [lindex $point 1]] <= $reach} {
      return 1
    }
  }
  return 0
}

set plan {}
proc plan_point {domain kind x y {limit 12.5} {apart 3.0} {relaxed 0}} {
  global plan
  set point [snap $x $y $domain $limit $relaxed]
  if {$point == {}} {
    return 0
  }
  lassign $point px py
  foreach entry $plan {
    lassign $entry other_domain - ox oy
    if {$other_domain == $domain && [distance $px $py $ox $oy] < $apart} {
      return 0
    }
  }
  lappend plan [list $domain $kind $px $py]
  return 1
}

lassign $core_box cx0 cy0 cx1 cy1
lassign $rc_box rx0 ry0 rx1 ry1
set counts [dict create]

# Clamp column and strip
for {set y [expr {$ry0 + $spare_pitch / 2.0}]} {$y < $ry1} {set y [expr {$y + $spare_pitch}]} {
  dict incr counts clamp_column [plan_point VDD clamp_column [expr {$rx0 - $rc_region_gap - 4.0}] $y]
}
for {set x [expr {$rx0 + $spare_pitch / 2.0}]} {$x < $rx1} {set x [expr {$x + $spare_pitch}]} {
  dict incr counts strip [plan_point VDD strip $x [expr {$ry0 - $rc_strip_height / 2.0}]]
}

# Plain grid
foreach domain {VDD VDD_RC} {
  set regs [dict get $registers $domain]
  for {set x [expr {$cx0 + $spare_pitch / 2.0}]} {$x < $cx1} {set x [expr {$x + $spare_pitch}]} {
    for {set y [expr {$cy0 + $spare_pitch / 2.0}]} {$y < $cy1} {set y [expr {$y + $spare_pitch}]} {
      if {$domain == "VDD_RC" && ![in_box $x $y $rc_box]} {
        continue
      }
      foreach reg $regs {
        if {[distance $x $y [lindex $reg 1] [lindex $reg 2]] <= $spare_plan_reach} {
          dict incr counts grid_$domain [plan_point $domain grid $x $y]
          break
        }
      }
    }
  }
}

# Dense grid: of the points of the half pitch, the one that brings most of the modules' control
# registers within the half pitch of a cluster is taken, until every such register has one.
foreach domain {VDD VDD_RC} {
  set uncovered {}
  foreach reg [dict get $dense_registers $domain] {
    lassign $reg name x y
    set points [lmap entry $plan {expr {[lindex $entry 0] == $domain ? [lrange $entry 2 3] : [continue]}}]
    if {![in_reach $x $y $points $spare_dense_pitch]} {
      lappend uncovered $reg
    }
  }
  set candidates {}
  for {set x [expr {$cx0 + $spare_dense_pitch / 2.0}]} {$x < $cx1} {set x [expr {$x + $spare_dense_pitch}]} {
    for {set y [expr {$cy0 + $spare_dense_pitch / 2.0}]} {$y < $cy1} {set y [expr {$y + $spare_dense_pitch}]} {
      if {[in_reach $x $y [lmap reg $uncovered {lrange $reg 1 2}] $spare_dense_pitch]} {
        set point [snap $x $y $domain [expr {$spare_dense_pitch / 2.0}]]
        if {$point != {}} {
          lappend candidates $point
        }
      }
    }
  }
  while {[llength $uncovered] > 0 && [llength $candidates] > 0} {
    set best {}
    set best_count 0
    foreach point $candidates {
      set count 0
      foreach reg $uncovered {
        if {[distance {*}$point [lindex $reg 1] [lindex $reg 2]] <= $spare_dense_pitch} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $point
        set best_count $count
      }
    }
    if {$best == {}} {
      break
    }
    dict incr counts dense_$domain [plan_point $domain dense {*}$best 0.0 1.0]
    set candidates [lsearch -all -inline -not -exact $candidates $best]
    set uncovered [lmap reg $uncovered {
      expr {[distance {*}$best [lindex $reg 1] [lindex $reg 2]] <= $spare_dense_pitch ? [continue] : $reg}
    }]
  }
  if {[llength $uncovered] > 0} {
    puts "plan: [llength $uncovered] control registers of $domain have no cluster within the half pitch"
  }
}

# Registers still out of reach, the furthest first
foreach domain {VDD VDD_RC} {
  set nearest [dict create]
  foreach reg [dict get $registers $domain] {
    lassign $reg name x y
    set best 1e9
    foreach entry $plan {
      lassign $entry other - px py
      if {$other == $domain} {
        set best [expr {min($best, [distance $x $y $px $py])}]
      }
    }
    dict set nearest $name [list $best $x $y]
  }
  while {1} {
    set worst {}
    set worst_distance $spare_plan_reach
    dict for {name entry} $nearest {
      if {[lindex $entry 0] > $worst_distance} {
        set worst_distance [lindex $entry 0]
        set worst $name
      }
    }
    if {$worst == {}} {
      break
    }
    lassign [dict get $nearest $worst] - x y
    if {![plan_point $domain fill $x $y $spare_plan_reach 1.0 1]} {
      puts "plan: no new cluster near $worst, whose nearest legal point has one; checked again after placement"
      dict set nearest $worst [list 0.0 $x $y]
      continue
    }
    dict incr counts fill_$domain
    lassign [lrange [lindex $plan end] 2 3] px py
    dict for {name entry} $nearest {
      lassign $entry best rx ry
      dict set nearest $name [list [expr {min($best, [distance $rx $ry $px $py])}] $rx $ry]
    }
  }
}
puts "plan: [llength $plan] clusters ([join [lmap {key value} $counts {string cat "$key $value"}] {, }])"

# CLUSTERS
# Each cluster's cells start side by side on its point, and legalization then puts them into the
# free sites nearby. Clusters of the RC region join its group now, so that legalization keeps
# them inside the fence.
set mix_width 0.0
foreach {type master count} $spare_mix {
  set mix_width [expr {$mix_width + $count * [um [[$db findMaster $master] getWidth]]}]
}
set clusters {}
set index 0
foreach entry $plan {
  lassign $entry domain kind x y
  incr index
  set cluster [format c%03d $index]
  set cells {}
  set left [expr {$x - $mix_width / 2.0}]
  set numbers [dict create]
  foreach {type master count} $spare_mix {
    set cell_master [$db findMaster $master]
    if {$cell_master == "NULL"} {
      error "no cell $master"
    }
    for {set n 0} {$n < $count} {incr n} {
      dict incr numbers $type
      set name spare_${cluster}_${type}_[dict get $numbers $type]
      set inst [odb::dbInst_create $block $cell_master $name]
      $inst setLocation [expr {round($left * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      set left [expr {$left + [um [$cell_master getWidth]]}]
      if {$domain == "VDD_RC"} {
        $rc_group addInst $inst
      }
      lappend cells $inst
    }
  }
  lappend clusters [list $cluster $domain $kind $cells]
}
puts "clusters: [llength $clusters] created, [expr {[llength $clusters] * [llength [lindex $clusters 0 3]]}] cells"
save eco2_1_created

# PLACEMENT
# A cluster whose cells are legalized one by one into the scattered free sites of several rows gets
# a tie net that crosses, and moves, many other nets (run eco2-02: clusters over nine rows or more
# moved 59 nets each, on average). Each cluster therefore goes side by side into a free stretch of
# row: the nearest legal one within spare_window_reach of its point that keeps at least
# spare_window_tracks of the row's six M2 tracks free of other nets along its length
# (scripts/spare_windows.py reads the start DEF). A cluster with no such stretch in reach is
# legalized into the free sites around its point. Every start cell is locked.
set points_file [open $results/eco2_points.txt w]
puts $points_file "# Planned cluster points in um, written by flow/eco2_spares.tcl"
foreach entry $plan {
  lassign $entry domain kind x y
  puts $points_file [format "%.3f %.3f" $x $y]
}
close $points_file

# The cells of a cluster in k rows: the mix in order, cut into k parts of about equal width
set site_width [um [[lindex [$block getRows] 0] getSpacing]]
set mix_cells {}
foreach {type master count} $spare_mix {
  for {set n 0} {$n < $count} {incr n} {
    lappend mix_cells [um [[$db findMaster $master] getWidth]]
  }
}
set part_of [dict create]
set part_widths {}
foreach k {1 2 3} {
  set target [expr {$mix_width / $k}]
  set part 0
  set filled 0.0
  set widths [lrepeat $k 0.0]
  set index 0
  foreach width $mix_cells {
    if {$filled > 0 && $filled + $width / 2.0 > $target && $part < $k - 1} {
      incr part
      set filled 0.0
    }
    dict set part_of $k $index $part
    set filled [expr {$filled + $width}]
    lset widths $part [expr {[lindex $widths $part] + $width}]
    incr index
  }
  lappend part_widths [format %.3f [expr {ceil([tcl::mathfunc::max {*}$widths] / $site_width - 1e-6) * $site_width}]]
}
set script_dir [file join [file dirname [file normalize [info script]]] .. scripts]
puts [exec python3 $script_dir/spare_windows.py $::env(ECO_START_DEF) $results/eco2_points.txt \
  --lef {*}[lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] --radius $spare_window_far \
  --widths {*}$part_widths --free-tracks $spare_window_tracks -o $results/eco2_windows.txt]
set windows [dict create]
set window_file [open $results/eco2_windows.txt]
foreach line [split [read $window_file] "\n"] {
  if {$line == "" || [string index $line 0] == "#"} {
    continue
  }
  lassign $line wx wy k free
  dict lappend windows [list [expr {int(floor($wx / 5.0))}] [expr {int(floor($wy / 5.0))}]] [list $wx $wy $k $free]
}
close $window_file

proc stretch_in_domain {x0 x1 y domain} {
  global rc_box rc_region_gap
  foreach x [list $x0 $x1] {
    if {$domain == "VDD_RC" && ![in_box $x $y $rc_box -0.5]} {
      return 0
    }
    if {$domain == "VDD" && [in_box $x $y $rc_box [expr {$rc_region_gap + 0.5}]]} {
      return 0
    }
  }
  return 1
}

# Each cluster in plan order takes the free window nearest its point, a row more counting as
# spare_window_row_cost um further; windows already taken are skipped. A window must keep the
# registers in must within spare_window_keep um of its centre.
proc find_window {px py domain reach must must_dense} {
  global windows part_widths row_height spare_window_row_cost taken_stretches spare_window_keep spare_dense_pitch
  set best {}
  set best_key {}
  set cells [expr {int(ceil(($reach + 3 * $row_height) / 5.0))}]
  for {set i [expr {int(floor($px / 5.0)) - $cells}]} {$i <= int(floor($px / 5.0)) + $cells} {incr i} {
    for {set j [expr {int(floor($py / 5.0)) - $cells}]} {$j <= int(floor($py / 5.0)) + $cells} {incr j} {
      if {![dict exists $windows [list $i $j]]} {
        continue
      }
      foreach window [dict get $windows [list $i $j]] {
        lassign $window wx wy k free
        set width [lindex $part_widths [expr {$k - 1}]]
        set centre_x [expr {$wx + $width / 2.0}]
        set centre_y [expr {$wy + $k * $row_height / 2.0}]
        set d [distance $centre_x $centre_y $px $py]
        if {$d > $reach} {
          continue
        }
        set key [list [expr {$d + ($k - 1) * $spare_window_row_cost}] [expr {-$free}]]
        if {$best != {} && ![key_before $key $best_key]} {
          continue
        }
        if {![legal_point $centre_x $centre_y $domain]} {
          continue
        }
        set fits 1
        foreach reg $must {
          if {[distance $centre_x $centre_y {*}$reg] > $spare_window_keep} {
            set fits 0
            break
          }
        }
        foreach reg $must_dense {
          if {!$fits || [distance $centre_x $centre_y {*}$reg] > $spare_dense_pitch} {
            set fits 0
            break
          }
        }
        for {set n 0} {$n < $k && $fits} {incr n} {
          set y [expr {$wy + $n * $row_height}]
          set fits [stretch_in_domain $wx [expr {$wx + $width}] [expr {$y + $row_height / 2.0}] $domain]
          set row_key [format %.3f $y]
          if {$fits && [dict exists $taken_stretches $row_key]} {
            foreach span [dict get $taken_stretches $row_key] {
              if {$wx < [lindex $span 1] && $wx + $width > [lindex $span 0]} {
                set fits 0
                break
              }
            }
          }
        }
        if {$fits} {
          set best $window
          set best_key $key
        }
      }
    }
  }
  return $best
}

proc take_window {window cells} {
  global part_widths row_height taken_stretches part_of block dbu windowed by_rows
  lassign $window wx wy k free
  dict incr by_rows $k
  set width [lindex $part_widths [expr {$k - 1}]]
  set lefts {}
  for {set n 0} {$n < $k} {incr n} {
    set y [expr {$wy + $n * $row_height}]
    dict lappend taken_stretches [format %.3f $y] [list $wx [expr {$wx + $width}]]
    lappend lefts [expr {round($wx * $dbu)}]
  }
  set index 0
  foreach inst $cells {
    set part [dict get $part_of $k $index]
    set y [expr {round(($wy + $part * $row_height) * $dbu)}]
    set orient R0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $y && [$box xMin] <= [lindex $lefts $part] && [$box xMax] > [lindex $lefts $part]} {
        set orient [$row getOrient]
        break
      }
    }
    $inst setOrient $orient
    $inst setLocation [lindex $lefts $part] $y
    lset lefts $part [expr {[lindex $lefts $part] + [[$inst getMaster] getWidth]}]
    dict set windowed [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    incr index
  }
  return [list [expr {$wx + $width / 2.0}] [expr {$wy + $k * $row_height / 2.0}]]
}

# The registers that only this cluster reaches, within spare_window_keep, and the control registers
# of the halved pitch that only it reaches within that pitch, must stay so from the window.
proc sole_registers {cluster domain px py} {
  global registers dense_registers where spare_window_keep spare_window_far spare_dense_pitch
  set result {}
  foreach {set keep} [list [dict get $registers $domain] $spare_window_keep [dict get $dense_registers $domain] $spare_dense_pitch] {
    set must {}
    foreach reg $set {
      lassign $reg name rx ry
      if {[distance $rx $ry $px $py] > $keep + $spare_window_far} {
        continue
      }
      set covered 0
      dict for {other place} $where {
        if {$other != $cluster && [lindex $place 0] == $domain && [distance $rx $ry {*}[lrange $place 1 2]] <= $keep} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend must [list $rx $ry]
      }
    }
    lappend result $must
  }
  return $result
}

set taken_stretches [dict create]
set windowed [dict create]
set by_rows [dict create 1 0 2 0 3 0]
set where [dict create]
foreach entry $clusters plan_entry $plan {
  lassign $entry cluster domain kind cells
  lassign $plan_entry - - px py
  dict set where $cluster [list $domain $px $py]
}
# First every cluster within spare_window_reach of its point, then one that found none may take a
# window further away.
set far_taken 0
foreach pass {near far} {
  foreach entry $clusters plan_entry $plan {
    lassign $entry cluster domain kind cells
    if {[dict exists $windowed [[lindex $cells 0] getName]]} {
      continue
    }
    lassign $plan_entry - - px py
    lassign [sole_registers $cluster $domain $px $py] must must_dense
    set window [find_window $px $py $domain [expr {$pass == "near" ? $spare_window_reach : $spare_window_far}] $must $must_dense]
    if {$window != {}} {
      dict set where $cluster [list $domain {*}[take_window $window $cells]]
      if {$pass == "far"} {
        incr far_taken
      }
    }
  }
}
puts "placement: clusters side by side in free stretches: [dict get $by_rows 1] in one row, [dict get $by_rows 2] in two,\
  [dict get $by_rows 3] in three ($far_taken further than $spare_window_reach um); the other [expr {[llength $clusters] - [dict get $by_rows 1] - [dict get $by_rows 2] - [dict get $by_rows 3]}] legalized around their point"
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name] && [dict get $start_insts $name] != [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0} {
  error "legalization moved $moved start cells"
}
set shifted 0
dict for {name place} $windowed {
  set inst [$block findInst $name]
  if {[list [$inst getLocation] [$inst getOrient]] != $place} {
    incr shifted
    if {$shifted <= 5} {
      puts "placement: legalization moved $name from $place to [list [$inst getLocation] [$inst getOrient]]"
    }
  }
}
puts "placement: $shifted spares in free stretches moved by legalization"

# Every RC spare inside the fence, every other one outside it
set outside 0
set inside 0
foreach entry $clusters {
  lassign $entry cluster domain kind cells
  foreach inst $cells {
    set in [inside_box $inst $rc_box_db]
    if {$domain == "VDD_RC" && (!$in || [$inst getGroup] != $rc_group)} {
      incr outside
    } elseif {$domain == "VDD" && ($in || [$inst getGroup] != "NULL")} {
      incr inside
    }
  }
}
if {$outside + $inside > 0} {
  error "$outside RC spares outside the fence, $inside always-on spares inside it"
}

# Cluster centres after legalization, their spread, and the reach of every register
set centres [dict create]
set spread 0.0
foreach entry $clusters {
  lassign $entry cluster domain kind cells
  set sx 0.0
  set sy 0.0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set sx [expr {$sx + [um $x]}]
    set sy [expr {$sy + [um $y]}]
  }
  set cx [expr {$sx / [llength $cells]}]
  set cy [expr {$sy / [llength $cells]}]
  dict set centres $cluster [list $domain $cx $cy]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set spread [expr {max($spread, [distance [um $x] [um $y] $cx $cy])}]
  }
}
set worst_reach 0.0
set out_of_reach 0
foreach domain {VDD VDD_RC} {
  set points {}
  dict for {cluster centre} $centres {
    if {[lindex $centre 0] == $domain} {
      lappend points [lrange $centre 1 2]
    }
  }
  foreach reg [dict get $registers $domain] {
    lassign $reg name x y
    set nearest 1e9
    foreach point $points {
      set nearest [expr {min($nearest, [distance $x $y {*}$point])}]
    }
    set worst_reach [expr {max($worst_reach, $nearest)}]
    if {$nearest > $spare_reach} {
      incr out_of_reach
      puts [format "out of reach: %s %.1f um from a cluster of %s" $name $nearest $domain]
    }
  }
}
set worst_dense 0.0
set dense_beyond 0
foreach domain {VDD VDD_RC} {
  set points {}
  dict for {cluster centre} $centres {
    if {[lindex $centre 0] == $domain} {
      lappend points [lrange $centre 1 2]
    }
  }
  foreach reg [dict get $dense_registers $domain] {
    lassign $reg name x y
    set nearest 1e9
    foreach point $points {
      set nearest [expr {min($nearest, [distance $x $y {*}$point])}]
    }
    set worst_dense [expr {max($worst_dense, $nearest)}]
    if {$nearest > $spare_dense_pitch} {
      incr dense_beyond
    }
  }
}
puts [format "placement: no start cell moved, largest move of a spare from its cluster centre %.1f um, every register within %.1f um of a cluster of its domain" \
  $spread $worst_reach]
puts [format "placement: control registers of the halved pitch within %.1f um of a cluster, %d of them beyond %.1f um" \
  $worst_dense $dense_beyond $spare_dense_pitch]
if {$out_of_reach > 0} {
  error "$out_of_reach registers are further than $spare_reach um from a cluster of their domain"
}
save eco2_2_placed

# CLOCK LEAVES
# A leaf is a clock net that drives register clock pins. A spare flop joins a leaf of its
# cluster's domain and of the clock that the registers around it use, never a leaf that drives a
# port register or one of the worst hold endpoints at the fast corner, and among the rest in
# reach the least loaded one, an ungated leaf first in the always-on domain. Both flops of a
# cluster take the same leaf.
set port_register_names [dict create]
foreach inst [port_registers $block] {
  dict set port_register_names [$inst getName] 1
}
hook_extract
set hold_names [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count $spare_hold_endpoints -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_property $path endpoint]
  dict set hold_names [get_full_name [get_cells -of_objects $pin]] 1
}
puts "leaves: [dict size $port_register_names] port registers and [dict size $hold_names] hold endpoints excluded"

set leaves [dict create]
foreach root {clk_core clk_axi} {
  set ungated [dict create]
  foreach net [clock_nets [[$block findBTerm $root] getNet] 0] {
    dict set ungated [$net getName] 1
  }
  foreach net [clock_nets [[$block findBTerm $root] getNet] 1] {
    set sinks {}
    set excluded 0
    set rc 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] == "CLK"} {
        lappend sinks $inst
        if {[dict exists $port_register_names [$inst getName]] || [dict exists $hold_names [$inst getName]]} {
          set excluded 1
        }
        if {[$inst getGroup] == $rc_group} {
          incr rc
        }
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set gated [expr {![dict exists $ungated [$net getName]]}]
    set domain [expr {$rc == [llength $sinks] ? "VDD_RC" : ($rc == 0 ? "VDD" : "mixed")}]
    set places [lmap inst $sinks {
      set box [$inst getBBox]
      list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }]
    dict set leaves [$net getName] [dict create net $net clock $root domain $domain gated $gated excluded $excluded \
      load [llength $sinks] places $places]
  }
}
puts "leaves: [dict size $leaves] clock leaves"

# The clock of a cluster: the one that most registers of its domain within reach use
proc cluster_clock {domain cx cy} {
  global registers register_clock spare_reach
  set votes [dict create clk_core 0 clk_axi 0]
  foreach reg [dict get $registers $domain] {
    lassign $reg name x y
    if {[distance $x $y $cx $cy] <= $spare_reach && [dict exists $register_clock $name]} {
      dict incr votes [dict get $register_clock $name]
    }
  }
  return [expr {[dict get $votes clk_axi] > [dict get $votes clk_core] ? "clk_axi" : "clk_core"}]
}

set spare_leaf [dict create]
set touched {}
set gated_taken 0
foreach entry $clusters {
  lassign $entry cluster domain kind cells
  lassign [dict get $centres $cluster] - cx cy
  set clock [cluster_clock $domain $cx $cy]
  # The leaf is sought around the flops, so that its new branch stays short: a long branch down
  # from the leaf's upper layers moves many of the nets that it crosses (run eco2-02: 1,880 um of
  # branches, median 10.8 um, moved about 1,100 other nets).
  set fx 0.0
  set fy 0.0
  set flops [lsearch -all -inline -glob [lmap inst $cells {$inst getName}] *_flop_*]
  foreach name $flops {
    set box [[$block findInst $name] getBBox]
    set fx [expr {$fx + [um [expr {([$box xMin] + [$box xMax]) / 2}]] / [llength $flops]}]
    set fy [expr {$fy + [um [expr {([$box yMin] + [$box yMax]) / 2}]] / [llength $flops]}]
  }
  # Where no leaf is in reach (the clamp column, beside a macro), the reach grows.
  # A clk_axi cluster whose leaves all drive port registers takes clk_core.
  set best {}
  set first_clock $clock
  foreach clock [lsort -unique [list $first_clock clk_core]] {
  foreach reach [lmap factor {1 2 4 8 16} {expr {$factor * $spare_leaf_reach}}] {
    set best_key {}
    dict for {name leaf} $leaves {
      if {[dict get $leaf domain] != $domain || [dict get $leaf clock] != $clock || [dict get $leaf excluded]} {
        continue
      }
      set nearest 1e9
      foreach place [dict get $leaf places] {
        set nearest [expr {min($nearest, [distance $fx $fy {*}$place])}]
      }
      if {$nearest > $reach} {
        continue
      }
      # Ungated leaves first in the always-on domain, then the fewest sinks, then the nearest
      set key [list [expr {$domain == "VDD" ? [dict get $leaf gated] : 0}] [dict get $leaf load] $nearest]
      if {$best == {} || [key_before $key $best_key]} {
        set best $name
        set best_key $key
      }
    }
    if {$best != {}} {
      break
    }
  }
    if {$best != {}} {
      break
    }
  }
  if {$clock != $first_clock} {
    puts "leaves: cluster $cluster takes a leaf of $clock, since every $first_clock leaf in reach is excluded"
  }
  if {$reach > $spare_leaf_reach && $best != {}} {
    puts [format "leaves: cluster %s takes %s, %.1f um away, since no leaf lies within %.1f um" $cluster $best [lindex $best_key 2] $spare_leaf_reach]
  }
  if {$best == {}} {
    error "cluster $cluster ($domain, $clock) has no clock leaf within $reach um"
  }
  set net [dict get $leaves $best net]
  foreach inst $cells {
    if {[string match *_flop_* [$inst getName]]} {
      [$inst findITerm CLK] connect $net
      dict set spare_leaf [$inst getName] $best
    }
  }
  dict set leaves $best load [expr {[dict get $leaves $best load] + 2}]
  if {[dict get $leaves $best gated]} {
    incr gated_taken
  }
  lappend touched $net
}
set touched [lsort -unique $touched]
puts "leaves: [llength $touched] leaves take the spare flops, $gated_taken of the clusters on a gated leaf"

# TIE NETS
# Every spare input, a flop's D, SI and SE included, goes to the cluster's tie-low net.
foreach entry $clusters {
  lassign $entry cluster domain kind cells
  set net [odb::dbNet_create $block spare_${cluster}_tielo]
  foreach inst $cells {
    if {[string match *_tie_* [$inst getName]]} {
      [$inst findITerm L] connect $net
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] != "CLK"} {
        $iterm connect $net
      }
    }
  }
  lappend touched $net
}
global_connect
rc_connect_supply $results/eco2_rc_supply.rpt

# SPARE LIST AND NETS TO ROUTE
set list [open $results/spares.txt w]
puts $list "# Spare cells of release 1.2, written by flow/eco2_spares.tcl: name cell x_um y_um domain clock_leaf cluster"
foreach entry $clusters {
  lassign $entry cluster domain kind cells
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set leaf [expr {[dict exists $spare_leaf [$inst getName]] ? [dict get $spare_leaf [$inst getName]] : "-"}]
    puts $list [format "%s %s %.3f %.3f %s %s %s" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] $domain $leaf $cluster]
  }
}
close $list
set plan_file [open $results/clusters.txt w]
puts $plan_file "# Spare clusters of release 1.2, written by flow/eco2_spares.tcl: cluster domain kind x_um y_um leaf"
foreach entry $clusters {
  lassign $entry cluster domain kind cells
  lassign [dict get $centres $cluster] - cx cy
  set flop [lsearch -inline -glob [lmap inst $cells {$inst getName}] *_flop_1]
  puts $plan_file [format "%s %s %s %.2f %.2f %s" $cluster $domain $kind $cx $cy [dict get $spare_leaf $flop]]
}
close $plan_file

set touched_file [open $results/eco2_touched.txt w]
foreach net $touched {
  puts $touched_file [$net getName]
}
close $touched_file
puts "routing: [llength $touched] nets to route ([llength $clusters] tie nets and the leaves)"
save eco2_3_connected
write_def $results/eco2_3_connected.def
exit
