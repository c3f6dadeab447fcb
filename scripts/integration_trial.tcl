set work $::env(TRIAL_WORK)
file mkdir $work
set failures 0

# The first 20 faults are printed, the rest only counted.
proc fail {text} {
  incr ::failures
  if {$::failures <= 20} {
    puts "FAIL: $text"
  }
}

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

# STAND-IN FOR THE COMPRESSION ENGINE
# A plain rectangle of the specification's notch, given by its OVERLAP shape.
lassign $::env(TRIAL_NOTCH) notch_x0 notch_y0 notch_x1 notch_y1
set engine_lef $work/compression_engine.lef
set stream [open $engine_lef w]
puts $stream "VERSION 5.8 ;"
puts $stream "MACRO compression_engine"
puts $stream "  CLASS BLOCK ;"
puts $stream "  ORIGIN 0 0 ;"
puts $stream "  SIZE [expr {$notch_x1 - $notch_x0}] BY [expr {$notch_y1 - $notch_y0}] ;"
puts $stream "  OBS"
puts $stream "    LAYER OVERLAP ;"
puts $stream "      RECT 0 0 [expr {$notch_x1 - $notch_x0}] [expr {$notch_y1 - $notch_y0}] ;"
puts $stream "  END"
puts $stream "END compression_engine"
puts $stream "END LIBRARY"
close $stream

read_lef $::env(TRIAL_TECH_LEF)
read_lef $::env(TRIAL_LEF)
read_lef $engine_lef
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set ptu [[ord::get_db] findMaster ptu]
if {$ptu == "NULL"} {
  error "$::env(TRIAL_LEF) holds no macro ptu"
}

# CHIP NETLIST
# Each port of the block is a chip port of the same name, and the bits of a bus become one vector.
set lowest [dict create]
set highest [dict create]
set directions [dict create]
set buses [dict create]
foreach mterm [$ptu getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set bit 0
  if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
    dict set buses $name 1
  }
  if {![dict exists $lowest $name] || [dict get $lowest $name] > $bit} {
    dict set lowest $name $bit
  }
  if {![dict exists $highest $name] || [dict get $highest $name] < $bit} {
    dict set highest $name $bit
  }
  dict set directions $name [string tolower [$mterm getIoType]]
}
set declarations {}
set connections {}
foreach name [lsort [dict keys $directions]] {
  set range [expr {[dict exists $buses $name] ? "\[[dict get $highest $name]:[dict get $lowest $name]\] " : ""}]
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections ".$name\($name\)"
}
set verilog $work/chip.v
set stream [open $verilog w]
puts $stream "module chip ([join [lsort [dict keys $directions]] {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  ptu u_ptu ([join $connections {, }]);"
puts $stream "  compression_engine u_engine ();"
puts $stream "endmodule"
close $stream

if {[info exists ::env(TRIAL_LIBERTY)]} {
  read_liberty $::env(TRIAL_DRIVER_LIBERTY)
  read_liberty $::env(TRIAL_LIBERTY)
}
read_verilog $verilog
link_design chip

# PLACEMENT
# The block sits 50 um in from the chip die's corner, and the stand-in fills its notch.
set block [ord::get_db_block]
set margin [expr {50 * $dbu}]
set width [$ptu getWidth]
set height [$ptu getHeight]
$block setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set block_inst [$block findInst u_ptu]
$block_inst setOrient R0
$block_inst setLocation $margin $margin
$block_inst setPlacementStatus FIRM
set engine_inst [$block findInst u_engine]
$engine_inst setOrient R0
$engine_inst setLocation [expr {$margin + round($notch_x0 * $dbu)}] [expr {$margin + round($notch_y0 * $dbu)}]
$engine_inst setPlacementStatus FIRM
set engine [$engine_inst getBBox]
puts "chip die [um [expr {$width + 2 * $margin}]] x [um [expr {$height + 2 * $margin}]] um, ptu at ([um $margin], [um $margin]),\
 stand-in at ([um [$engine xMin]], [um [$engine yMin]]) to ([um [$engine xMax]], [um [$engine yMax]])"

