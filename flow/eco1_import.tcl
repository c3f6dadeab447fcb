source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco1_wire_import.tcl]

# The nets that the held routing routed take its wires, and every other wire stays as it was.
read_db $::env(ECO_IMPORT_DB)
set list [open $::env(ECO_IMPORT_NETS)]
set names [split [string trim [read $list]] "\n"]
close $list
set imported [import_wires $::env(ECO_IMPORT_DEF) $names]
if {$imported != [llength $names]} {
  error "imported the wires of $imported nets, not of [llength $names]"
}
puts "routing: wires of $imported nets taken from $::env(ECO_IMPORT_DEF)"

set_thread_count 8
hook_check_drc $results/eco1_import_drc.rpt
set faults [hook_check_wiring]
puts "wiring faults: $faults"
if {$faults > 0} {
  error "$faults wiring faults after the import"
}

write_db $::env(ECO_IMPORT_OUT)
exit
