source [file join [file dirname [info script]] corners.tcl]

# SLEW AND LOAD ON THE TOUCHED NETS
# The spares change no cell of 1.1, so nothing is repaired here: a slew or load miss on a tie net
# or a clock leaf that took spare flops stops the stage, and a miss elsewhere is reported.
read_db $results/eco2_4_routed.odb
set ::clock_tree_built 1
source $::env(PLACE_SDC)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
hook_extraction_rules
set_thread_count 8
hook_extract

set list [open $results/eco2_touched.txt]
set touched [dict create]
foreach name [split [string trim [read $list]] "\n"] {
  dict set touched $name 1
}
close $list

set block [ord::get_db_block]
set misses [dict create slew 0 load 0 touched 0]
foreach {check kind} {-max_slew slew -max_capacitance load} {
  with_output_to_variable text {report_check_types $check -violators -digits 4}
  set flagged [regexp -all {VIOLATED} $text]
  set parsed 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+/\S+|\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      continue
    }
    dict incr misses $kind
    incr parsed
    set net_name ""
    set iterm [$block findITerm $pin]
    if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
      set net_name [[$iterm getNet] getName]
    }
    if {[dict exists $touched $net_name]} {
      dict incr misses touched
      puts "$kind miss on touched net $net_name at $pin: $slack"
    }
  }
  if {$parsed != $flagged} {
    error "read $parsed of $flagged $kind misses in the report"
  }
}
puts "slew: [dict get $misses slew] pins over the limit"
puts "load: [dict get $misses load] pins over the limit"
puts "touched: [dict size $touched] nets, [dict get $misses touched] of them with a slew or load miss"

foreach side {max min} {
  with_output_to_variable text {report_worst_slack -$side -digits 4}
  puts [string trim $text]
  with_output_to_variable text {report_tns -$side -digits 4}
  puts [string trim $text]
}
if {[dict get $misses touched] > 0} {
  error "[dict get $misses touched] slew or load misses on the spares' nets"
}

write_db $results/eco.odb
puts "saved $results/eco.odb"
exit
