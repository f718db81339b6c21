source flow/lib/libraries.tcl
source flow/lib/sdc.tcl
source flow/lib/flat.tcl
source flow/lib/checks.tcl

set corner $::env(CHECK_CORNER)
set tile_folder $::env(CHECK_TILE)
set core_folder $::env(CHECK_CORE)
set core_stage $::env(CHECK_CORE_STAGE)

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

proc middle {times} {
  expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

proc spread {arrivals} {
  set middles [lmap times [dict values $arrivals] { middle $times }]
  expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}
}

proc late_mean {arrivals} {
  mean [lmap times [dict values $arrivals] { lindex $times 1 }]
}

proc late_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# The register clock pins that a clock pin reaches through buffers and
# inverters alone.
proc tree_sinks {pin} {
  set sinks {}
  set source [expr {[llength [get_ports -quiet $pin]] ? [get_ports $pin] : [get_pins $pin]}]
  foreach load [get_pins -of_objects [get_nets -of_objects $source] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend sinks {*}[tree_sinks [get_full_name $output]]
      }
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      lappend sinks [get_full_name $load]
    }
  }
  return $sinks
}

proc pin_clocks {pin} {
  lsort -unique [lmap clock [get_property [get_pins $pin] clocks] { get_name $clock }]
}

