# A bad input for the ECO stage's port-register window: the routed database with a chain of
# LATE_BUFFERS small buffers put in front of the clock pin of one port register of clk_core, far more
# delay than one lift can take away. The ECO stage run on it must stop.
source flow/corners.tcl
source flow/clock_common.tcl

read_db $::env(LATE_SOURCE_DB)
set block [ord::get_db_block]
set count $::env(LATE_BUFFERS)

set registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [port_registers $block]]
set target ""
foreach inst $registers {
  set net [[$inst findITerm CLK] getNet]
  if {[string match *clk_core* [$net getName]]} {
    set target $inst
    break
  }
}
if {$target == ""} {
  error "no port register on a leaf net of clk_core"
}
set pin "[$target getName]/CLK"
lassign [$target getLocation] x y
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set added {}
for {set index 0} {$index < $count} {incr index} {
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] \
    -buffer_name late_clock_buffer -net_name late_clock_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  set inst [$block findInst [get_full_name $buffer]]
  [[$inst findITerm Y] getNet] setSigType CLOCK
  lappend added $inst
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "late branch: $count buffers in front of $pin"
write_db $::env(ROUTE_RESULTS)/routed.odb
exit
