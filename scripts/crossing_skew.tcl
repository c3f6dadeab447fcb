source flow/corners.tcl

read_db $::env(CROSSING_DB)
if {[info exists ::env(CROSSING_SPEF)] && $::env(CROSSING_SPEF) != ""} {
  read_spef $::env(CROSSING_SPEF)
} else {
  hook_extract
}
set ::clock_tree_built 1
source $::env(CROSSING_SDC)

set corner [lindex [dict values $timing_corners] 0]
set mode [file rootname [file tail $::env(CROSSING_SDC)]]
regsub {^ptu_} $mode {} mode

# CROSSING PATHS
# Register to register only. A path from or to a port is held to its port budget instead, and a
# port path would hide a register path at the same endpoint.
proc crossing_paths {from to side} {
  set registers [all_registers -clock $from]
  if {[llength $registers] == 0} {
    error "no register is clocked by $from"
  }
  set found {}
  set ::port_ends 0
  foreach path [find_timing_paths -from $registers -to [get_clocks $to] -path_delay $side \
                  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set end_pin [get_property $path endpoint]
    if {[get_property $end_pin is_port]} {
      incr ::port_ends
      continue
    }
    set launch [get_name [get_property $path startpoint_clock]]
    set capture [get_name [get_property $path endpoint_clock]]
    if {$launch != $from || $capture != $to} {
      error "path to [get_full_name $end_pin] runs from $launch to $capture, not from $from to $to"
    }
    lappend found $path
  }
  if {[llength $found] == 0} {
    error "no $side path runs from a $from register to a $to register in mode $::mode"
  }
  return $found
}

set out [open $::env(CROSSING_REPORT) w]
puts $out "corner $corner mode $mode"
puts $out [format "%-18s %-5s %9s %9s %9s  %s" crossing check endpoints ports_out slack_ps "worst path"]
set worst {}
set near {}
foreach {from to} {clk_core clk_axi clk_axi clk_core} {
  foreach {side check} {max setup min hold} {
    set paths [crossing_paths $from $to $side]
    set path [lindex $paths 0]
    foreach each $paths {
      if {[get_property $each slack] < 60.0} {
        lappend near [format "%-18s %-5s %9.1f  %s -> %s" "$from->$to" $check [get_property $each slack] \
          [get_full_name [get_property $each startpoint]] [get_full_name [get_property $each endpoint]]]
      }
    }
    set slack [get_property $path slack]
    dict set worst "$from $check" $slack
    puts $out [format "%-18s %-5s %9d %9d %9.1f  %s -> %s" "$from->$to" $check [llength $paths] $::port_ends $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# TOLERATED SKEW
# A clk_axi pin d later than clk_core's adds d to setup and takes d from hold on the paths into
# clk_axi, and the opposite on the paths out of it. Each window edge is therefore the smaller of
# two slacks, plus the skew that the constraints already charge the crossings (axi_early and
# axi_late).
set early [expr {min([dict get $worst "clk_core setup"], [dict get $worst "clk_axi hold"]) + $axi_early}]
set late [expr {min([dict get $worst "clk_core hold"], [dict get $worst "clk_axi setup"]) + $axi_late}]
puts $out ""
puts $out [format "clk_axi pin from %.1f ps before to %.1f ps after clk_core" $early $late]
puts $out [format "row %s %s %.2f %.2f %.2f %.2f %.2f %.2f" $corner $mode {*}[dict values $worst] $early $late]
puts $out ""
puts $out "endpoints under 60 ps of slack"
puts $out [join $near "\n"]
close $out
if {$early < 0 || $late < 0} {
  puts "the crossing fails with the two pins aligned at $corner in mode $mode"
  exit 1
}
exit
