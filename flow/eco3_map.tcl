source [file join [file dirname [info script]] corners.tcl]

# SETTINGS
set spare_reach 25.0                ;# um, Manhattan, from a spare to the middle of what it connects

read_db $::env(ECO3_START)
set ::clock_tree_built 1
source $::env(PLACE_SDC)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count 4

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# The database keeps brackets in names escaped, the netlists plain.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    set inst [[ord::get_db_block] findInst [escaped $name]]
  }
  if {$inst == "NULL"} {
    error "no cell $name in the database"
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

set touched {}
proc touch {net} {
  if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    lappend ::touched $net
  }
}

proc read_lines {file} {
  set channel [open $file]
  set lines {}
  while {[gets $channel line] >= 0} {
    if {![string match "#*" $line] && [string trim $line] != ""} {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}

# Every cell of the start with its place, orientation and master; the change may alter none of them.
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "start: [dict size $start_insts] cells"

# SPARES
# The spare list of 1.2 gives each spare's cluster, domain and clock leaf. A spare is free while its
# inputs are on its cluster's tie-low net.
set spares [dict create]
foreach line [read_lines $::env(ECO3_SPARES)] {
  lassign $line name cell x y domain leaf cluster
  regexp {^spare_c\d+_(\w+)_\d+$} $name -> type
  if {$type == "tie"} {
    continue
  }
  set inst [find_inst $name]
  set tie [find_net spare_${cluster}_tielo]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] != "CLK" && [$iterm getNet] != $tie} {
      error "spare $name has input [[$iterm getMTerm] getName] off its tie net"
    }
  }
  lassign [$inst getLocation] ix iy
  dict set spares $name [list $type $cell [um $ix] [um $iy] $domain $leaf $cluster]
}
puts "spares: [dict size $spares] in the list"

# Spare type of a kit cell, as the spare names spell it
proc spare_type {master} {
  foreach {pattern type} {
    {^INVx}    inv
    {^NAND2x}  nand2
    {^NOR2x}   nor2
    {^AND2x}   and2
    {^AOI22x}  aoi22
    {^OAI22x}  oai22
    {^XNOR2x}  xnor2
    {^BUFx}    buf
    {^HB4x}    delay
    {^DFFHQNx} flop
  } {
    if {[regexp $pattern $master]} {
      return $type
    }
  }
  error "no spare type serves $master"
}

# PATCH
set cells {}
set flops {}
set data {}
set old_cone {}
set element_weights [dict create]
set element_anchors [dict create]
foreach record [read_lines $::env(ECO3_PATCH)] {
  switch [lindex $record 0] {
    cell {
      lappend cells [lrange $record 1 end]
    }
    flop {
      lappend flops [lrange $record 1 end]
    }
    data {
      lappend data [lrange $record 1 end]
    }
    old_cone {
      lappend old_cone [lindex $record 1]
    }
    weight {
      dict set element_weights [lindex $record 1] [lindex $record 2]
    }
    anchor {
      dict set element_anchors [lindex $record 1] [lindex $record 2]
    }
    default {
      error "unread patch line: $record"
    }
  }
}
puts "patch: [llength $cells] gates, [llength $flops] flops, [llength $data] data pins"

# Cells named in ECO3_SLVT take an SLVT spare, where their paths need it.
set slvt_wanted [dict create]
if {[info exists ::env(ECO3_SLVT)]} {
  foreach name $::env(ECO3_SLVT) {
    dict set slvt_wanted $name 1
  }
}

# CONNECTIONS OF THE PATCH
# Every patch cell and flop is an element; each pin names a net of the database ("old") or of the
# patch ("new"). A new net is driven by one element and read by others and by register data pins.
set elements [dict create]
foreach entry $cells {
  lassign $entry name master source pins
  dict set elements $name [dict create type [spare_type $master] master $master pins $pins]
}
foreach entry $flops {
  lassign $entry register master sibling output
  dict set elements $register [dict create type flop master $master sibling $sibling pins [list QN new $output]]
}
foreach entry $data {
  lassign $entry register pin side net
  if {[dict exists $elements $register]} {
    dict set elements $register pins [concat [dict get $elements $register pins] [list $pin $side $net]]
  }
}
set new_driver [dict create]
set new_readers [dict create]
dict for {name element} $elements {
  foreach {pin side net} [dict get $element pins] {
    if {$side != "new"} {
      continue
    }
    if {$pin in {Y QN}} {
      dict set new_driver $net $name
    } else {
      dict lappend new_readers $net $name
    }
  }
}
set register_loads [dict create]
foreach entry $data {
  lassign $entry register pin side net
  if {![dict exists $elements $register]} {
    lassign [[find_inst $register] getLocation] x y
    dict lappend register_loads $net [list [um $x] [um $y]]
  }
}

