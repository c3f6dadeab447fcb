source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] rc_domain.tcl]

read_db $::env(ECO_START)
set ::clock_tree_built 1
source $::env(PLACE_SDC)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
hook_extraction_rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count 8

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The database keeps brackets in names escaped, the netlists plain.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    set inst [[ord::get_db_block] findInst [escaped $name]]
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net == "NULL"} {
    set net [[ord::get_db_block] findNet [escaped $name]]
  }
  if {$net == "NULL"} {
    error "no net $name in the database"
  }
  return $net
}

proc save {name} {
  write_db $::results/$name.odb
  puts "saved $::results/$name.odb"
}

# Every net whose pins change is routed again at the end, clock leaves included.
set touched {}
proc touch {net} {
  if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    lappend ::touched $net
  }
}

# Cells and nets of the start, to tell the ECO's own from them
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "start: [dict size $start_insts] cells"

# PATCH
# scripts/eco_cones.py gives the cells of the changed registers' cones that the database lacks, with
# every pin's net: a net of the database by name, or a new one. New flops take the clock net of a
# sibling register that the patched netlist clocks with them, and the scan twin of their cell.
set patch [open $::env(ECO_PATCH)]
set records {}
while {[gets $patch line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] == ""} {
    continue
  }
  lappend records $line
}
close $patch

set new_nets [dict create]
proc patch_net {side name} {
  if {$side == "old"} {
    return [find_net $name]
  }
  if {![dict exists $::new_nets $name]} {
    dict set ::new_nets $name [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [dict get $::new_nets $name]
}

set new_cells {}
set new_flops {}
set siblings [dict create]
set old_cone {}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach record $records {
  switch [lindex $record 0] {
    cell {
      lassign $record - name master source pins
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst == "NULL"} {
        error "cannot create $name ($master)"
      }
      foreach {pin side net_name} $pins {
        set net [patch_net $side $net_name]
        [$inst findITerm $pin] connect $net
        touch $net
      }
      lappend new_cells $inst
    }
    flop {
      lassign $record - name master sibling_name output
      set sibling [find_inst $sibling_name]
      if {$sibling == "NULL"} {
        error "no sibling register $sibling_name in the database"
      }
      if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
        error "no scan twin for $master"
      }
      set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
      set flop [odb::dbInst_create $block $twin [escaped $name]]
      set clock [[$sibling findITerm CLK] getNet]
      [$flop findITerm CLK] connect $clock
      [$flop findITerm SE] connect [[$sibling findITerm SE] getNet]
      [$flop findITerm QN] connect [patch_net new $output]
      touch $clock
      touch [[$sibling findITerm SE] getNet]
      touch [patch_net new $output]
      lappend new_cells $flop
      lappend new_flops $flop
      dict set siblings [$flop getName] [$sibling getName]
      puts "new flop [$flop getName] ([$twin getName]) on [$clock getName] with [$sibling getName]"
    }
    data {
      lassign $record - name pin side net_name
      set register [find_inst $name]
      if {$register == "NULL"} {
        error "no register $name in the database"
      }
      set iterm [$register findITerm $pin]
      touch [$iterm getNet]
      $iterm disconnect
      set net [patch_net $side $net_name]
      $iterm connect $net
      touch $net
    }
    old_cone {
      lappend old_cone [lindex $record 1]
    }
    default {
      error "unread patch line: $record"
    }
  }
}
puts "patch: [llength $new_cells] cells, [llength $new_flops] of them flops, [dict size $new_nets] new nets"
save eco1_1_patch

# DEAD GATES
# Gates of the old cones that now drive nothing are removed, and their inputs may then die too.
set removed {}
set changed 1
while {$changed} {
  set changed 0
  foreach name $old_cone {
    set inst [find_inst $name]
    if {$inst == "NULL"} {
      continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net == "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    set changed 1
  }
}
set dead_nets 0
foreach net [lsort -unique $touched] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    incr dead_nets
  }
}
set touched [lmap net [lsort -unique $touched] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set net
}]
set removed_file [open $results/eco1_removed.txt w]
foreach name [lsort $removed] {
  puts $removed_file $name
}
close $removed_file
puts "dead gates: [llength $removed] removed, $dead_nets nets left without pins removed"
save eco1_2_swept

# PLACEMENT
# Fill is taken out and put back by the finish stage, where the same rows give the same fillers.
# Each new flop starts on its sibling register, and each new gate at the middle of the drivers
# of its inputs and the loads of its output, new ones included. Only drivers count on an input,
# because a register's output also runs to its scan successor, which can be far away.
# Legalization moves only the new cells: every start cell is locked meanwhile.
remove_fillers
proc connected_middle {inst places} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer == $inst || ([$iterm isInputSignal] && ![$other isOutputSignal])} {
        continue
      }
      if {[dict exists $places [$peer getName]]} {
        lassign [dict get $places [$peer getName]] px py
      } elseif {[$peer getPlacementStatus] != "NONE" && [$peer getPlacementStatus] != "UNPLACED"} {
        lassign [$peer getLocation] px py
      } else {
        continue
      }
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