if {$::env(CHECK_PART) eq "tile"} {
  # TILE
  # The tile alone, with its clock pin ideal, against its tree targets.
  foreach file [kit_libraries $corner] {
    read_liberty $file
  }
  read_verilog $tile_folder/6_final.v
  link_design rast_tile
  read_spef [level_parasitics rast_tile $tile_folder 6_final]
  read_mode_constraints $::env(CHECK_TILE_SDC)
  set arrivals [register_clock_arrivals clk_core]
  if {![dict size $arrivals]} {
    error "no register of the tile is clocked by clk_core"
  }
  set insertion [tcl::mathfunc::max {*}[lmap times [dict values $arrivals] { lindex $times 1 }]]
  set skew [spread $arrivals]
  puts [format "tile at %s: %d registers, insertion %.1f ps, skew %.1f ps" $corner [dict size $arrivals] $insertion $skew]
  set faults {}
  if {$insertion > $::env(CHECK_TILE_INSERTION)} { lappend faults [format "insertion %.1f over %s" $insertion $::env(CHECK_TILE_INSERTION)] }
  if {$skew > $::env(CHECK_TILE_SKEW)} { lappend faults [format "skew %.1f over %s" $skew $::env(CHECK_TILE_SKEW)] }
  verdict tile_tree $faults
} else {
  # FLAT
  read_flat $corner $core_folder $core_stage $tile_folder
  read_mode_constraints $::env(CHECK_CORE_SDC)
  set all [register_clock_arrivals clk_core]
  set tiles [tile_instances]
  if {[llength $tiles] != 8} {
    error "the top holds [llength $tiles] tiles"
  }

  # ROOT TO FLOP
  set faults {}
  set insertion [tcl::mathfunc::max {*}[lmap times [dict values $all] { lindex $times 1 }]]
  puts [format "clk_core at %s: %d registers, latest arrival %.1f ps" $corner [dict size $all] $insertion]
  if {$insertion > $::env(CHECK_CORE_INSERTION)} { lappend faults [format "latest arrival %.1f over %s" $insertion $::env(CHECK_CORE_INSERTION)] }
  verdict root_to_flop $faults

  # SKEW ACROSS THE TILES
  set faults {}
  set inside {}
  set tile_means {}
  foreach tile $tiles {
    set own [dict filter $all key $tile/*]
    if {![dict size $own]} {
      lappend faults "$tile has no clocked register"
      continue
    }
    set inside [dict merge $inside $own]
    dict set tile_means $tile [late_mean $own]
    set pin_arrival [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects [get_nets $tile/clk_core]] { get_property $pin arrival_max_rise }]]
    puts [format "%s: clock pin at %.1f ps, %d registers, late mean %.1f ps, skew %.1f ps" \
      $tile $pin_arrival [dict size $own] [dict get $tile_means $tile] [spread $own]]
  }
  set skew [spread $inside]
  puts [format "skew across the tiles' registers %.1f ps" $skew]
  if {$skew > $::env(CHECK_CORE_SKEW)} { lappend faults [format "skew %.1f over %s" $skew $::env(CHECK_CORE_SKEW)] }
  verdict tile_skew $faults

  # TOP REGISTERS BY CLOCK GROUP
  # Each of the top's own registers belongs to the clock gate that its tree
  # passes, or to a clock's ungated tree. The groups are reported, the core
  # clock's against the tiles' mean register arrival, and bound by no target.
  set own [dict merge $all [register_clock_arrivals clk_fab]]
  set groups [dict create "clk_core ungated" [tree_sinks clk_core] "clk_fab ungated" [tree_sinks clk_fab]]
  foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
    set name [regsub {\.u_icg$} [get_full_name $cell] {}]
    dict set groups "[pin_clocks [get_full_name $cell]/CLK] $name" [tree_sinks [get_full_name $cell]/GCLK]
  }
  set tile_mean [mean [lmap times [dict values $inside] { middle $times }]]
  set middles_of {clk_core {} clk_fab {}}
  set means_of {clk_core {} clk_fab {}}
  dict for {name pins} $groups {
    set middles {}
    foreach pin $pins {
      if {[dict exists $own $pin]} {
        lappend middles [middle [dict get $own $pin]]
      }
    }
    if {![llength $middles]} continue
    set clock [lindex $name 0]
    dict lappend middles_of $clock {*}$middles
    dict lappend means_of $clock [mean $middles]
    set against [expr {$clock eq "clk_core" ? [format " (%+.1f against the tiles)" [expr {[mean $middles] - $tile_mean}]] : ""}]
    puts [format "group %s: %d registers, mean %.1f ps%s, spread %.1f ps" $name [llength $middles] [mean $middles] $against \
      [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]]
  }
  foreach clock {clk_core clk_fab} {
    set middles [dict get $middles_of $clock]
    set means [dict get $means_of $clock]
    puts [format "top registers of %s at %s: %d in %d groups, mean %.1f ps, group means within %.1f ps, all within %.1f ps" \
      $clock $corner [llength $middles] [llength $means] [mean $middles] \
      [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}] \
      [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]]
  }
  puts [format "tiles' registers at %s: mean %.1f ps" $corner $tile_mean]

  # MACRO CLOCK PINS
  # Each register file is clocked by clk_core at its tile's mean register
  # arrival, the bank SRAMs at the mean arrival of the registers that feed them.
  set faults {}
  set window $::env(CHECK_MACRO_WINDOW)
  set regfiles [get_cells -hier -filter "ref_name == fakeregfile_128x64" *]
  if {[llength $regfiles] != 32} { lappend faults "[llength $regfiles] register files, not 32" }
  foreach cell $regfiles {
    set name [get_full_name $cell]
    if {![regexp {u_tile_mem(\d)} $name -> index] || ![dict exists $tile_means u_tile$index]} {
      lappend faults "$name has no tile"
      continue
    }
    set target [dict get $tile_means u_tile$index]
    foreach pin {rclk wclk} {
      if {[pin_clocks $name/$pin] ne "clk_core"} { lappend faults "$name/$pin clocked by [pin_clocks $name/$pin]" }
      set arrival [late_arrival $name/$pin]
      puts [format "%s/%s at %.1f ps, tile %.1f ps, off by %.1f" $name $pin $arrival $target [expr {$arrival - $target}]]
      if {abs($arrival - $target) > $window} { lappend faults [format "%s/%s off by %.1f ps" $name $pin [expr {$arrival - $target}]] }
    }
  }
  set banks [get_cells -hier -filter "ref_name == fakeram_256x128" *]
  if {[llength $banks] != 2} { lappend faults "[llength $banks] bank SRAMs, not 2" }
  foreach cell $banks {
    set name [get_full_name $cell]
    set feeders {}
    foreach start [get_fanin -to [get_pins -filter "direction == input" $name/*] -startpoints_only] {
      set pin [get_full_name $start]
      if {[dict exists $all $pin]} { lappend feeders [lindex [dict get $all $pin] 1] }
    }
    if {![llength $feeders]} {
      lappend faults "$name has no feeding register"
      continue
    }
    set target [mean $feeders]
    if {[pin_clocks $name/clk] ne "clk_core"} { lappend faults "$name/clk clocked by [pin_clocks $name/clk]" }
    set arrival [late_arrival $name/clk]
    puts [format "%s/clk at %.1f ps, %d feeding registers %.1f ps, off by %.1f" $name $arrival [llength $feeders] $target [expr {$arrival - $target}]]
    if {abs($arrival - $target) > $window} { lappend faults [format "%s/clk off by %.1f ps" $name [expr {$arrival - $target}]] }
  }
  verdict macro_clocks $faults
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
