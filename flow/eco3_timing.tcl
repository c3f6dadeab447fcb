source [file join [file dirname [info script]] corners.tcl]

# TIMING OF RELEASE 1.3 IN ONE MODE AT ONE CORNER
# One corner a session, as sign-off times them: with both loaded, clock latencies mix the corners.
read_db $::env(ECO3_DB)
if {[info exists ::env(ECO3_DEF)]} {
  write_def $::env(ECO3_DEF)
  exit
}
# The routed netlist for the equivalence check, without tap and fill cells
if {[info exists ::env(ECO3_NETLIST)]} {
  set physical {}
  foreach master [[ord::get_db_block] getInsts] {
    set name [[$master getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] && $name ni $physical} {
      lappend physical $name
    }
  }
  write_verilog -remove_cells $physical $::env(ECO3_NETLIST)
  exit
}
# Extraction comes before the constraints, because the port budgets take their reference register from
# the clock arrivals when the SDC is read (run eco3-01: read before extraction, the input paths lost 13.4 ps).
source $platform/setRC.tcl
hook_extraction_rules
set_routing_layers -signal $signal_layers -clock $clock_layers
hook_extract
set ::clock_tree_built 1
set mode $::env(ECO3_MODE)
source constraints/ptu_$mode.sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc escaped_net {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc read_list {file} {
  set names {}
  set list [open $file]
  while {[gets $list line] >= 0} {
    if {![string match "#*" $line] && [string trim $line] != ""} {
      lappend names [lindex $line 0]
    }
  }
  close $list
  return $names
}

# Pins of the spares that the change took: a path through one of them is the change's own.
set spare_pins {}
foreach name [read_list $::env(ECO3_SPARES_USED)] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL"} {
      lappend spare_pins [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
}

proc worst {corner side args} {
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return [list - -]
  }
  set path [lindex $paths 0]
  return [list [format "%.1f" [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

set report [open $::env(ECO3_REPORT) w]
puts $report "# Timing of release 1.3 in mode $mode, written by flow/eco3_timing.tcl: mode corner check scope slack_ps endpoint"
foreach corner [dict keys $timing_corners] {
  foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    lassign [worst $corner $side] all_slack endpoint
    puts $report "$mode $corner $check all $all_slack $endpoint"
    lassign [worst $corner $side -through $spare_pins] change_slack endpoint
    puts $report "$mode $corner $check change $change_slack $endpoint"
    puts "worst slack, $mode $corner $check: $all_slack ps overall, $change_slack ps through the change's spares"
  }
}
# Slew of every pin on the rewired nets against the limit that sign-off holds the block to
set slew_limit 320.0
set slew_over 0
set slew_worst {0.0 -}
foreach name [read_list $::env(ECO3_TOUCHED)] {
  foreach pin [get_pins -of_objects [get_nets [escaped_net $name]]] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > [lindex $slew_worst 0]} {
      set slew_worst [list $slew [get_full_name $pin]]
    }
    if {$slew > $slew_limit} {
      incr slew_over
    }
  }
}
puts $report [format "%s %s slew change %.1f %s (%d pins over %.0f ps)" $mode [lindex [dict keys $timing_corners] 0] \
  {*}$slew_worst $slew_over $slew_limit]
puts [format "worst slew, %s: %.1f ps at %s, %d pins over %.0f ps" $mode {*}$slew_worst $slew_over $slew_limit]
close $report

# The change's worst paths in full, for the run record
foreach corner [dict keys $timing_corners] {
  report_checks -path_delay max -corner $corner -through $spare_pins -format full_clock -fields {slew capacitance fanout} \
    -digits 1 > $::env(ECO3_REPORT).paths_${corner}_setup
  report_checks -path_delay min -corner $corner -through $spare_pins -format full_clock -fields {slew capacitance fanout} \
    -digits 1 > $::env(ECO3_REPORT).paths_${corner}_hold
  report_checks -path_delay max -corner $corner -format full_clock -fields {slew capacitance fanout} \
    -digits 1 > $::env(ECO3_REPORT).paths_${corner}_setup_all
  report_checks -path_delay min -corner $corner -format full_clock -fields {slew capacitance fanout} \
    -digits 1 > $::env(ECO3_REPORT).paths_${corner}_hold_all
}

# Every endpoint of a path through the change's spares with its worst slack, for the run record
foreach corner [dict keys $timing_corners] {
  foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set ends [open $::env(ECO3_REPORT).ends_${corner}_$check w]
    puts $ends "# Endpoints through the change's spares, $mode $corner $check, written by flow/eco3_timing.tcl: slack_ps endpoint"
    foreach path [find_timing_paths -path_delay $side -corner $corner -through $spare_pins -group_path_count 200 \
                    -endpoint_path_count 1 -sort_by_slack] {
      puts $ends [format "%.1f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    close $ends
  }
}

# Wire length of each changed net, once, in the first mode's session
if {[info exists ::env(ECO3_WIRES)]} {
  set wires [open $::env(ECO3_WIRES) w]
  puts $wires "# Wire length of the nets that the change rewired, written by flow/eco3_timing.tcl: net um pins"
  foreach name [read_list $::env(ECO3_TOUCHED)] {
    set net [$block findNet $name]
    set length 0.0
    if {[$net getWire] != "NULL"} {
      set length [expr {[[$net getWire] getLength] / double($dbu)}]
    }
    puts $wires [format "%s %.1f %d" $name $length [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
  }
  close $wires
}
exit
