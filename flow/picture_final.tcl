set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

# OUTLINE, NOTCH AND RC REGION
# The labels that the pictures get are written beside them as lines of x, y and text in um.
set die [$block getDieArea]
set margin [expr {8 * $dbu}]
set area [list [um [expr {[$die xMin] - $margin}]] [um [expr {[$die yMin] - $margin}]] \
  [um [expr {[$die xMax] + $margin}]] [um [expr {[$die yMax] + $margin}]]]
set labels [open $::env(PICTURE_LABELS) w]
puts $labels "area $area"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    puts $labels "notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $labels "region [$region getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}

# PINS BY INTERFACE
# The span of each interface's pins, which the labels name.
set interfaces {
  {^req} "request lanes"
  {^(clk_|rst_|rc_isolate|scan_|test_mode)} "clocks, resets, scan"
  {^dram_tr} "translations"
  {^dram_} "PTU memory port"
  {^cmp_} "compressor sizes"
  {^(axi_|irq)} "AXI4-Lite, irq"
}
set spans [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name ""
  foreach {pattern interface} $interfaces {
    if {$name == "" && [regexp $pattern [$bterm getName]]} {
      set name $interface
    }
  }
  if {$name == ""} {
    error "port [$bterm getName] belongs to no interface"
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![dict exists $spans $name]} {
    dict set spans $name [list $x $y $x $y]
  }
  lassign [dict get $spans $name] x0 y0 x1 y1
  dict set spans $name [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
dict for {name span} $spans {
  puts $labels "pins [join [lmap value $span {um $value}]] $name"
}
close $labels

# PICTURES
# The overview leaves out the standard cells, the supplies and the signal wires, so the macros, the
# RC region, the notch and the clock tree stand out. The supply picture shows the M9 straps that
# the bumps land on.
set overview {}
foreach control {{Nets/Signal false} {Nets/Power false} {Nets/Ground false} {Nets/Clock true}
                 {Instances/StdCells/* false} {Instances/Physical/* false} {Instances/Macro true}
                 {Misc/Regions true} {Layers/M1 false} {Layers/M2 false} {Layers/M3 false}} {
  lappend overview -display_option $control
}
save_image -resolution 0.25 -area $area {*}$overview $::env(PICTURE_OVERVIEW)

set supplies {}
foreach control {{Nets/Signal false} {Nets/Clock false} {Nets/Power true} {Nets/Ground true}
                 {Instances/StdCells/* false} {Instances/Physical/* false} {Instances/Macro true}
                 {Misc/Instances/Names false} {Misc/Regions true}} {
  lappend supplies -display_option $control
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend supplies -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 -area $area {*}$supplies $::env(PICTURE_SUPPLIES)
exit
