# FLOORPLAN
set core_utilization 0.53
set die_aspect 1.5                  ;# width over height of the outline
set core_margin 1.08                ;# four rows between core and die
set macro_master fakeram_256x128
set bank_channel 30.0               ;# logic channel between the two ways of a bank
set macro_halo 1.08
set rc_region_density 0.55          ;# engine cells over the free area of the region
set rc_strip_height 10.0            ;# always-on rows below the region
set page_buffer_channel 12.0        ;# logic channel in front of the eastern page buffer
set rc_region_gap 0.54              ;# rows kept clear around the region
set rc_instance u_ctrl.u_rc_engine
set cmp_pin_pitch 0.192

# POWER GRID
set bump_pitch 50.0
set bump_offset 25.0
set bump_pad 16.0
set mesh_width 1.6                  ;# M8 and M9 straps
set mesh_spacing 1.0

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.50                ;# with routability-driven placement
set tap_distance 25.0               ;# sign-off allows 30 um to a tap on each side
set scan_chain_count 16
