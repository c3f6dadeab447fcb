source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] rc_domain.tcl]

read_db $results/eco1_8_routed.odb
set ::clock_tree_built 1
source $::env(PLACE_SDC)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
hook_extraction_rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count 8

proc worst_slack {side} {
  with_output_to_variable text {report_worst_slack -$side}
  regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack
  return $slack
}

proc report_state {label} {
  hook_extract
  puts "$label:"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# START CELLS HELD
# Repair may add buffers and resize the ECO's own cells only. Every cell of 1.0 is locked in place
# and kept from resizing and removal, and gets its old state back afterwards.
set block [ord::get_db_block]
set new_cells [dict create]
set list [open $results/eco1_7_new_cells.txt]
foreach name [split [string trim [read $list]] "\n"] {
  dict set new_cells $name 1
}
close $list
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} {
    continue
  }
  lappend held [list $inst [$inst getPlacementStatus] [$inst isDoNotTouch]]
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
  $inst setDoNotTouch 1
}
# The nets that the ECO did not route are held as well, so that no wire of 1.0 is routed again
# for a repair: a path of 1.0 keeps what 1.0 signed off.
set free [dict create]
foreach file [concat $::env(ECO_FREE_NETS)] {
  set list [open $file]
  foreach name [split [string trim [read $list]] "\n"] {
    dict set free $name 1
  }
  close $list
}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL"} {
        dict set free [[$iterm getNet] getName] 1
      }
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] == "SIGNAL" && ![dict exists $free [$net getName]]} {
    lappend held_nets [list $net [$net isDoNotTouch]]
    $net setDoNotTouch 1
  }
}
puts "held: [llength $held] start cells and [llength $held_nets] nets; [dict size $new_cells] new cells"

# TIMING
# As in 1.0's ECO stage: each round repairs on extracted wires, routes the touched nets again and is
# undone if it loses, with the same margins over sign-off's differences. After the repair on the
# routed wires before it, this stage has found nothing that it may change (run eco1-02).
set setup_margin 10
set hold_margin 12
report_state "routed"
set setup [worst_slack max]
set hold [worst_slack min]
if {$setup < $setup_margin || $hold < $hold_margin} {
  hook_repair_routed 3 $hold_margin 1800 $setup_margin
}
foreach entry $held {
  lassign $entry inst status untouchable
  $inst setPlacementStatus $status
  $inst setDoNotTouch $untouchable
}
foreach entry $held_nets {
  lassign $entry net untouchable
  $net setDoNotTouch $untouchable
}

# ROUTING MARKERS
set markers [hook_finish_route]
puts "router markers left: $markers"

# CHECKS
global_connect
rc_connect_supply $results/eco1_rc_supply.rpt
check_placement -verbose
report_state "after the ECO"

# RESULTS
# The finish stage of 1.0 takes the database from here under its usual name.
write_db $results/eco.odb
write_def $results/eco.def
exit
