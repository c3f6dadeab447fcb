source [file join [file dirname [info script]] corners.tcl]

# A scratch design from the DEF in which every net but those to route is special, so that the router
# takes their wires as fixed shapes and cannot route them again.
read_def $::env(HOLD_DEF)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count 8

global_route -verbose
hook_detailed_route $::env(HOLD_DRC) 1800
write_def $::env(HOLD_ROUTED)
exit
