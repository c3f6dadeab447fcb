source [file join [file dirname [info script]] corners.tcl]

# TIMING OF THE TRIAL IN ONE MODE
# Both corners in one session, on extracted wires, as the ECO stages of 1.1 time them.
read_db $::env(TRIAL_DB)
if {[info exists ::env(TRIAL_DEF)]} {
  write_def $::env(TRIAL_DEF)
  exit
}
# The routed trial's netlist for the equivalence check, without tap and fill cells
if {[info exists ::env(TRIAL_NETLIST)]} {
  set physical {}
  foreach master [[ord::get_db_block] getInsts] {
    set name [[$master getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] && $name ni $physical} {
      lappend physical $name
    }
  }
  write_verilog -remove_cells $physical $::env(TRIAL_NETLIST)
  exit
}
set ::clock_tree_built 1
set mode $::env(TRIAL_MODE)
source constraints/ptu_$mode.sdc
source $platform/setRC.tcl
hook_extraction_rules
set_routing_layers -signal $signal_layers -clock $clock_layers
hook_extract

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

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

# Pins of the spares that the trial took: a path through one of them is the trial's own.
set spare_pins {}
foreach name [read_list $::env(TRIAL_SPARES_USED)] {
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

set report [open $::env(TRIAL_REPORT) w]
puts $report "# Timing of the trial of release 1.3 in mode $mode, written by flow/trial13_timing.tcl: mode corner check scope slack_ps endpoint"
foreach corner {slow fast} {
  foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    lassign [worst $corner $side] all_slack endpoint
    puts $report "$mode $corner $check all $all_slack $endpoint"
    lassign [worst $corner $side -through $spare_pins] trial_slack endpoint
    puts $report "$mode $corner $check trial $trial_slack $endpoint"
    puts "worst slack, $mode $corner $check: $all_slack ps overall, $trial_slack ps through the trial's spares"
  }
}
close $report

# The trial's worst paths in full, for the run record
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -through $spare_pins -format full_clock -fields {slew capacitance fanout} \
    -digits 1 > $::env(TRIAL_REPORT).paths_${corner}_setup
  report_checks -path_delay min -corner $corner -through $spare_pins -format full_clock -fields {slew capacitance fanout} \
    -digits 1 > $::env(TRIAL_REPORT).paths_${corner}_hold
}

# Every endpoint of a path through the trial's spares with its worst slack, for the run record
foreach corner {slow fast} {
  foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set ends [open $::env(TRIAL_REPORT).ends_${corner}_$check w]
    puts $ends "# Endpoints through the trial's spares, $mode $corner $check, written by flow/trial13_timing.tcl: slack_ps endpoint"
    foreach path [find_timing_paths -path_delay $side -corner $corner -through $spare_pins -group_path_count 200 \
                    -endpoint_path_count 1 -sort_by_slack] {
      puts $ends [format "%.1f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    close $ends
  }
}

# Wire length of each changed net, once, in the first mode's session
if {[info exists ::env(TRIAL_WIRES)]} {
  set wires [open $::env(TRIAL_WIRES) w]
  puts $wires "# Wire length of the nets that the trial changed, written by flow/trial13_timing.tcl: net um pins"
  foreach name [read_list $::env(TRIAL_TOUCHED)] {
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
