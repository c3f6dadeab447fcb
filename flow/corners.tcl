source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4

# LIBRARIES
# The stages after placement time the slow corner for setup and the fast one for hold, as
# sign-off does. The SRAM has a typical view only, so the same file serves both corners.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef

# A report may ask for one corner alone, the typical one included.
set timing_corners {slow SS fast FF}
if {[info exists ::env(TIMING_CORNER)]} {
  set timing_corners [list $::env(TIMING_CORNER) [dict get {slow SS fast FF typical TT} $::env(TIMING_CORNER)]]
}
define_corners {*}[dict keys $timing_corners]
dict for {corner kit_corner} $timing_corners {
  foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${kit_corner}_nldm_2\[12\]*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/$macro_master.lib
}

# Repairs take no fractional-drive cells, which crowd the pins, nor scan flops, clock gates or
# the kit's clock inverters.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* CKINVDC*}

# RESULTS
set results $::env(ROUTE_RESULTS)
file mkdir $results

# Steps that need the router's own commands are procedures of the hooks file (LAYOUT_HOOKS).
source $::env(LAYOUT_HOOKS)
