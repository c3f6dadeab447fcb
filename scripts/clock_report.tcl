source flow/corners.tcl
source flow/clock_common.tcl

if {[info exists ::env(CLOCK_REPORT_DB)]} {
  read_db $::env(CLOCK_REPORT_DB)
} else {
  read_db $::env(FINAL_RESULTS)/ptu.odb
}
set ::clock_tree_built 1
source $::env(PLACE_SDC)
source $platform/setRC.tcl

# A database before routing is timed on estimated wires.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] == "SIGNAL" && [$net getWire] != "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
    read_spef $::env(CLOCK_REPORT_SPEF)
  } else {
    hook_extract
  }
} else {
  estimate_parasitics -placement
}
set corner [lindex [dict keys $timing_corners] 0]
set out [open $::env(CLOCK_REPORT) w]

# Mean of the early and late rising arrival; empty for a pin that no clock reaches.
proc latency {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# PORT REGISTERS
# Each is read against the mean arrival of all the clock's registers, as sign-off reads port skew.
set port_registers {}
foreach inst [port_registers $block] {
  dict set port_registers [$inst getName] 1
}

# REGISTER CLOCK PINS
set latencies {}
set slews {}
set port_latencies {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins "[$inst getName]/CLK"]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set value [latency $pin]
  if {$value == ""} {
    continue
  }
  dict lappend latencies $clock $value
  dict lappend slews $clock [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {[dict exists $port_registers [$inst getName]]} {
    dict lappend port_latencies $clock [list [$inst getName] $value]
  }
}

puts $out "corner $corner"
puts $out [format "%-9s %9s %9s %9s %9s %9s %9s %9s %9s %9s" clock registers min_ps mean_ps max_ps skew_ps slew_ps \
  port_regs port_off_ps over_30ps]
set late_ports {}
dict for {clock values} $latencies {
  lassign [summary $values] low mean high
  set slew [tcl::mathfunc::max {*}[dict get $slews $clock]]
  set ports 0
  set port_offset 0.0
  set over 0
  if {[dict exists $port_latencies $clock]} {
    set entries [dict get $port_latencies $clock]
    set ports [llength $entries]
    foreach entry $entries {
      lassign $entry name value
      set offset [expr {$value - $mean}]
      set port_offset [expr {max($port_offset, abs($offset))}]
      if {abs($offset) > 30.0} {
        incr over
      }
      lappend late_ports [list $clock $name $value $offset]
    }
  }
  puts $out [format "%-9s %9d %9.1f %9.1f %9.1f %9.1f %9.1f %9d %9.1f %9d" $clock [llength $values] $low $mean $high \
    [expr {$high - $low}] $slew $ports $port_offset $over]
  set means($clock) $mean
}
puts $out ""
puts $out [format "%-9s %-60s %10s %9s  %s" clock "port register furthest from the mean" arrival_ps offset_ps leaf]
foreach entry [lrange [lsort -real -decreasing -index 3 [lmap entry $late_ports {lreplace $entry 3 3 [expr {abs([lindex $entry 3])}]}]] 0 9] {
  lassign $entry clock name value offset
  set leaf [[[$block findInst $name] findITerm CLK] getNet]
  puts $out [format "%-9s %-60s %10.1f %9.1f  %s" $clock $name $value [expr {$value - $means($clock)}] [$leaf getName]]
}

# LISTED LEAVES
# Arrivals at the sinks of each leaf net named in CLOCK_REPORT_LEAVES. Spare flops are counted
# but left out of the arrivals, so that a database with spares compares the same pins as one without.
if {[info exists ::env(CLOCK_REPORT_LEAVES)]} {
  set stream [open $::env(CLOCK_REPORT_LEAVES)]
  set leaf_names [lsort -unique [regexp -all -inline {\S+} [read $stream]]]
  close $stream
  if {[llength $leaf_names] == 0} {
    error "$::env(CLOCK_REPORT_LEAVES) names no leaf net"
  }
  puts $out ""
  puts $out [format "%-4s %-40s %-9s %6s %6s %9s %9s %s" "" leaf_net clock sinks spares mean_ps max_ps port_register]
  foreach name $leaf_names {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      error "leaf net $name is not in the database"
    }
    set values {}
    set spares 0
    set leaf_clocks {}
    set drives_port no
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
      }
      set pin [get_pins [iterm_name $iterm]]
      set value [latency $pin]
      if {$value == ""} {
        error "[iterm_name $iterm] on leaf net $name has no clock arrival"
      }
      lappend values $value
      lappend leaf_clocks {*}[lmap clock [get_property $pin clocks] {get_name $clock}]
      if {[dict exists $port_registers [$inst getName]]} {
        set drives_port yes
      }
    }
    if {[llength $values] == 0} {
      error "leaf net $name has no sink but spares"
    }
    lassign [summary $values] low mean high
    puts $out [format "%-4s %-40s %-9s %6d %6d %9.1f %9.1f %s" leaf $name [join [lsort -unique $leaf_clocks] ,] \
      [llength $values] $spares $mean $high $drives_port]
  }
}

# SRAM CLOCK PINS
# Each SRAM against the mean of its bank's registers, or of the RC registers for a page buffer.
set rc_group [$block findGroup RC]
puts $out ""
puts $out [format "%-50s %9s %9s %9s %9s" sram arrival_ps group_ps ahead_ps slew_ps]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set group {}
  if {[regexp {^g_bank\\\[(\d)\\\]} [$inst getName] -> bank]} {
    set prefix "g_bank\\\[$bank\\\]."
    foreach other [$block getInsts] {
      if {[string first $prefix [$other getName]] == 0} {
        lappend group $other
      }
    }
  } else {
    set group [$rc_group getInsts]
  }
  set values {}
  foreach pin [register_clock_pins $group 5] {
    set value [latency [get_pins $pin]]
    if {$value != ""} {
      lappend values $value
    }
  }
  set group_mean [lindex [summary $values] 1]
  set pin [get_pins "[$inst getName]/clk"]
  set arrival [latency $pin]
  puts $out [format "%-50s %9.1f %9.1f %9.1f %9.1f" [$inst getName] $arrival $group_mean [expr {$group_mean - $arrival}] \
    [get_property $pin slew_max_rise]]
}

# SLACK
puts $out ""
foreach side {max min} {
  with_output_to_variable text {report_worst_slack -$side}
  puts $out [string trim $text]
  with_output_to_variable text {report_tns -$side}
  puts $out [string trim $text]
}
close $out
exit