if {![info exists ::env(TRIAL_LIBERTY)]} {
  # OUTLINE
  # The block's OVERLAP shapes must cover the L and leave the notch, and no obstruction or pin
  # of the block may reach into the stand-in.
  set overlap_area 0
  set in_notch 0
  foreach box [$ptu getObstructions] {
    set layer [$box getTechLayer]
    set x0 [expr {$margin + [$box xMin]}]
    set y0 [expr {$margin + [$box yMin]}]
    set x1 [expr {$margin + [$box xMax]}]
    set y1 [expr {$margin + [$box yMax]}]
    if {[$layer getType] == "OVERLAP"} {
      set overlap_area [expr {$overlap_area + ($x1 - $x0) * wide($y1 - $y0)}]
    }
    if {$x0 < [$engine xMax] && $x1 > [$engine xMin] && $y0 < [$engine yMax] && $y1 > [$engine yMin]} {
      fail "obstruction on [$layer getName] reaches into the stand-in: ([um $x0], [um $y0]) to ([um $x1], [um $y1]) um"
      incr in_notch
    }
  }
  set l_area [expr {wide($width) * $height - wide([$engine getDX]) * [$engine getDY]}]
  if {$overlap_area == 0} {
    fail "the LEF has no OVERLAP shape, so a placer sees the whole [um $width] x [um $height] um rectangle"
  } elseif {$overlap_area != $l_area} {
    fail "the OVERLAP shapes cover [expr {$overlap_area / double($dbu * $dbu)}] um2, the L [expr {$l_area / double($dbu * $dbu)}] um2"
  }
  puts "outline: OVERLAP covers [format %.1f [expr {$overlap_area / double($dbu * $dbu)}]] um2 of the L,\
 $in_notch obstructions reach into the stand-in"

  # PINS
  # Each signal pin must touch the L's edge that its interface is given, on a layer that runs
  # across that edge, or reach it through a channel that the block leaves free on the pin's layer,
  # as wide as the pin and the layer's spacing on both sides.
  set wanted_edges {
    {^(req|clk_|rst_|rc_isolate$|scan_|test_mode$)} west
    {^dram_} south
    {^cmp_} notch
    {^(axi_|irq$)} north
  }
  set notch_left [expr {round($notch_x0 * $dbu)}]
  set notch_bottom [expr {round($notch_y0 * $dbu)}]
  set blocked [dict create]
  foreach box [$ptu getObstructions] {
    dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set counts [dict create]
  foreach mterm [$ptu getMTerms] {
    set name [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set layer_name [$layer getName]
        set x0 [expr {$margin + [$box xMin]}]
        set y0 [expr {$margin + [$box yMin]}]
        set x1 [expr {$margin + [$box xMax]}]
        set y1 [expr {$margin + [$box yMax]}]
        if {$x0 < [$engine xMax] && $x1 > [$engine xMin] && $y0 < [$engine yMax] && $y1 > [$engine yMin]} {
          fail "pin $name on $layer_name lies in the stand-in"
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
          dict incr counts "supply on $layer_name"
          continue
        }
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set spacing [$layer getSpacing]
        if {[$layer getDirection] == "HORIZONTAL"} {
          set east [expr {$y0 >= $notch_bottom ? $notch_left : $width}]
          set edge [expr {$x0 < $east - $x1 ? "west" : ($east == $width ? "east" : "notch")}]
          set channel [expr {$edge == "west" ? [list 0 $y0 $x0 $y1] : [list $x1 $y0 $east $y1]}]
          lset channel 1 [expr {$y0 - $spacing}]
          lset channel 3 [expr {$y1 + $spacing}]
        } else {
          set north [expr {$x0 >= $notch_left ? $notch_bottom : $height}]
          set edge [expr {$y0 < $north - $y1 ? "south" : ($north == $height ? "north" : "notch")}]
          set channel [expr {$edge == "south" ? [list $x0 0 $x1 $y0] : [list $x0 $y1 $x1 $north]}]
          lset channel 0 [expr {$x0 - $spacing}]
          lset channel 2 [expr {$x1 + $spacing}]
        }
        lassign $channel cx0 cy0 cx1 cy1
        set depth [expr {[$layer getDirection] == "HORIZONTAL" ? $cx1 - $cx0 : $cy1 - $cy0}]
        if {$depth > 0} {
          foreach other [expr {[dict exists $blocked $layer_name] ? [dict get $blocked $layer_name] : {}}] {
            lassign $other ox0 oy0 ox1 oy1
            if {$ox0 < $cx1 && $ox1 > $cx0 && $oy0 < $cy1 && $oy1 > $cy0} {
              fail "pin $name on $layer_name is hidden [um $depth] um inside the $edge edge, under the block's obstruction"
              set edge ""
              break
            }
          }
          if {$edge == ""} {
            continue
          }
        }
        set wanted ""
        foreach {pattern side} $wanted_edges {
          if {[regexp $pattern $name]} {
            set wanted $side
            break
          }
        }
        if {$edge != $wanted} {
          fail "pin $name is on the $edge edge, not the ${wanted} edge"
        }
        dict incr counts "$edge on $layer_name[expr {$depth > 0 ? ", [um $depth] um in" : ""}]"
      }
    }
  }
  foreach key [lsort [dict keys $counts]] {
    puts [format "pins %-26s %5d" $key [dict get $counts $key]]
  }
} else {
  # BUDGETS OF THE SPECIFICATION
  # The limits file's clocks and port entries for the mode. The first port entry whose name
  # matches binds, as in sign-off.
  proc toml_value {text} {
    set text [string trim $text]
    if {[regexp {^"(.*)"$} $text -> inner]} {
      return $inner
    }
    if {[regexp {^\[(.*)\]$} $text -> inner]} {
      return [lmap item [split $inner ,] {string trim [string trim $item] \"}]
    }
    if {[string is double -strict $text]} {
      return $text
    }
    error "unreadable value $text"
  }
  set mode $::env(TRIAL_MODE)
  set entries {}
  set table ""
  set limits [open $::env(TRIAL_LIMITS) r]
  while {[gets $limits line] >= 0} {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line == ""} {
      continue
    }
    if {[regexp {^\[\[(.+)\]\]$} $line -> table]} {
      lappend entries [dict create table $table]
    } elseif {[regexp {^\[(.+)\]$} $line -> table]} {
      continue
    } elseif {$table in {timing.port timing.clock}} {
      if {![regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
        error "$::env(TRIAL_LIMITS): unreadable line '$line'"
      }
      set entry [lindex $entries end]
      dict set entry $key [toml_value $value]
      lset entries end $entry
    }
  }
  close $limits

  set clocks [dict create]
  set ports {}
  foreach entry $entries {
    if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} {
      continue
    }
    if {[dict get $entry table] == "timing.clock"} {
      dict set clocks [dict get $entry name] $entry
    } elseif {[dict get $entry table] == "timing.port"} {
      lappend ports $entry
    }
  }

  # CLOCKS
  # The clocks reach the block's pins in phase, and the chip's registers that face the block are
  # clocked at the block's mean register arrival, which the model's first line states. The
  # budgets count from there.
  set stream [open $::env(TRIAL_LIBERTY) r]
  gets $stream head
  close $stream
  set references [dict create]
  dict for {name entry} $clocks {
    set period [expr {1000 * [dict get $entry period_ns]}]
    lassign [dict get $entry uncertainty_ns] hold_uncertainty setup_uncertainty
    create_clock -name $name -period $period [get_ports $name]
    set_clock_uncertainty -setup [expr {1000 * $setup_uncertainty}] [get_clocks $name]
    set_clock_uncertainty -hold [expr {1000 * $hold_uncertainty}] [get_clocks $name]
    set_propagated_clock [get_clocks $name]
    if {![regexp "$name (-?\[0-9.\]+) ps" $head -> reference]} {
      fail "$mode: the model states no mean clock arrival for $name"
      set reference 0
    }
    dict set references $name $reference
    with_output_to_variable text [list report_clock_latency -include_internal_latency -clocks $name]
    lassign {? ?} shortest longest
    regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $text -> shortest longest
    puts [format "%s: %.0f ps, mean register arrival %.1f ps, clock tree path %s to %s ps in the model" $name $period \
      $reference $shortest $longest]
  }

  # PORTS
  # An input without a timing arc must be one that the block does not read (TRIAL_UNREAD).
  set budgeted [dict create]
  set unread {}
  foreach pin [get_pins u_ptu/*] {
    set port_name [regsub {^u_ptu/} [get_full_name $pin] ""]
    set entry ""
    foreach candidate $ports {
      if {[string match [dict get $candidate name] $port_name]} {
        set entry $candidate
        break
      }
    }
    set direction [get_property $pin direction]
    set key [expr {$direction == "input" ? "input_ns" : "output_ns"}]
    if {$entry == "" || ![dict exists $entry $key]} {
      continue
    }
    set clock ""
    foreach name [dict keys $clocks] {
      set from [get_pins u_ptu/$name]
      if {[llength [get_timing_edges -from $from -to $pin]] > 0} {
        set clock $name
      }
    }
    if {$clock == ""} {
      if {$direction == "input" && $port_name in $::env(TRIAL_UNREAD)} {
        lappend unread $port_name
      } else {
        fail "$mode: $port_name has a budget but no timing arc in the model"
      }
      continue
    }
    lassign [dict get $entry $key] least most
    set reference [dict get $references $clock]
    set port [get_ports $port_name]
    if {$direction == "input"} {
      set_input_delay -clock $clock -max [expr {$reference + 1000 * $most}] $port
      set_input_delay -clock $clock -min [expr {$reference + 1000 * $least}] $port
      set_driving_cell -lib_cell [dict get $entry driver] $port
    } else {
      set_output_delay -clock $clock -max [expr {1000 * $most - $reference}] $port
      set_output_delay -clock $clock -min [expr {1000 * $least - $reference}] $port
      set_load [dict get $entry load_ff] $port
    }
    dict set budgeted $port_name [list [dict get $entry name] $direction]
  }

  # SLACK AT EVERY PORT
  # Inputs end at the block's pins, outputs at the chip's ports.
  set worst [dict create]
  foreach side {max min} {
    with_output_to_variable text [list report_checks -path_delay $side -format end -group_path_count 100000 \
      -endpoint_path_count 1 -digits 1]
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> endpoint required actual slack]} {
        continue
      }
      set port_name [regsub {^u_ptu/} $endpoint ""]
      if {![dict exists $budgeted $port_name]} {
        continue
      }
      dict set worst $port_name $side $slack
    }
  }

  set groups [dict create]
  dict for {port_name info} $budgeted {
    lassign $info group direction
    foreach side {max min} {
      if {![dict exists $worst $port_name $side]} {
        fail "$mode: $port_name is not timed for [expr {$side == "max" ? "setup" : "hold"}]"
        continue
      }
      set slack [dict get $worst $port_name $side]
      if {$slack < 0} {
        fail "$mode: $port_name misses its [expr {$side == "max" ? "setup" : "hold"}] budget by [expr {-$slack}] ps"
      }
      set group_key "$group $direction $side"
      if {![dict exists $groups $group_key] || $slack < [lindex [dict get $groups $group_key] 1]} {
        dict set groups $group_key [list $port_name $slack]
      }
    }
  }
  puts [format "%-6s %-7s %-6s %9s  %s" ports dir check slack_ps "worst port"]
  foreach group_key [lsort [dict keys $groups]] {
    lassign $group_key group direction side
    lassign [dict get $groups $group_key] port_name slack
    puts [format "%-6s %-7s %-6s %9.1f  %s" $group $direction [expr {$side == "max" ? "setup" : "hold"}] $slack $port_name]
  }
  puts "$mode: [dict size $budgeted] ports timed against a budget, [llength $unread] unread inputs without an arc"
}

if {$failures > 0} {
  puts "integration trial: [expr {$failures == 1 ? "1 fault" : "$failures faults"}]"
  exit 1
}
puts "integration trial: pass"
exit