# Places that an element connects to: the driver of each input net, the loads of its output, and
# for the new nets the places of the other elements, once known. Only the driver counts on an old
# net, because a register's output also runs to its scan successor, which can be far away.
proc old_places {net input} {
  set places {}
  foreach iterm [$net getITerms] {
    if {$input != [$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend places [list [um $x] [um $y]]
  }
  return $places
}

proc element_places {name places} {
  set points {}
  set element [dict get $::elements $name]
  foreach {pin side net} [dict get $element pins] {
    set output [expr {$pin in {Y QN}}]
    if {$side == "old"} {
      set points [concat $points [old_places [find_net $net] [expr {!$output}]]]
      continue
    }
    # A new net's points count five times, as in the improvement below
    if {$output} {
      foreach reader [expr {[dict exists $::new_readers $net] ? [dict get $::new_readers $net] : {}}] {
        if {[dict exists $places $reader]} {
          lappend points {*}[lrepeat 5 [dict get $places $reader]]
        }
      }
      if {[dict exists $::register_loads $net]} {
        foreach point [dict get $::register_loads $net] {
          lappend points {*}[lrepeat 5 $point]
        }
      }
    } elseif {[dict exists $::new_driver $net] && [dict exists $places [dict get $::new_driver $net]]} {
      lappend points {*}[lrepeat 5 [dict get $places [dict get $::new_driver $net]]]
    }
  }
  return $points
}

proc middle {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# MAPPING
# The middle of each element's connections is found in passes, since new elements lean on each
# other. Each element then takes the nearest free spare of its type: LVT within reach first, SLVT
# where it is named or no LVT spare is in reach. Flops come first, so that the gates between them
# and the register file follow them.
set places [dict create]
for {set pass 0} {$pass < 30} {incr pass} {
  dict for {name element} $elements {
    set points [element_places $name $places]
    if {[llength $points] > 0} {
      dict set places $name [middle $points]
    }
  }
}

# The clock that a net carries: the port at the root of its tree and the clock gate on the way, if any
proc clock_source {net} {
  set gate none
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == {}} {
      return [list none $gate]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$inst getName]
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set input [$inst findITerm A]
    } else {
      return [list [$inst getName] $gate]
    }
    set net [$input getNet]
  }
  error "clock tree deeper than 40 stages"
}

set used [dict create]
set mapping [dict create]
set ordered [concat [lmap entry $flops {lindex $entry 0}] [lmap entry $cells {lindex $entry 0}]]
foreach name $ordered {
  set element [dict get $elements $name]
  set type [dict get $element type]
  if {![dict exists $places $name]} {
    error "patch element $name has no placed connection"
  }
  set place [dict get $places $name]
  if {$type == "flop"} {
    set wanted_clock [clock_source [[[find_inst [dict get $element sibling]] findITerm CLK] getNet]]
    if {[lindex $wanted_clock 1] != "none"} {
      error "$name is clocked behind [lindex $wanted_clock 1] in the patched netlist; a spare flop needs its enable in D"
    }
  }
  set best {}
  foreach pass {preferred any} {
    dict for {spare entry} $spares {
      lassign $entry spare_type cell x y domain leaf cluster
      if {$spare_type != $type || [dict exists $used $spare] || $domain != "VDD"} {
        continue
      }
      set slvt [string match *_SL $cell]
      set wants_slvt [expr {[dict exists $slvt_wanted $name] || [string match *_SL [dict get $element master]]}]
      if {$pass == "preferred" && $slvt != $wants_slvt} {
        continue
      }
      if {$type == "flop" && [clock_source [find_net $leaf]] != $wanted_clock} {
        continue
      }
      set reach [distance $place [list $x $y]]
      if {$best == {} || $reach < [lindex $best 1]} {
        set best [list $spare $reach]
      }
    }
    if {$best != {} && [lindex $best 1] <= $spare_reach} {
      break
    }
  }
  if {$best == {}} {
    error "no free $type spare for $name"
  }
  dict set used [lindex $best 0] $name
  dict set mapping $name [lindex $best 0]
  lassign [dict get $spares [lindex $best 0]] - - x y
  dict set places $name [list $x $y]
}
puts "mapping: [dict size $mapping] spares taken"

