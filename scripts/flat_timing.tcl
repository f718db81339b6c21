source flow/lib/libraries.tcl
source flow/lib/sdc.tcl
source flow/lib/flat.tcl
source flow/lib/checks.tcl

set part $::env(FLAT_PART)
set corner $::env(FLAT_CORNER)
set tile_folder $::env(FLAT_TILE)
set core_folder $::env(FLAT_CORE)
set core_stage $::env(FLAT_CORE_STAGE)
set results $::env(FLAT_RESULTS)
file mkdir $results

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

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

proc slacks {pin} {
  list [get_property $pin slack_max] [get_property $pin slack_min]
}

proc write_slacks {file slacks} {
  set channel [open $file w]
  dict for {name figures} $slacks {
    puts $channel [list $name {*}$figures]
  }
  close $channel
}

proc read_slacks {file} {
  if {![file exists $file]} {
    error "$file is missing; run the other part first"
  }
  set slacks {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    dict set slacks [lindex $line 0] [lrange $line 1 2]
  }
  close $channel
  return $slacks
}

# Each figure of one side against the other's, within limit ps. A figure
# that only one side has is a fault.
proc compare {name ours theirs limit} {
  set faults {}
  set worst 0.0
  set compared 0
  dict for {pin figures} $ours {
    if {![dict exists $theirs $pin]} {
      lappend faults "$pin has no counterpart"
      continue
    }
    foreach check {setup hold} mine $figures other [dict get $theirs $pin] {
      if {[finite $mine] != [finite $other]} {
        lappend faults "$pin is timed for $check on one side only"
        continue
      }
      if {![finite $mine]} continue
      incr compared
      set difference [expr {$mine - $other}]
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_pin "$pin $check"
      }
      if {abs($difference) > $limit} {
        lappend faults [format "%s %s off by %.1f ps" $pin $check $difference]
      }
    }
  }
  foreach pin [dict keys $theirs] {
    if {![dict exists $ours $pin]} {
      lappend faults "$pin is missing here"
    }
  }
  if {!$compared} {
    lappend faults "no figure to compare"
  } else {
    puts [format "%s: %d figures, largest difference %.1f ps (%s)" $name $compared $worst $worst_pin]
  }
  verdict $name $faults
}

proc report_slack {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $setup $total $hold]
  list $setup $hold
}

