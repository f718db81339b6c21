# Reached by vias from M5, the memories' M4 edge pins left about 2,500 M4
# spacing faults against the macros' own shapes that the router could not
# clear. M5 is barred over the pin columns while routing, so that every pin
# is reached on M4 from the channel. The blockages are returned, to be taken
# away after routing.
proc block_memory_pin_columns {} {
  set block [ord::get_db_block]
  set m5 [[[ord::get_db] getTech] findLayer M5]
  set reach [$block micronsToDbu 0.076]
  set blockages {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {fakeregfile_128x64 fakeram_256x128}} continue
    set low inf
    set high -inf
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
      set box [$iterm getBBox]
      set low [expr {min($low, [$box xMin])}]
      set high [expr {max($high, [$box xMax])}]
    }
    set box [$inst getBBox]
    lappend blockages [odb::dbObstruction_create $block $m5 [expr {$low - $reach}] [$box yMin] [expr {$high + $reach}] [$box yMax]]
  }
  return $blockages
}
