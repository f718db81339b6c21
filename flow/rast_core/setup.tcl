set design rast_core
set results $::env(LAYOUT_RESULTS)
file mkdir $results

# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor {L SL R} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_lefs [list $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram_256x128.lef $::env(TILE_LEF)]

# LIBRARIES AT SS
set lib_dir $platform/lib/NLDM
foreach flavor {LVT SLVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL *_ASAP7_75t_R}

# FLOORPLAN
# Block origins keep to a grid on which the M3 to M7 tracks of the blocks and
# the top coincide.
set site asap7sc7p5t
set block_grid 0.576
set core_margin 2.16
set tile_channel 5.184
set collector_height 13.5
set macro_gap 2.304
set pair_margin 2.0
set feeder_width 12.0
set bank_channel 14.0
set feeder_gap 6.0
set tap_cell TAPCELL_ASAP7_75t_L
set halo 2.0
set row_min_width 14.0

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# PINS
set pin_layer_ns M5
set pin_layer_ew M4
set pin_step 2

# POWER GRID
# The M8 and M9 straps of each net repeat at the bump pitch, those of VSS
# half a pitch from those of VDD, so that every bump lands on a strap of its
# own net.
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 0.300}
set strap_m6 {width 0.288 spacing 0.096 pitch 2.7 offset 0.513}
set strap_m7 {width 0.544 spacing 0.544 pitch 10.8 offset 1.0}
set bump_pitch 50.0
set bump_size 16.0
set strap_top_width 1.6

source flow/lib/checks.tcl
