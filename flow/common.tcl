source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4

# LIBRARIES
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef

foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/$macro_master.lib

# Repairs take no fractional-drive cells, which crowd the pins, nor scan flops or clock gates,
# which only the scan and clock steps place, nor the kit's clock inverters, which belong to clock
# nets only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* CKINVDC*}

set results $::env(PLACE_RESULTS)

# Steps that need the router's own commands are procedures of the hooks file (LAYOUT_HOOKS).
source $::env(LAYOUT_HOOKS)