set places [dict create]
foreach flop $new_flops {
  dict set places [$flop getName] [[find_inst [dict get $siblings [$flop getName]]] getLocation]
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    if {[lsearch -exact $new_flops $inst] >= 0} {
      continue
    }
    set middle [connected_middle $inst $places]
    if {$middle != {}} {
      dict set places [$inst getName] $middle
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $places [$inst getName]]} {
    error "new cell [$inst getName] has no placed neighbour"
  }
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "RC region adopts [rc_adopt_new_cells] cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name] && [lrange [dict get $start_insts $name] 0 1] != [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0} {
  error "legalization moved $moved start cells"
}
set displacement 0.0
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  lassign [$inst getLocation] lx ly
  set displacement [expr {max($displacement, (abs($lx - $x) + abs($ly - $y)) / double($dbu))}]
}
puts [format "placement: %d new cells placed, largest move from the middle %.2f um, no start cell moved" \
  [llength $new_cells] $displacement]
save eco1_3_placed

# SCAN
# Each new flop joins a different clk_core chain among the shortest, after the member nearest to
# it, so the chains stay within one flop of each other and never cross a domain. The chain list
# is then traced again from the database and must equal the old one with these insertions.
set chain_file [open $::env(ECO_CHAINS_IN)]
set chains [dict create]
set domains [dict create]
set chain_ends [dict create]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) domain (\S+) length (\d+) .* through (\S+)$} $line -> chain domain length end]} {
    dict set domains $chain $domain
    dict set chain_ends $chain $end
    dict set chains $chain {}
  } elseif {[string trim $line] != ""} {
    dict lappend chains $chain [string trim $line]
  }
}
close $chain_file

proc chain_length {chains chain} {
  return [llength [dict get $chains $chain]]
}

set expected $chains
set used {}
foreach flop $new_flops {
  set shortest {}
  set length 1e9
  dict for {chain members} $chains {
    if {[dict get $domains $chain] != "clk_core" || [lsearch $used $chain] >= 0} {
      continue
    }
    if {[llength $members] < $length} {
      set length [llength $members]
      set shortest [list $chain]
    } elseif {[llength $members] == $length} {
      lappend shortest $chain
    }
  }
  lassign [$flop getLocation] fx fy
  set best {}
  set best_distance 1e18
  foreach chain $shortest {
    set index 0
    foreach name [dict get $chains $chain] {
      lassign [[find_inst $name] getLocation] mx my
      set distance [expr {abs($mx - $fx) + abs($my - $fy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $chain $index]
      }
      incr index
    }
  }
  if {$best == {}} {
    error "no clk_core chain left for [$flop getName]"
  }
  # The flop goes in after the nearest member, or before it when that member ends the chain.
  lassign $best chain index
  set members [dict get $chains $chain]
  set member [find_inst [lindex $members $index]]
  set position [expr {$index + 1 < [llength $members] ? $index + 1 : $index}]
  set next_si [[find_inst [lindex $members $position]] findITerm SI]
  set link [$next_si getNet]
  touch $link
  $next_si disconnect
  [$flop findITerm SI] connect $link
  $next_si connect [[$flop findITerm QN] getNet]
  dict set expected $chain [linsert $members $position [$flop getName]]
  lappend used $chain
  puts [format "scan: %s joins chain %d at place %d, %s %.1f um away" [$flop getName] $chain $position [$member getName] \
    [expr {$best_distance / double($dbu)}]]
}

# Next chain element behind a net: the flop whose SI it reaches through buffers and inverters, or
# the scan-out port
proc chain_step {net chain} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] == "scan_out\[$chain\]"} {
        lappend found port
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] == "SI"} {
        lappend found $inst
      } elseif {[$iterm isInputSignal] && ([regexp {^(BUF|HB\d|INV)} $master] ||
                [string match "scan_clamp_*" [$inst getName]])} {
        set output [$inst findITerm Y]
        if {[$output getNet] != "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "chain $chain: [llength $found] elements behind net [$net getName]"
  }
  return [lindex $found 0]
}

set chain_file [open $results/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
  set members {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set element [chain_step $net $chain]
    if {$element == "port"} {
      break
    }
    lappend members [$element getName]
    set net [[$element findITerm QN] getNet]
  }
  if {$members != [dict get $expected $chain]} {
    error "chain $chain traced from the database differs from the chain list with the new flops"
  }
  puts $chain_file "chain $chain domain [dict get $domains $chain] length [llength $members] from scan_in\[$chain\] to scan_out\[$chain\] through [dict get $chain_ends $chain]"
  foreach name $members {
    puts $chain_file "  $name"
  }
}
close $chain_file
puts "scan chains written again to $results/scan_chains.txt"

# NETS TO ROUTE
# The touched nets lose their wires. The routing stage routes them with every other net held.
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set touched_file [open $results/eco1_touched.txt w]
foreach net $touched {
  puts $touched_file [$net getName]
}
close $touched_file
set new_file [open $results/eco1_new_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    puts $new_file [$inst getName]
  }
}
close $new_file
puts "routing: [llength $touched] nets to route again"
save eco1_4_scan
write_def $results/eco1_4_scan.def
exit