# WIRE-AWARE IMPROVEMENT
# The nearest spare for each element on its own lets one path zigzag between clusters (run
# trial13-02). Passes then move each element to a free spare of its type, or swap it with another
# element of its type, wherever the wire estimate falls: the half perimeter of each new net, over its
# elements and the existing pins that it reaches, plus the distance from each element to the driver
# of each existing net that it reads. A flop keeps to spares on its own clock.
set improve_radius 60.0             ;# um, from an element's spare to the spares it may move to
set improve_passes 20
# A new net is driven by a spare of drive 1 or less, an existing net by a buffer of the tree, so a
# um of new net counts five times a um of the way to an existing net (run trial13-03: unweighted,
# NOR2xp33 spares drove 70 um wires at 500 ps slew; at three times, one still drove 55 um).
set new_net_weight 5.0

# An existing net that an element reads may be tapped anywhere on its buffer tree: every net that
# buffers (BUF, HB) and pairs of inverters (INV) drive from the same root carries the same value. The
# element reads the member whose driver lies nearest; members whose driver is in another power
# domain group than the patch's net's own driver are left out.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
# 0 for a plain buffer, 1 for an inverter, -1 for any other cell
proc tree_stage {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return 0
  }
  if {[regexp {^INV} $master]} {
    return 1
  }
  return -1
}
proc group_name {inst} {
  set group [$inst getGroup]
  return [expr {$group == "NULL" ? "none" : [$group getName]}]
}
set families [dict create]
proc family {net_name} {
  if {[dict exists $::families $net_name]} {
    return [dict get $::families $net_name]
  }
  set net [find_net $net_name]
  set driver [net_driver $net]
  if {$driver == "NULL"} {
    error "existing net $net_name has no driver"
  }
  set group [group_name $driver]
  # Up to the root, counting inversions
  set root $net
  set parity 0
  while {1} {
    set up [net_driver $root]
    if {$up == "NULL" || [tree_stage $up] < 0} {
      break
    }
    set parity [expr {$parity ^ [tree_stage $up]}]
    set root [[$up findITerm A] getNet]
  }
  # Down from the root: members of the same parity as the net itself
  set members {}
  set pending [list [list $root 0 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] member member_parity depth
    set pending [lrange $pending 1 end]
    set inst [net_driver $member]
    if {$member_parity == $parity && $inst != "NULL" && [group_name $inst] == $group} {
      lassign [$inst getLocation] x y
      lappend members [list [$member getName] [list [um $x] [um $y]] $depth]
    }
    foreach iterm [$member getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [tree_stage $load] >= 0} {
        set output [$load findITerm Y]
        if {[$output getNet] != "NULL"} {
          lappend pending [list [$output getNet] [expr {$member_parity ^ [tree_stage $load]}] [expr {$depth + 1}]]
        }
      }
    }
  }
  dict set ::families $net_name $members
  return $members
}
# Each stage of the tree above a member counts as tap_stage_credit um less of distance, so that a tap
# keeps the hold buffers that the tree has for the registers it feeds (run trial13-03: taps on an
# address flop's own output missed hold into read_lost_q by 61 ps at SS).
set tap_stage_credit 8.0
proc nearest_member {members point} {
  set best {}
  foreach member $members {
    set gap [expr {max(0.0, [distance $point [lindex $member 1]] - $::tap_stage_credit * [lindex $member 2])}]
    if {$best == {} || $gap < [lindex $best 1]} {
      set best [list [lindex $member 0] $gap [lindex $member 2] [distance $point [lindex $member 1]]]
    }
  }
  return $best
}

