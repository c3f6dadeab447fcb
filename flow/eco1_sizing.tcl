# Procedures of the ECO's repair stages: flow/eco1_fix.tcl sources this file.

# SIZING OF THE ECO'S CELLS
# The resizer's setup repair works on the worst endpoints first, and on estimated wires these are
# paths of 1.0 that it may not change, so it stops before the ECO's own paths. Here each late path
# through an ECO cell, cell by cell from its start, takes the cheapest cell of the same function that
# brings it to the target, or else the one that gains most, as long as no other path gets worse
# than the worst one before. A cell that a path has passed is not taken up again.
# Cells of the same function, cheapest first: the same drive in a lower threshold voltage (the
# pins and the wires stay), then each stronger drive, from the highest threshold voltage down.
proc same_function {master} {
  if {![regexp {^(.+)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $master -> function drive flavour]} {
    return {}
  }
  set order {R L SL}
  set cells {}
  foreach lower [lrange $order [expr {[lsearch $order $flavour] + 1}] end] {
    lappend cells "${function}x${drive}_ASAP7_75t_$lower"
  }
  set stronger {}
  foreach cell [get_lib_cells -quiet "${function}x*_ASAP7_75t_R"] {
    if {[regexp "^${function}x(\[0-9p\]+f?)_ASAP7_75t_R\$" [get_name $cell] -> other]
        && [string map {p . f {}} $other] > [string map {p . f {}} $drive]} {
      lappend stronger [list [string map {p . f {}} $other] $other]
    }
  }
  foreach entry [lsort -real -index 0 $stronger] {
    foreach candidate $order {
      lappend cells "${function}x[lindex $entry 1]_ASAP7_75t_$candidate"
    }
  }
  return $cells
}

proc eco_output_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::new_cells [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
          lappend pins [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  return $pins
}

proc path_slack {endpoint} {
  set ends [find_timing_paths -to $endpoint -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}

proc size_eco_cells {target} {
  set pins [eco_output_pins]
  set swaps 0
  # First each cell's threshold voltage alone, which keeps the routing; then its drive too.
  foreach stage {voltage drive} {
    set tried [dict create]
    for {set round 0} {$round < 40} {incr round} {
      set ends [find_timing_paths -through $pins -path_delay max -group_path_count 20 -sort_by_slack -slack_max $target]
      set changed 0
      foreach end $ends {
        set endpoint [get_property $end endpoint]
        foreach point [get_property $end points] {
          set inst_name [get_full_name [get_property [get_property $point pin] instance]]
          if {![dict exists $::new_cells $inst_name] || [dict exists $tried $inst_name]} {
            continue
          }
          set best_slack [path_slack $endpoint]
          if {$best_slack >= $target} {
            break
          }
          dict set tried $inst_name 1
          set inst [[ord::get_db_block] findInst $inst_name]
          set start [[$inst getMaster] getName]
          set best $start
          set floor [worst_slack -max]
          regexp {x([0-9p]+f?)_ASAP7} $start -> drive
          foreach candidate [same_function $start] {
            if {$stage == "voltage" && ![string match "*x${drive}_ASAP7_75t_*" $candidate]} {
              continue
            }
            if {![replace_cell $inst_name $candidate]} {
              continue
            }
            set slack [path_slack $endpoint]
            if {$slack > $best_slack + 0.5 && [worst_slack -max] >= min($floor, $slack) - 0.5} {
              set best $candidate
              set best_slack $slack
              if {$slack >= $target} {
                break
              }
            }
          }
          replace_cell $inst_name $best
          if {$best != $start} {
            puts [format "sizing (%s): %s %s to %s, path to %s at %.1f ps" $stage $inst_name $start $best \
              [get_full_name $endpoint] $best_slack]
            incr swaps
            set changed 1
          }
        }
      }
      if {!$changed} {
        break
      }
    }
  }
  puts "sizing: $swaps changes to ECO cells"
}
