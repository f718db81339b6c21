# Reads the constraints and fails on any pattern that matches nothing. The
# object queries are wrapped while the files are read, and each pattern of a
# query is tried on its own, since one matching pattern hides another that
# matches nothing.
proc read_constraints {files {mode ""}} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::unmatched_patterns {}
  foreach query $queries {
    rename ::$query ::plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set options {}
      set patterns {}
      set of_objects 0
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -glob -- $word {
          -of_objects { set of_objects 1; lappend options $word [lindex $args [incr index]] }
          -filter - -hsc { lappend options $word [lindex $args [incr index]] }
          -* { lappend options $word }
          default { lappend patterns {*}$word }
        }
      }
      if {!$of_objects} {
        foreach pattern $patterns {
          if {![llength [::plain_QUERY -quiet {*}[lsearch -all -inline -not -exact $options -quiet] $pattern]]} {
            lappend ::unmatched_patterns "QUERY $pattern"
          }
        }
      }
      ::plain_QUERY {*}$args
    }]
  }
  set code [catch {
    foreach file $files {
      if {$mode eq ""} {
        read_sdc $file
      } else {
        read_sdc -mode $mode $file
      }
    }
  } message options]
  foreach query $queries {
    rename ::$query {}
    rename ::plain_$query ::$query
  }
  if {$code} {
    return -options $options $message
  }
  if {[llength $::unmatched_patterns]} {
    error "constraints match nothing: [join $::unmatched_patterns {; }]"
  }
}

# One scene for each mode at each corner: the modes are named by their
# constraint files, the corners by their Liberty files.
proc read_scenes {modes slow_files fast_files} {
  foreach file $fast_files {
    if {$file ni $slow_files} {
      read_liberty $file
    }
  }
  dict for {mode files} $modes {
    read_constraints $files $mode
  }
  dict for {mode files} $modes {
    define_scene ${mode}_slow -mode $mode -liberty $slow_files
    define_scene ${mode}_fast -mode $mode -liberty $fast_files
  }
}

# Port delays that the constraints add with -add_delay pile up when they are
# read again, so each mode's port delays are dropped first.
proc read_scenes_again {modes} {
  dict for {mode files} $modes {
    set_mode $mode
    with_output_to_variable dropped {
      foreach clock [all_clocks] {
        unset_input_delay -clock $clock [all_inputs]
        unset_output_delay -clock $clock [all_outputs]
      }
    }
    read_constraints $files $mode
  }
}

# Tightens the hold budget of some outputs by margin in every mode, against
# the reference that the constraints take for the clock.
proc tighten_output_hold {modes clock_name patterns margin} {
  dict for {mode files} $modes {
    set_mode $mode
    set_output_delay {*}[at_mean_arrival $clock_name] -min [expr {-$margin}] [get_ports $patterns]
  }
}