set old_inputs [dict create]
set element_nets [dict create]
dict for {name element} $elements {
  set inputs {}
  set nets {}
  foreach {pin side net} [dict get $element pins] {
    if {$side == "old"} {
      if {$pin ni {Y QN}} {
        lappend inputs [list $pin [family $net]]
      }
    } elseif {$net ni $nets} {
      lappend nets $net
    }
  }
  dict set old_inputs $name $inputs
  dict set element_nets $name $nets
}
set net_members [dict create]
dict for {name nets} $element_nets {
  foreach net $nets {
    dict lappend net_members $net $name
  }
}

proc spare_point {name} {
  lassign [dict get $::spares [dict get $::mapping $name]] - - x y
  return [list $x $y]
}

proc net_cost {net} {
  set points [expr {[dict exists $::register_loads $net] ? [dict get $::register_loads $net] : {}}]
  foreach member [dict get $::net_members $net] {
    lappend points [spare_point $member]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# A patch record 'weight ELEMENT FACTOR' multiplies an element's distances to existing nets and
# the net that it drives, for a gate on a path with little slack.
proc element_weight {name} {
  return [expr {[dict exists $::element_weights $name] ? [dict get $::element_weights $name] : 1.0}]
}
# A record 'anchor ELEMENT FACTOR' multiplies only its distance to the existing net that it reads, for a
# buffer that must sit at that net's driver.
proc element_anchor {name} {
  return [expr {[dict exists $::element_anchors $name] ? [dict get $::element_anchors $name] : 1.0}]
}
proc net_weight {net} {
  if {[dict exists $::new_driver $net]} {
    return [element_weight [dict get $::new_driver $net]]
  }
  return 1.0
}
proc elements_cost {names} {
  set cost 0.0
  set nets {}
  foreach name $names {
    set point [spare_point $name]
    foreach input [dict get $::old_inputs $name] {
      set cost [expr {$cost + [element_weight $name] * [element_anchor $name] * [lindex [nearest_member [lindex $input 1] $point] 1]}]
    }
    foreach net [dict get $::element_nets $name] {
      if {$net ni $nets} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    set cost [expr {$cost + $::new_net_weight * [net_weight $net] * [net_cost $net]}]
  }
  return $cost
}

proc total_cost {} {
  return [elements_cost [dict keys $::mapping]]
}

# Spares that each element may take: its type, the always-on domain, and for a flop its clock
set flop_spares_ok [dict create]
dict for {spare entry} $spares {
  lassign $entry spare_type cell x y domain leaf cluster
  if {$spare_type == "flop" && $domain == "VDD"} {
    dict set flop_spares_ok $spare [clock_source [find_net $leaf]]
  }
}
proc may_take {name spare} {
  lassign [dict get $::spares $spare] spare_type cell x y domain leaf cluster
  set element [dict get $::elements $name]
  if {$spare_type != [dict get $element type] || $domain != "VDD"} {
    return 0
  }
  if {$spare_type == "flop"} {
    set wanted [clock_source [[[find_inst [dict get $element sibling]] findITerm CLK] getNet]]
    return [expr {[dict get $::flop_spares_ok $spare] == $wanted}]
  }
  # A patch gate of an SLVT master takes an SLVT spare
  if {[string match *_SL [dict get $element master]] && ![string match *_SL $cell]} {
    return 0
  }
  return 1
}

set start_cost [total_cost]
for {set pass 0} {$pass < $improve_passes} {incr pass} {
  set moves 0
  foreach name $ordered {
    set here [spare_point $name]
    set current [dict get $mapping $name]
    set best_gain 0.001
    set best_move {}
    dict for {spare entry} $spares {
      lassign $entry - - x y
      if {$spare == $current || [distance $here [list $x $y]] > $improve_radius || ![may_take $name $spare]} {
        continue
      }
      set other [expr {[dict exists $used $spare] ? [dict get $used $spare] : {}}]
      if {$other != {} && ![may_take $other $current]} {
        continue
      }
      set names [expr {$other == {} ? [list $name] : [list $name $other]}]
      set before [elements_cost $names]
      dict set mapping $name $spare
      if {$other != {}} {
        dict set mapping $other $current
      }
      set gain [expr {$before - [elements_cost $names]}]
      dict set mapping $name $current
      if {$other != {}} {
        dict set mapping $other $spare
      }
      if {$gain > $best_gain} {
        set best_gain $gain
        set best_move [list $spare $other]
      }
    }
    if {$best_move != {}} {
      lassign $best_move spare other
      dict unset used $current
      dict set mapping $name $spare
      dict set used $spare $name
      if {$other != {}} {
        dict set mapping $other $current
        dict set used $current $other
      }
      incr moves
    }
  }
  puts [format "improvement pass %d: %d moves, wire estimate %.1f um" $pass $moves [total_cost]]
  if {$moves == 0} {
    break
  }
}
puts [format "improvement: wire estimate %.1f um after nearest spares, %.1f um after %d passes" $start_cost [total_cost] $pass]
dict for {name spare} $mapping {
  dict set places $name [spare_point $name]
}
set taps [dict create]
set retapped 0
dict for {name inputs} $old_inputs {
  foreach input $inputs {
    lassign $input pin members
    lassign [nearest_member $members [spare_point $name]] tap - depth gap
    dict set taps $name $pin $tap
    puts [format "tap: %s %s reads %s, %d stages down its tree, %.1f um away" $name $pin $tap $depth $gap]
    set pins {}
    foreach {element_pin side net} [dict get $elements $name pins] {
      if {$element_pin == $pin && $net != $tap} {
        incr retapped
        set net $tap
      }
      lappend pins $element_pin $side $net
    }
    dict set elements $name pins $pins
  }
}
puts "taps: $retapped inputs read another net of the same buffer tree than the patch names"

# CONNECTION
# The spare's inputs leave the tie net for the patch's nets and its output drives the patch net.
# Register data pins of the patch move to their new nets.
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

dict for {name spare} $mapping {
  set inst [find_inst $spare]
  foreach {pin side net_name} [dict get $elements $name pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} {
      error "spare $spare has no pin $pin"
    }
    if {$side == "old" && [dict exists $taps $name $pin]} {
      set net_name [dict get $taps $name $pin]
    }
    touch [$iterm getNet]
    $iterm disconnect
    set net [patch_net $side $net_name]
    $iterm connect $net
    touch $net
  }
}
foreach entry $data {
  lassign $entry register pin side net_name
  if {[dict exists $mapping $register]} {
    continue
  }
  set iterm [[find_inst $register] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [patch_net $side $net_name]
  $iterm connect $net
  touch $net
}

# Gates of the old cones that now drive nothing stay, since no cell may be removed.
set unloaded 0
foreach name $old_cone {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      incr unloaded
    }
  }
}
puts "connection: [dict size $new_nets] new nets, $unloaded gates of the old cones left without a load"
save eco3_1_connected

# SCAN
# Each used spare flop joins a different clk_core chain among the shortest, after the member nearest
# to it, and takes that member's scan enable. The chain list is then traced again from the database.
set chains [dict create]
set domains [dict create]
set chain_ends [dict create]
foreach line [read_lines $::env(ECO3_CHAINS_IN)] {
  if {[regexp {^chain (\d+) domain (\S+) length (\d+) .* through (\S+)$} $line -> chain domain length end]} {
    dict set domains $chain $domain
    dict set chain_ends $chain $end
    dict set chains $chain {}
  } else {
    dict lappend chains $chain [string trim $line]
  }
}

set expected $chains
set chains_used {}
set scan_delays {}

# Nearest free always-on spare of the first wanted type within reach of a point (um), else of the next
proc nearest_spare {wanted x y} {
  foreach type $wanted {
    set best {}
    dict for {spare entry} $::spares {
      lassign $entry spare_type cell sx sy domain leaf cluster
      if {$spare_type != $type || [dict exists $::used $spare] || $domain != "VDD"} {
        continue
      }
      set gap [distance [list $x $y] [list $sx $sy]]
      if {$best == {} || $gap < [lindex $best 1]} {
        set best [list $spare $gap]
      }
    }
    if {$best != {} && [lindex $best 1] <= $::spare_reach} {
      return $best
    }
  }
  error "no free [join $wanted { or }] spare within $::spare_reach um of ($x, $y)"
}

# A link longer than this from a new flop to the next element of its chain starts at a buffer
# spare beside the flop, so that the register's own output net stays short.
set scan_link_reach 15.0
# and a scan link gets another buffer spare every scan_repeat um, so that no spare drives more wire
# (run eco3-01: one buffer spare drove 171 um at 0.51 ns of slew at SS, against the limit of 0.32 ns).
set scan_repeat 60.0

# Spares in a row from start to end (points in um) on a scan link: the first of the first kinds
# beside start, then a buffer every scan_repeat um. Returns the net that reaches end.
proc scan_path {net start end first_kinds flop side} {
  lassign $start x1 y1
  lassign $end x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set segments [expr {max(1, int(ceil($length / $::scan_repeat)))}]
  for {set stage 0} {$stage < $segments} {incr stage} {
    set x [expr {$x1 + ($x2 - $x1) * $stage / double($segments)}]
    set y [expr {$y1 + ($y2 - $y1) * $stage / double($segments)}]
    set kinds [expr {$stage == 0 ? $first_kinds : {buf delay}}]
    lassign [nearest_spare $kinds $x $y] spare gap
    set inst [find_inst $spare]
    dict set ::used $spare "scan_${side}_[$flop getName]"
    lappend ::scan_delays [list $spare [$flop getName] [list $x $y] $side]
    touch [[$inst findITerm A] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $::block "eco3_scan_[llength $::scan_delays]"]
    [$inst findITerm Y] connect $net
    touch $net
  }
  return $net
}

foreach entry $flops {
  set flop [find_inst [dict get $mapping [lindex $entry 0]]]
  # Only the shortest clk_core chains take a flop, each at most one, so that no two clk_core chains
  # differ by more than one flop (1.1 left chains 3 and 10 one flop longer than the rest).
  set shortest_length {}
  dict for {chain members} $expected {
    if {[dict get $domains $chain] == "clk_core" && ($shortest_length == {} || [llength $members] < $shortest_length)} {
      set shortest_length [llength $members]
    }
  }
  set shortest {}
  dict for {chain members} $expected {
    if {[dict get $domains $chain] == "clk_core" && [llength $members] == $shortest_length && $chain ni $chains_used} {
      lappend shortest $chain
    }
  }
  # The flop goes between the two neighbouring members whose link it lengthens least, so that both of
  # its scan links stay short (run eco3-01: after the nearest member, the links to the next one ran 50
  # to 171 um and broke the slew limit at SS).
  lassign [$flop getLocation] fx fy
  set best {}
  set best_added 1e18
  foreach chain $shortest {
    set members [dict get $expected $chain]
    set chain_places [lmap name $members {[find_inst $name] getLocation}]
    for {set index 1} {$index < [llength $members]} {incr index} {
      lassign [lindex $chain_places [expr {$index - 1}]] ax ay
      lassign [lindex $chain_places $index] bx by
      set added [expr {abs($ax - $fx) + abs($ay - $fy) + abs($bx - $fx) + abs($by - $fy) - abs($ax - $bx) - abs($ay - $by)}]
      if {$added < $best_added} {
        set best_added $added
        set best [list $chain $index]
      }
    }
  }
  if {$best == {}} {
    error "no clk_core chain of $shortest_length flops left for [$flop getName]"
  }
  lassign $best chain position
  set members [dict get $expected $chain]
  set member [find_inst [lindex $members [expr {$position - 1}]]]
  lassign [$member getLocation] mx my
  set best_distance [expr {abs($mx - $fx) + abs($my - $fy)}]

  set previous $member
  set next [find_inst [lindex $members $position]]
  set next_si [$next findITerm SI]
  set link [$next_si getNet]
  foreach pin {SI SE} {
    touch [[$flop findITerm $pin] getNet]
    [$flop findITerm $pin] disconnect
  }
  touch $link
  $next_si disconnect

  # The scan input takes a delay spare, or else a buffer spare, beside the driver of the link, for
  # hold in shift, where the chain's own links have hold buffers (run trial13-03: -1.2 ps at FF into a
  # spare flop's SI without it). Placed there, the link's own net stays as short as it was.
  set link_driver [net_driver $link]
  if {$link_driver == "NULL"} {
    error "the scan link [$link getName] into [$next getName] has no driver"
  }
  lassign [$link_driver getLocation] px py
  set into [scan_path $link [list [um $px] [um $py]] [list [um $fx] [um $fy]] {delay buf} $flop input]
  [$flop findITerm SI] connect $into

  # The scan output goes straight to the next element when it is near, else through buffer spares
  # from beside the flop.
  set output [[$flop findITerm QN] getNet]
  lassign [$next getLocation] nx ny
  set link_length [um [expr {abs($nx - $fx) + abs($ny - $fy)}]]
  if {$link_length > $scan_link_reach} {
    $next_si connect [scan_path $output [list [um $fx] [um $fy]] [list [um $nx] [um $ny]] {buf delay} $flop output]
  } else {
    $next_si connect $output
  }
  touch $output
  set enable [[$member findITerm SE] getNet]
  [$flop findITerm SE] connect $enable
  touch $enable
  dict set expected $chain [linsert $members $position [$flop getName]]
  lappend chains_used $chain
  puts [format "scan: %s joins chain %d (%d flops) at place %d, %s %.1f um away, next element %.1f um%s" \
    [$flop getName] $chain $shortest_length $position [$member getName] [um $best_distance] $link_length \
    [expr {$link_length > $scan_link_reach ? " through a buffer spare" : ""}]]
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
    error "chain $chain traced from the database differs from the chain list with the spare flops"
  }
  puts $chain_file "chain $chain domain [dict get $domains $chain] length [llength $members] from scan_in\[$chain\] to scan_out\[$chain\] through [dict get $chain_ends $chain]"
  foreach name $members {
    puts $chain_file "  $name"
  }
}
close $chain_file
puts "scan chains written again to $results/scan_chains.txt"

