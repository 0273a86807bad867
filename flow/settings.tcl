# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram7_256x256.lef \
  $platform_dir/lef/fakeram7_256x32.lef]

# Standard cells come first, so that the session's units are the cells' ps and fF
# rather than the SRAM views' ns and pF.
set slow_libs {}
foreach vt {LVT SLVT} {
  lappend slow_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend slow_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend slow_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend slow_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
lappend slow_libs $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram7_256x32.lib

# The SRAMs have one view, so the fast corner reads it too.
set fast_libs {}
foreach vt {LVT SLVT} {
  lappend fast_libs $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
  lappend fast_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  lappend fast_libs $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
  lappend fast_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
  lappend fast_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
}
lappend fast_libs $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram7_256x32.lib

# The platform's list, and DFFHQx4, which has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# FLOORPLAN
# Core origin, core size and die margin are multiples of 2.16 um in y, where the
# 0.27 um rows meet the 0.048 um M4 tracks of the SRAM pins.
set site_name asap7sc7p5t
set core_margin 2.16
# The outline was fixed at RTL freeze, so that cells, taps and macros fill 52% of it.
set core_sites 5752                             ;# 310.608 um
set core_rows 816                               ;# 220.32 um

# MACROS
set data_master fakeram7_256x256
set link_master fakeram7_256x32
set macro_grid_y 2.16
set link_gap 1.2                                ;# link top to data bottom, keeps 2.16 um grid
set pair_gap 0.54                               ;# back to back between port pairs
set macro_halo_x 2.16
set macro_halo_y 1.08
set tap_distance 25

# POWER GRID
# Pairs of straps are given as width, VDD to VSS spacing, pair pitch and offset in um.
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.3}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 4.856 10.8 2.7}
set m8_strap {1.6 3.4 10.0 2.5}
set m9_strap {1.6 3.4 10.0 2.5}
set m8_resistance 8.4e-3                        ;# kohm/um, the extraction rules' value
set m9_resistance 8.9e-3

# BUMPS
set bump_pitch 50.0
set bump_pad 16.0

# PINS
set south_layer M5
set west_layer M4
set pin_track_spacing 3
set pin_length 0.192
set west_pin_spacing 2.16

# PLACEMENT
set min_routing_layer M2
set max_routing_layer M7
# Clock nets that drive tree cells only take M5 to M7; the global router
# gives this range to no leaf net. They keep the default width, because the
# kit's rules M6.W.3 and M7.W.3 forbid a wire of an even multiple of the
# minimum width, and W2's DRC found double-width clock wires breaking them.
set min_clock_layer M5
set place_density_margin 0.20

# SCAN
set scan_chain_count 12
set scan_column_width 3.0
set sync_pattern {*reset_sync*}
