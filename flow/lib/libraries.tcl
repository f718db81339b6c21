set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

proc kit_libraries {corner} {
  set files {}
  foreach flavor {LVT SLVT RVT} {
    lappend files \
      $::lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib \
      $::lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
  }
  return $files
}

# The memories have a typical view only, which serves every corner.
set memory_libraries [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x128.lib]
set tile_views [dict create SS slow TT typical FF fast]
