source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] rc_domain.tcl]
source [file join [file dirname [info script]] eco1_sizing.tcl]

# REPAIR ON THE ROUTED WIRES, ROUTED AGAIN HELD
# The ECO's nets are routed; slew, load, setup and hold are now repaired on extracted wires, with
# every start cell held, and every net of 1.0 that the ECO did not route. The nets that the repair
# changes lose their wires and go to another round of held routing, so that the router again takes
# up no wire of 1.0 that these nets do not cross. A change of threshold voltage keeps the cell's
# pins, and so its wires.
read_db $results/eco1_6_routed.odb
set ::clock_tree_built 1
source $::env(PLACE_SDC)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
hook_extraction_rules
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
foreach name [read_list $results/eco1_5_new_cells.txt] {
  dict set new_cells $name 1
}
# Free nets: those that the ECO routed (near the router's markers too), and every net of an ECO cell.
set free [dict create]
foreach file [concat $::env(ECO_FREE_NETS)] {
  foreach name [read_list $file] {
    dict set free $name 1
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL"} {
        dict set free [[$iterm getNet] getName] 1
      }
    }
  }
}

set before [dict create]
set held_insts {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] \
    [[$inst getMaster] getWidth]]
  if {![dict exists $new_cells [$inst getName]]} {
    lappend held_insts [list $inst [$inst isDoNotTouch]]
    $inst setDoNotTouch 1
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] == "SIGNAL" && ![dict exists $free [$net getName]]} {
    lappend held_nets [list $net [$net isDoNotTouch]]
    $net setDoNotTouch 1
  }
}
puts "held: [llength $held_insts] start cells and [llength $held_nets] nets; [dict size $new_cells] ECO cells, [dict size $free] nets free"

proc report_state {label} {
  puts "$label:"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# REPAIR
# Margins as in the last stage, which repairs what this one leaves: 10 ps of setup and 12 of hold
# over sign-off's differences. Sizing aims 5 ps further, for the routing that follows.
hook_extract
report_state "routed"
repair_design
size_eco_cells 15

# Hold is repaired where the ECO's own paths need it: through an ECO cell, or into one. A path of
# 1.0 near the margin is left as 1.0 signed it off; the resizer would pad it in vain (14 buffers on
# a trial, with its slack unchanged).
set eco_pins [eco_output_pins]
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend eco_pins [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
set eco_hold [find_timing_paths -through $eco_pins -path_delay min -group_path_count 1 -sort_by_slack -slack_max 12]
if {[llength $eco_hold] > 0} {
  puts [format "hold: the ECO's worst path ends at %s with %.1f ps" \
    [get_full_name [get_property [lindex $eco_hold 0] endpoint]] [get_property [lindex $eco_hold 0] slack]]
  repair_timing -hold -hold_margin 12
} else {
  puts "hold: every path through the ECO's cells has 12 ps or more"
}
report_state "repaired"

# LEGALIZATION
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

# WHAT CHANGED
set added {}
set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
    lappend changed $inst
    continue
  }
  lassign [dict get $before $name] location orient master width
  set same_place [expr {[list $location $orient] == [list [$inst getLocation] [$inst getOrient]]}]
  if {![dict exists $new_cells $name]} {
    if {!$same_place || $master != [[$inst getMaster] getName]} {
      error "repair changed or moved the start cell $name"
    }
  } elseif {!$same_place || $width != [[$inst getMaster] getWidth]} {
    lappend changed $inst
  } elseif {$master != [[$inst getMaster] getName]} {
    incr swapped
  }
}
dict for {name state} $before {
  if {[$block findInst $name] == "NULL" && ![dict exists $new_cells $name]} {
    error "repair removed the start cell $name"
  }
}
puts "repair: [llength $added] cells added, [expr {[llength $changed] - [llength $added]}] ECO cells resized or moved, $swapped changed in threshold voltage only"

# NETS TO ROUTE
# Every net of an added, resized or moved cell, and any free net that the repair left without wires.
set route [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set route [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[dict exists $free [$net getName]] && [$net getWire] == "NULL" \
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set route [$net getName] 1
  }
}
set route_file [open $results/eco1_7_touched.txt w]
foreach name [lsort [dict keys $route]] {
  set net [$block findNet $name]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $route_file $name
}
close $route_file
set new_file [open $results/eco1_7_new_cells.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]] || ![dict exists $before [$inst getName]]} {
    puts $new_file [$inst getName]
  }
}
close $new_file
puts "routing: [dict size $route] nets to route again"

check_placement -verbose
write_db $results/eco1_7_fixed.odb
write_def $results/eco1_7_fixed.def
puts "saved $results/eco1_7_fixed.odb"
exit
