source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] rc_domain.tcl]

# REPAIR BEFORE ROUTING
# The ECO's cells stand where placement put them, with their nets unrouted. Slew and load are
# repaired here on estimated wires, before the held routing, so that the repair's buffers are
# routed in the same held rounds as the ECO's own nets. Left to the router's own repair after
# routing, they cost the wires of 326 neighbours (run eco1-01). Only the ECO's cells may change and
# only the touched nets may take buffers: every start cell and every other net is held.
read_db $results/eco1_4_scan.odb
set ::clock_tree_built 1
source $::env(PLACE_SDC)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count 8

set block [ord::get_db_block]

proc read_list {file} {
  set list [open $file]
  set names [split [string trim [read $list]] "\n"]
  close $list
  return $names
}

set new_cells [dict create]
foreach name [read_list $results/eco1_new_cells.txt] {
  dict set new_cells $name 1
}
set touched [dict create]
foreach name [read_list $results/eco1_touched.txt] {
  dict set touched $name 1
}

set before [dict create]
set held_insts {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {![dict exists $new_cells [$inst getName]]} {
    lappend held_insts [list $inst [$inst isDoNotTouch]]
    $inst setDoNotTouch 1
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] == "SIGNAL" && ![dict exists $touched [$net getName]]} {
    lappend held_nets [list $net [$net isDoNotTouch]]
    $net setDoNotTouch 1
  }
}
puts "held: [llength $held_insts] start cells and [llength $held_nets] nets; [dict size $new_cells] new cells, [dict size $touched] touched nets free"

proc report_state {label} {
  puts "$label:"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Setup and hold wait for the routed wires: estimated wires read 1.0's own paths 100 ps and more
# faster than extraction does (on a trial, read_data[3] had +135 ps estimated and -25 ps extracted
# after routing). The held routing takes the wires round those of 1.0,
# about a sixth longer than their bounding boxes: the slew and load limits keep a fifth in hand.
estimate_parasitics -placement
report_state "placed, estimated"
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
report_state "repaired, estimated"

# LEGALIZATION
# Only the repair's buffers and the ECO's resized cells move; every start cell is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && [dict exists $before [$inst getName]] \
      && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "RC region adopts [rc_adopt_new_cells] cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach entry $held_insts {
  lassign $entry inst untouchable
  $inst setDoNotTouch $untouchable
}
foreach entry $held_nets {
  lassign $entry net untouchable
  $net setDoNotTouch $untouchable
}

set moved 0
set resized 0
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $before $name] location orient master
  if {![dict exists $new_cells $name]} {
    if {[list $location $orient] != [list [$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
    if {$master != [[$inst getMaster] getName]} {
      error "repair changed the start cell $name"
    }
  } elseif {$master != [[$inst getMaster] getName]} {
    incr resized
  }
}
if {$moved > 0} {
  error "legalization moved $moved start cells"
}
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] == "NULL"} {
    if {![dict exists $new_cells $name]} {
      error "repair removed the start cell $name"
    }
    incr removed
  }
}
puts "repair: [llength $added] buffers added, $resized ECO cells resized, $removed ECO cells removed, no start cell moved"

# NETS TO ROUTE
# The touched nets that remain, and every net of the repair's buffers.
set route [dict create]
dict for {name state} $touched {
  if {[$block findNet $name] != "NULL"} {
    dict set route $name 1
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set route [$net getName] 1
    }
  }
}
set route_file [open $results/eco1_5_touched.txt w]
foreach name [lsort [dict keys $route]] {
  set net [$block findNet $name]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $route_file $name
}
close $route_file
set new_file [open $results/eco1_5_new_cells.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]] || ![dict exists $before [$inst getName]]} {
    puts $new_file [$inst getName]
  }
}
close $new_file
puts "routing: [dict size $route] nets to route"

check_placement -verbose
write_db $results/eco1_5_repaired.odb
write_def $results/eco1_5_repaired.def
puts "saved $results/eco1_5_repaired.odb"
exit
