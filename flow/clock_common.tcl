# CLOCK NETWORK QUERIES

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Nets below a clock net, through buffers and inverters, and through clock gates if asked.
proc clock_nets {root {through_gates 0}} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        set output [$inst findITerm Y]
      } elseif {$through_gates && [string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] == "CLK"} {
        set output [$inst findITerm GCLK]
      } else {
        continue
      }
      set next [$output getNet]
      if {$next != "NULL" && $next ni $found} {
        lappend found $next
        lappend queue $next
      }
    }
  }
  return $found
}

# Mean of the early and late rising arrival at a pin of the clock, in ps; empty when unclocked.
proc clock_arrival {pin_name corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin_name]}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock pins of the registers (scan flops) in a list of instances, every step-th one.
proc register_clock_pins {insts {step 1}} {
  set pins {}
  set index 0
  foreach inst $insts {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      if {$index % $step == 0} {
        lappend pins "[$inst getName]/CLK"
      }
      incr index
    }
  }
  return $pins
}

proc mean_arrival {pins corner clock} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin $corner $clock]
    if {$arrival != ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# PORT REGISTERS
# A port register is a register that a path from an input port ends at (its D pin), or that a
# path to an output port starts from, through any logic, as sign-off counts them.
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}]
}

proc port_cone {net direction} {
  set found {}
  set seen [dict create [$net getName] 1]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set next {}
      if {$direction == "in" && [$iterm isInputSignal]} {
        if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] == "D"} {
          lappend found $inst
        } elseif {![sequential $inst]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] != "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      } elseif {$direction == "out" && [$iterm isOutputSignal]} {
        if {[string match SDF* [[$inst getMaster] getName]]} {
          lappend found $inst
        } elseif {![sequential $inst]} {
          foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] != "NULL" && [[$other getNet] getSigType] == "SIGNAL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      foreach other $next {
        if {![dict exists $seen [$other getName]]} {
          dict set seen [$other getName] 1
          lappend queue $other
        }
      }
    }
  }
  return $found
}

proc port_registers {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [regexp {^(clk_|rst_|scan_|test_mode|rc_isolate)} [$bterm getName]]} {
      continue
    }
    set direction [expr {[$bterm getIoType] == "INPUT" ? "in" : "out"}]
    foreach inst [port_cone $net $direction] {
      dict set found [$inst getName] $inst
    }
  }
  return [dict values $found]
}
