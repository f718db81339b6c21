# Arrivals and delay cells of the core clock, for the tree stage and for the
# retuning of the memories' clock pins on global routes.
proc tile_insertion {view} {
  set channel [open $::tile_lib_dir/rast_tile_$view.arrival]
  lassign [gets $channel] clock arrival
  close $channel
  return $arrival
}
set tile_insertion [tile_insertion slow]
set delay_cells 0

proc sta_pin {iterm} {
  get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc late_arrival {iterm} {
  get_property [sta_pin $iterm] arrival_max_rise
}

proc tile_register_arrival {tile} {
  set pin [[[ord::get_db_block] findInst $tile] findITerm clk_core]
  expr {[late_arrival $pin] + $::tile_insertion}
}

proc top_register_arrival {} {
  mean [lmap times [dict values [register_clock_arrivals clk_core]] { lindex $times 1 }]
}

# The registers whose outputs reach the bank SRAMs.
proc feeder_clock_pins {} {
  set pins {}
  foreach cell [get_cells -filter "ref_name == fakeram_256x128" *] {
    foreach pin [get_fanin -to [get_pins -filter "direction == input" [get_full_name $cell]/*] -startpoints_only] {
      if {[string match */CLK [get_full_name $pin]]} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  lsort -unique $pins
}

proc feeder_arrival {} {
  mean [lmap pin $::feeders { get_property [get_pins $pin] arrival_max_rise }]
}

proc macro_target {offset args} {
  expr {[{*}$args] + $offset}
}

proc delay_ahead {pins location name} {
  insert_buffer -buffer_cell $::delay_buffer -load_pins [lmap iterm $pins { sta_pin $iterm }] \
    -location $location -buffer_name $name -net_name ${name}_net
}

# The clock driver of a memory group, and the target of its pins' arrival.
proc memory_clock_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^regfile_clock_(\d)_\d$} [$inst getName] -> tile]} {
      dict set drivers [$inst getName] [list macro_target $::macro_clock_offset tile_register_arrival u_tile$tile]
    } elseif {[$inst getName] eq "bank_clock"} {
      dict set drivers bank_clock [list macro_target $::macro_clock_offset feeder_arrival]
    }
  }
  return $drivers
}

# Delay cells go in ahead of a driver, or come out, until the mean arrival at
# its pins is within macro_clock_tolerance of the target.
proc tune_memory_clock {name target_script estimate} {
  set block [ord::get_db_block]
  set driver [$block findInst $name]
  set pins [lmap iterm [[[$driver findITerm Y] getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  lassign [iterm_location [$driver findITerm Y]] x y
  for {set round 0} {$round < 30} {incr round} {
    {*}$estimate
    set arrival [mean [lmap iterm $pins { late_arrival $iterm }]]
    set target [uplevel #0 $target_script]
    if {$arrival < $target - $::macro_clock_tolerance} {
      delay_ahead [list [$driver findITerm A]] [list $x $y] ${name}_delay_[incr ::delay_cells]
      continue
    }
    set feeder [[[$driver findITerm A] getNet] getFirstDriverInst]
    if {$arrival > $target + $::macro_clock_tolerance && [string match ${name}_delay_* [$feeder getName]]} {
      remove_buffers [get_cells [$feeder getName]]
      continue
    }
    break
  }
  puts [format "%s: %d pins at %.1f for %.1f" $name [llength $pins] $arrival $target]
  list $arrival $target
}

# Outputs timed against the core clock: the serializer stream and every scan
# chain's output but the two clk_fab chains', which the RTL numbers last.
proc core_clock_outputs {} {
  set outputs $::serial_outputs
  set chains [llength [port_names scan_out*]]
  for {set chain 0} {$chain < $chains - $::fabric_chains} {incr chain} {
    lappend outputs "scan_out\[$chain\]"
  }
  return $outputs
}

# The core clock's arrival at a pin in one scene, midway between early and late.
proc scene_arrival {pin scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 3 $pin
  }
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk_core arrival at $pin in $scene"
  }
  expr {($early + $late) / 2}
}

# How much later the tiles' registers are clocked than the top's own at the
# fast corner, where the top's tree runs furthest ahead of them.
proc tile_lead_at_fast {scene} {
  set tiles [lmap pin [get_pins u_tile*/clk_core] { expr {[scene_arrival [get_full_name $pin] $scene] + [tile_insertion fast]} }]
  expr {[mean $tiles] - [mean_clock_arrival clk_core $scene]}
}
