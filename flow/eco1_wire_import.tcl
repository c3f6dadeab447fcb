# Wires of the listed nets from a routed DEF, written into the loaded database with the wire encoder,
# since an incremental DEF read keeps no routing. The DEF's regular wiring holds only segments, vias
# and patches (RECT) on one layer each.
proc import_wires {def_file names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set wanted [dict create]
  foreach name $names {
    dict set wanted [string map {\\ {}} $name] 1
  }
  set source [open $def_file]
  set in_nets 0
  set net ""
  set imported 0
  set encoder [odb::dbWireEncoder]
  while {[gets $source line] >= 0} {
    set text [string trim $line]
    if {[string match "NETS *" $text]} {
      set in_nets 1
      continue
    }
    if {!$in_nets} {
      continue
    }
    if {[string match "END NETS*" $text]} {
      break
    }
    if {[string match "- *" $text]} {
      if {$net != ""} {
        $encoder end
        incr imported
      }
      set net ""
      set name [lindex $text 1]
      if {![dict exists $wanted [string map {\\ {}} $name]]} {
        continue
      }
      set net [$block findNet $name]
      if {$net == "NULL"} {
        error "wire import: no net $name in the database"
      }
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $encoder begin [odb::dbWire_create $net]
      continue
    }
    if {$net == "" || !([string match "+ ROUTED *" $text] || [string match "NEW *" $text])} {
      continue
    }
    set words [string map {( { } ) { } ; { }} $text]
    set words [lrange $words [expr {[lindex $words 0] == "+" ? 2 : 1}] end]
    set layer [$tech findLayer [lindex $words 0]]
    $encoder newPath $layer ROUTED
    lassign [lrange $words 1 2] x y
    $encoder addPoint $x $y
    set rest [lrange $words 3 end]
    if {[llength $rest] == 2} {
      lassign $rest x2 y2
      $encoder addPoint [expr {$x2 == "*" ? $x : $x2}] [expr {$y2 == "*" ? $y : $y2}]
    } elseif {[lindex $rest 0] == "RECT"} {
      $encoder addRect {*}[lrange $rest 1 4]
    } elseif {[llength $rest] == 1} {
      set via [$tech findVia [lindex $rest 0]]
      if {$via != "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia [lindex $rest 0]]
        if {$via == "NULL"} {
          error "wire import: no via [lindex $rest 0]"
        }
        $encoder addVia $via
      }
    } elseif {[llength $rest] != 0} {
      error "wire import: unread wiring of [$net getName]: $text"
    }
  }
  if {$net != ""} {
    $encoder end
    incr imported
  }
  close $source
  return $imported
}
