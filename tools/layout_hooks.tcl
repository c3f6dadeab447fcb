# Layout hooks: the steps of the layout flow that use commands or options of laypnr that
# OpenROAD does not have. The flow's scripts in flow/ and scripts/ call these procedures and
# keep to OpenROAD's commands themselves. tools.mk passes this file's path as LAYOUT_HOOKS.

# Extraction rules for extracted parasitics on routed wires.
proc hook_extraction_rules {} {
  set_extraction_rules_file $::platform/rcx_patterns.rules
}

# Parasitics of the routed wires for timing.
proc hook_extract {} {
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
}

# Routes a copy without timing and returns 1 when the placement is likely to route clean.
# The crowded places go to report_file, the worst first.
proc hook_check_routability {report_file} {
  return [check_routability -report_file $report_file]
}

# Detailed routing, stopped after time_limit seconds if it has not converged.
proc hook_detailed_route {drc_report time_limit} {
  detailed_route -output_drc $drc_report -droute_time_limit $time_limit -verbose 1
}

# Timing repair on extracted wires: each round repairs, routes the touched nets again and
# is taken back if it loses.
proc hook_repair_routed {rounds hold_margin route_time_limit {setup_margin 0}} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -route_args [list -droute_time_limit $route_time_limit]
}

# Opens, dangling wires and unrouted nets; returns their count.
proc hook_check_wiring {} {
  return [check_wiring]
}

# Clears the router's last markers on the routed database; returns how many are left.
proc hook_finish_route {} {
  return [finish_route]
}

# Design-rule check of the routed wires without routing.
proc hook_check_drc {drc_report} {
  detailed_route -check_only -output_drc $drc_report
}

# Timing model of the block at its ports, as one Liberty cell ptu in library_name. laypnr heads the
# file with a comment that names itself and its build; that line gives way to comment, so that a
# committed view names the project's script that wrote it and stays equal across tool builds.
proc hook_write_timing_model {file library_name comment} {
  write_timing_model -library_name $library_name -cell_name ptu $file.raw
  set raw [open $file.raw r]
  set text [read $raw]
  close $raw
  if {![regsub {^/\* generated-by: [^\n]*\*/\n} $text "/* $comment */\n" text]} {
    error "write_timing_model wrote no generated-by line at the head of $file.raw"
  }
  set model [open $file w]
  puts -nonewline $model $text
  close $model
  file delete $file.raw
}
