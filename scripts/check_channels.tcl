read_db $::env(CHECK_LAYOUT)

set limit $::env(CHECK_CHANNEL_LIMIT)
set passed 0
set failed 0
proc verdict {name faults} {
  if {[llength $faults]} {
    puts "FAIL $name: [llength $faults] faults, [join [lrange $faults 0 4] {; }]"
    incr ::failed
  } else {
    puts "PASS $name"
    incr ::passed
  }
}

proc box {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double([$block getDbUnitsPerMicron])} }
}

set block [ord::get_db_block]
set tiles {}
set regfiles {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    rast_tile { lappend tiles [list {*}[box $inst] [$inst getName]] }
    fakeregfile_128x64 { lappend regfiles [list {*}[box $inst] [$inst getName]] }
    fakeram_256x128 { lappend banks [list {*}[box $inst] [$inst getName]] }
  }
}
set tiles [lsort -real -index 0 $tiles]
set banks [lsort -real -index 0 $banks]

set faults {}
if {[llength $tiles] != 8} { lappend faults "[llength $tiles] tiles, not 8" }
if {[llength $regfiles] != 32} { lappend faults "[llength $regfiles] register files, not 32" }
if {[llength $banks] != 2} { lappend faults "[llength $banks] bank SRAMs, not 2" }
verdict blocks $faults

# BETWEEN TILES
# Tiles abut within each row. A core in two rows has its rows apart, with
# the collector region between them, which is a placement region and no
# plain channel.
set rows {}
foreach tile $tiles {
  dict lappend rows [lindex $tile 1] $tile
}
set faults {}
dict for {row_y row} $rows {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set width [expr {[lindex $right 0] - [lindex $left 2]}]
    puts [format "%s to %s: %.3f um" [lindex $left 4] [lindex $right 4] $width]
    if {$width < 0 || $width > $limit} { lappend faults [format "%s to %s %.3f um" [lindex $left 4] [lindex $right 4] $width] }
  }
}
if {[dict size $rows] > 2 || ([dict size $rows] == 2 && [llength [lindex [dict values $rows] 0]] != [llength [lindex [dict values $rows] 1]])} {
  lappend faults "tiles in [dict size $rows] rows of unequal length"
}
verdict tile_channels $faults

# TILES TO THEIR REGISTER FILES
# The register files of a tile face its memory pins, over it in R0 and under
# it in R180, each pair facing its channel.
set faults {}
foreach tile $tiles {
  lassign $tile x_low y_low x_high y_high name
  set index [string index $name end]
  set facing [lsearch -all -inline -glob $regfiles "* u_tile_mem$index.*"]
  if {[llength $facing] != 4} {
    lappend faults "$name has [llength $facing] register files"
    continue
  }
  if {[[$block findInst $name] getOrient] eq "R180"} {
    set width [expr {$y_low - [tcl::mathfunc::max {*}[lmap regfile $facing { lindex $regfile 3 }]]}]
  } else {
    set width [expr {[tcl::mathfunc::min {*}[lmap regfile $facing { lindex $regfile 1 }]] - $y_high}]
  }
  puts [format "%s to its register files: %.3f um" $name $width]
  if {$width < 0 || $width > $limit} { lappend faults [format "%s to its register files %.3f um" $name $width] }
  set facing [lsort -real -index 0 $facing]
  foreach {west east} $facing {
    set pair [expr {[lindex $east 0] - [lindex $west 2]}]
    puts [format "%s pair channel: %.3f um" $name $pair]
    if {$pair <= 0} { lappend faults [format "%s pair overlaps by %.3f um" $name $pair] }
  }
}
verdict memory_channels $faults

# BANK SRAMS TO THE FIRST TILE
# The bank SRAMs stand west of the first tile column, side by side or one
# above the other.
set faults {}
if {[llength $banks] && [llength $tiles]} {
  set width [expr {[lindex $tiles 0 0] - [lindex $banks end 2]}]
  puts [format "%s to %s: %.3f um" [lindex $banks end 4] [lindex $tiles 0 4] $width]
  if {$width < 0 || $width > $limit} { lappend faults [format "bank SRAMs to the first tile %.3f um" $width] }
}
verdict bank_channel $faults

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
