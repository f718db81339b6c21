# Parasitics of a level's stage, as the flow extracted or estimated them. The
# tile's timing views are written from the same file, so that the view, the
# tile's own arcs and the flat design all see one extraction at every corner.
# Global routing writes one estimate for each scene, and all are alike.
proc level_parasitics {name folder stage} {
  set files [lsort [glob -nocomplain $folder/$stage.spef $folder/${stage}_*.spef]]
  if {![llength $files] || [file mtime [lindex $files 0]] < [file mtime $folder/$stage.v]} {
    error "no parasitics of $name in $folder for $stage"
  }
  lindex $files 0
}

# The top and every tile from their netlists, each with its own parasitics,
# at one corner. Fill and taps have no timing view and stay empty.
proc read_flat {corner core_folder core_stage tile_folder} {
  foreach file [concat [kit_libraries $corner] $::memory_libraries] {
    read_liberty $file
  }
  read_verilog $tile_folder/6_final.v
  read_verilog $core_folder/$core_stage.v
  link_design rast_core
  read_spef [level_parasitics rast_core $core_folder $core_stage]
  foreach tile [tile_instances] {
    read_spef -path $tile [level_parasitics rast_tile $tile_folder 6_final]
  }
}

# The top alone, with the tile by its timing view.
proc read_modelled {corner core_folder core_stage tile_folder} {
  foreach file [concat [kit_libraries $corner] $::memory_libraries $tile_folder/rast_tile_[dict get $::tile_views $corner].lib] {
    read_liberty $file
  }
  read_verilog $core_folder/$core_stage.v
  link_design rast_core
  read_spef [level_parasitics rast_core $core_folder $core_stage]
}

proc tile_instances {} {
  lsort [lmap cell [get_cells -filter "ref_name == rast_tile" *] { get_full_name $cell }]
}

proc read_mode_constraints {file} {
  set ::clock_tree_built 1
  read_sdc $file
  set_propagated_clock [all_clocks]
}
