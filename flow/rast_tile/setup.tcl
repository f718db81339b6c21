set design rast_tile
set results $::env(LAYOUT_RESULTS)
file mkdir $results

# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor {L SL R} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# LIBRARIES
# The stages read SS. A timing view reads only the corner that it describes.
set corner SS
if {[info exists ::env(LAYOUT_CORNER)]} {
  set corner $::env(LAYOUT_CORNER)
}
set lib_dir $platform/lib/NLDM
set liberty_files {}
foreach flavor {LVT SLVT RVT} {
  lappend liberty_files \
    $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
}
foreach file $liberty_files {
  read_liberty $file
}

# Hold is also repaired at FF, which the clock and route stages read.
set fast_liberty_files [string map [list _${corner}_ _FF_] $liberty_files]

# Repair adds only LVT cells, so that the SLVT share stays as synthesis left it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL *_ASAP7_75t_R}

# FLOORPLAN
set site asap7sc7p5t
set die_size {121.5 60.75}
set max_utilization 0.60
set core_margin 1.08
set tap_cell TAPCELL_ASAP7_75t_L

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# PINS
set pin_layer_ns M5
set pin_layer_ew M6
set pin_step_ew 2
# The top's router drops every south net to M4 right at its pin, so the south
# pins stand four tracks apart. At two, the gray pins beside the clock pin left
# M4 spacing faults at the top.
set pin_step_south 4
# The memory ports take every free track, so that each pair of register
# files at the top, with its channel, fits over half of the tile.
set pin_step_memory 1
set chain_lane_center 0.30
set fanin_depth 3
set north_channel_centers {0.25 0.75}
set pin_keepout_depth 1.62

# POWER GRID
# The M5 straps are four times as dense as the kit's grid and the M6 straps twice, for
# the drop limit of 0.4%. Most of the drop is in the rails between strap vias.
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 1.35 offset 0.300}
set strap_m6 {width 0.288 spacing 0.096 pitch 2.7 offset 0.513}

# SCAN
set scan_max_length 800
set enable_buffer_cells BUFx6f_ASAP7_75t_L
set enable_fanout 16

# PLACEMENT
set placement_density 0.65
set memory_port_buffer BUFx4f_ASAP7_75t_L

# CLOCK TREE
# Below the root the tree takes buffers of at most 8 fingers, which take a
# third less energy an edge than 12. Its registers' pins are most of its load.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_tree_skew 40
set clock_max_insertion 350
set clock_max_skew 80
set hold_margin 10

# LEAKAGE RECOVERY
# Cells move to RVT only while every path keeps the flow's setup margin and
# hold stays over the routed tile's hold margin.
set vt_setup_margin 20
set vt_hold_margin 12

# ROUTE
set routing_adjustment 0.25
set fill_cells {}
foreach flavor {L SL R} {
  foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

source flow/lib/checks.tcl
source flow/lib/repair.tcl