# NOTHING MOVED
# Only connections may differ from the start: the same cells, places, orientations and masters.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name] || [dict get $start_insts $name] != [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $start_insts]} {
  error "$changed cells differ from the start"
}
puts "cells: [dict size $start_insts] as at the start, none created, removed, moved or resized"

# RESULTS
# The spares taken, with the distance from each to the middle of what it connects, and the nets
# whose pins changed, which lose their wires for the held routing.
set list [open $results/eco3_spares_used.txt w]
puts $list "# Spares taken by release 1.3, written by flow/eco3_map.tcl: spare type cell cluster patch_element reach_um"
set worst_reach 0.0
set over_reach 0
foreach name $ordered {
  set spare [dict get $mapping $name]
  lassign [dict get $spares $spare] type cell x y domain leaf cluster
  set points [element_places $name $places]
  if {[llength $points] == 0} {
    error "element $name has no connection to measure its reach from"
  }
  set reach [distance [middle $points] [list $x $y]]
  set worst_reach [expr {max($worst_reach, $reach)}]
  if {$reach > $spare_reach} {
    incr over_reach
  }
  puts $list [format "%s %s %s %s %s %.1f" $spare $type $cell $cluster $name $reach]
}
foreach entry $scan_delays {
  lassign $entry spare flop point side
  lassign [dict get $spares $spare] type cell x y domain leaf cluster
  puts $list [format "%s %s %s %s scan_%s_of_%s %.1f" $spare $type $cell $cluster $side $flop [distance $point [list $x $y]]]
}
close $list
set vt_counts [dict create]
dict for {name spare} $mapping {
  set key "[lindex [dict get $spares $spare] 0] [expr {[string match *_SL [lindex [dict get $spares $spare] 1]] ? {SLVT} : {LVT}}]"
  dict incr vt_counts $key
}
foreach entry $scan_delays {
  set cell [lindex [dict get $spares [lindex $entry 0]] 1]
  dict incr vt_counts "[lindex [dict get $spares [lindex $entry 0]] 0] [expr {[string match *_SL $cell] ? {SLVT} : {LVT}}]"
}
puts "spares by type: [lsort [lmap {key count} $vt_counts {string cat $key " " $count}]]"
puts [format "reach: the farthest spare is %.1f um from the middle of its connections, %d beyond %.1f um" \
  $worst_reach $over_reach $spare_reach]

set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set touched_file [open $results/eco3_touched.txt w]
foreach net $touched {
  puts $touched_file [$net getName]
}
close $touched_file
puts "routing: [llength $touched] nets to route"
save eco3_2_scan
write_def $results/eco3_2_scan.def
exit