# A copy of the constraints in which each port budget counts from a named
# register rather than from the one nearest the mean arrival.
proc constraints_with_references {source references target} {
  set channel [open $source]
  set text [read $channel]
  close $channel
  dict for {clock pin} $references {
    set pattern [string map {[ \\[ ] \\]} $pin]
    set text [string map [list "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$pattern}\]\]"] $text]
  }
  if {[string first at_mean_arrival [regsub -all -line {^\s*#.*$} $text {}]] >= 0} {
    error "$source names a clock without a reference register"
  }
  set channel [open $target w]
  puts -nonewline $channel $text
  close $channel
  return $target
}

switch $part {
  flat - model - common {
    # HIERARCHY
    # The top on the tiles' netlists, or on their timing view. Each tile pin
    # gets the worst slack of the paths through it: in the flat design the
    # slack of the pins inside that the pin joins, in the modelled one the
    # slack of the view's pin.
    # Port budgets count from the register nearest the mean arrival. With
    # the views that is one of the top's own registers, while flat it can be
    # a tile's, which shares that tile's clock tree with the tile's own port
    # registers. So the models are compared with a flat run (common) whose
    # budgets count from the registers that the modelled run took.
    set mode $::env(FLAT_MODE)
    if {$part eq "model"} {
      read_modelled $corner $core_folder $core_stage $tile_folder
    } else {
      read_flat $corner $core_folder $core_stage $tile_folder
    }
    set ::clock_tree_built 1
    set constraints $::env(FLAT_SDC)
    set reference_file $results/references_${corner}_$mode.txt
    if {$part eq "common"} {
      if {![file exists $reference_file]} {
        error "$reference_file is missing; run the modelled part first"
      }
      set channel [open $reference_file]
      set references {}
      while {[gets $channel line] >= 0} {
        dict set references [lindex $line 0] [lindex $line 1]
      }
      close $channel
      set constraints [constraints_with_references $constraints $references $results/common_${corner}_$mode.sdc]
    }
    read_constraints $constraints
    set_propagated_clock [all_clocks]
    if {$part eq "model"} {
      set channel [open $reference_file w]
      foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set words [at_mean_arrival $clock]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
          error "$clock has no reference register"
        }
        set pin [get_full_name [lindex $words $at+1]]
        puts $channel [list $clock $pin]
        puts "$clock: port budgets count from $pin"
      }
      close $channel
    }
    lassign [report_slack "$part $mode $corner"] setup hold

    set boundary {}
    foreach tile [tile_instances] {
      foreach pin [get_pins $tile/*] {
        set name [get_full_name $pin]
        if {[string match */clk_core $name]} continue
        if {$part eq "model"} {
          set figures [slacks $pin]
        } else {
          set side [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]
          set figures {inf inf}
          foreach leaf [get_pins -of_objects [get_nets [list $name]]] {
            if {[get_property $leaf direction] eq $side} {
              lassign [slacks $leaf] leaf_setup leaf_hold
              set figures [list [expr {min([lindex $figures 0], $leaf_setup)}] [expr {min([lindex $figures 1], $leaf_hold)}]]
            }
          }
        }
        dict set boundary $name $figures
      }
    }
    write_slacks $results/boundary_${part}_${corner}_$mode.txt $boundary
    puts "[dict size $boundary] tile pins"

    switch $part {
      flat {
        set faults {}
        if {$setup < 0} { lappend faults [format "setup %.1f ps" $setup] }
        if {$hold < 0} { lappend faults [format "hold %.1f ps" $hold] }
        verdict flat_timing_$mode $faults

        # SCAN ENABLE SETTLING
        # The time from a change at scan_en to the last scan enable or test
        # enable, for the integration notes.
        if {$mode eq "shift"} {
          with_output_to_variable report { report_checks -from [get_ports scan_en] -path_delay max -digits 1 }
          if {![regexp {([-\d.]+)\s+[v^]\s+input external delay} $report -> launch] || ![regexp {([-\d.]+)\s+data arrival time} $report -> arrival]} {
            verdict scan_enable_settling_$corner [list "no path from scan_en"]
          } else {
            puts [format "scan_en settles %.1f ps after the port, on the latest path" [expr {$arrival - $launch}]]
            set enable_paths {}
            foreach delay {max min} {
              lappend enable_paths [get_property [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $delay] 0] slack]
            }
            puts [format "scan_en tree: setup WNS %.1f ps, hold WNS %.1f ps" {*}$enable_paths]
          }
        }

        # SCAN ENABLE IN THE CLK_FAB DOMAIN
        # The shift constraints hold scan_en's clk_fab loads at 1, since
        # against clk_core they would be crossings. Here its budget counts
        # against clk_fab instead, and those loads are timed.
        if {$mode eq "shift" && [llength [get_clocks -quiet clk_fab]]} {
          set pins [get_pins -filter "lib_pin_name == SE" -of_objects [concat [all_registers -clock clk_fab] \
            [get_cells -filter "ref_name =~ ICG*" u_fifo.g_entry*]]]
          unset_case_analysis $pins
          set port [get_ports scan_en]
          unset_input_delay -clock clk_core $port
          set_input_delay {*}[at_mean_arrival clk_fab] -max 2000 $port
          set_input_delay {*}[at_mean_arrival clk_fab] -min 0 $port
          set enable_setup inf
          set enable_hold inf
          foreach pin $pins {
            lassign [slacks $pin] pin_setup pin_hold
            if {[finite $pin_setup]} { set enable_setup [expr {min($enable_setup, $pin_setup)}] }
            if {[finite $pin_hold]} { set enable_hold [expr {min($enable_hold, $pin_hold)}] }
          }
          set faults {}
          if {![llength $pins]} {
            lappend faults "no scan enable pin in the clk_fab domain"
          } elseif {![finite $enable_setup] || ![finite $enable_hold]} {
            lappend faults "the clk_fab domain's scan enables are not timed"
          } else {
            puts [format "scan_en to %d clk_fab loads: setup WNS %.1f ps, hold WNS %.1f ps" [llength $pins] $enable_setup $enable_hold]
            if {$enable_setup < 0} { lappend faults [format "setup %.1f ps" $enable_setup] }
            if {$enable_hold < 0} { lappend faults [format "hold %.1f ps" $enable_hold] }
          }
          verdict scan_enable_clk_fab_$corner $faults
        }
      }
      common {
        compare model_against_flat_$mode [read_slacks $results/boundary_model_${corner}_$mode.txt] $boundary $::env(FLAT_MODEL_LIMIT)
      }
    }
  }

  arcs - liberty {
    # LEVEL VIEW
    # A level's own arcs against its view, under constraints that both can
    # take: each input launched and each output captured at its clock pin.
    # Both sessions take the constraints' derates, as the level above does:
    # the view holds them in its checks, and its delays take them from the
    # session. The top's own arcs run through the tiles' views of the same
    # corner, as its view does.
    set level $::env(FLAT_LEVEL)
    set folder [dict get [dict create rast_tile $tile_folder rast_core $core_folder] $level]
    set view [dict get $tile_views $corner]
    set libraries [kit_libraries $corner]
    if {$level eq "rast_core"} {
      lappend libraries {*}$::memory_libraries $tile_folder/rast_tile_$view.lib
    }
    if {$part eq "arcs"} {
      foreach file $libraries {
        read_liberty $file
      }
      read_verilog $folder/6_final.v
      link_design $level
      read_spef [level_parasitics $level $folder 6_final]
    } else {
      foreach file [concat $libraries $folder/${level}_$view.lib] {
        read_liberty $file
      }
      set channel [open $folder/6_final.v]
      set text [read $channel]
      close $channel
      set module [regexp -inline "module $level \\((.*?)\\);.*?endmodule" $text]
      if {![llength $module]} {
        error "no module $level in $folder/6_final.v"
      }
      set ports {}
      set declarations {}
      foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} [lindex $module 0]] {
        lappend ports $name
        lappend declarations "  $direction $range$name;"
      }
      if {![llength $ports]} {
        error "no ports found in $folder/6_final.v"
      }
      # The corners' sessions run side by side, so each writes its own copy.
      set wrapper $results/${level}_harness_${part}_$corner.v
      set channel [open $wrapper w]
      puts $channel "module ${level}_harness ([join $ports {, }]);"
      puts $channel [join $declarations \n]
      puts $channel "  $level u_level ([join [lmap port $ports { string cat .$port ($port) }] {, }]);"
      puts $channel "endmodule"
      close $channel
      read_verilog $wrapper
      link_design ${level}_harness
    }

    # Every input is launched and every output captured by each clock, and
    # the clocks are asynchronous, so each port is timed against the clock
    # of the registers behind it.
    set clock_ports {}
    foreach {clock period} {clk_core 1000 clk_fab 1250} {
      if {[llength [get_ports -quiet $clock]]} {
        create_clock -name $clock -period $period [get_ports $clock]
        lappend clock_ports [get_ports $clock]
      }
    }
    if {[llength [all_clocks]] > 1} {
      set groups {}
      foreach clock [all_clocks] {
        lappend groups -group $clock
      }
      set_clock_groups -asynchronous {*}$groups
    }
    set_propagated_clock [all_clocks]
    set inputs [all_inputs]
    foreach port $clock_ports {
      set inputs [lsearch -all -inline -not -exact $inputs $port]
    }
    foreach clock [all_clocks] {
      set_input_delay 0 -clock $clock -add_delay $inputs
      set_output_delay 0 -clock $clock -add_delay [all_outputs]
    }
    set_load 10 [all_outputs]
    # The top's constraints waive hold on the asynchronous reset pins, so its
    # view has no hold check there.
    set resets [get_ports -quiet {rst_core_n rst_fab_n}]
    if {[llength $resets]} {
      set_false_path -hold -from $resets
    }
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05

    # Every port starts and ends at the clock pin here, so the slacks are only
    # compared between the two sessions and no worst slack is printed, since
    # a negative hold figure would read as a miss.
    set ports {}
    foreach port [concat $inputs [all_outputs]] {
      dict set ports [get_full_name $port] [slacks $port]
    }
    write_slacks $results/ports_${part}_${level}_$corner.txt $ports
    puts "$part $level $corner: [dict size $ports] port slacks at the clock pins, for comparison only"
    if {$part eq "liberty"} {
      compare liberty_against_arcs_${level}_$corner $ports [read_slacks $results/ports_arcs_${level}_$corner.txt] $::env(FLAT_LIBERTY_LIMIT)
    }
  }

  default {
    error "unknown part $part"
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
