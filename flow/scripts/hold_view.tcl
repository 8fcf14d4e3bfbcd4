# Sourced by views.tcl and top_views.tcl after write_timing_model.
#
# HOLD VIEW
# write_timing_model gives each clocked output the latest arrival of the
# session, without derates, at every corner (OpenSTA's MakeTimingModel takes
# the max of its paths even for the fast view). The top judges hold with the
# fast view, so there the arc came out late by the spread between the latest
# and the earliest arrival at the port: 7.4 ps on lane 3's hit_data[44] in run
# G3, where flat timing of the top missed hold by 6.5 ps and the top's flow and
# sign-off, on these views, met it by 3.3 ps. The fast view's clocked outputs
# are therefore moved to their earliest arrival, both edges of the output
# apart. The slow and typical views keep the latest, for setup. Setup at the
# fast corner across a partition's outputs then reads early at the top; flat
# timing checks it in full.
proc clocked_output_spreads {} {
  unset_timing_derate
  set spreads [dict create]
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1 || [get_property [lindex $sources 0] direction] ne "input"} {
      continue
    }
    set clock_port [get_full_name [lindex $sources 0]]
    foreach port [all_outputs] {
      foreach edge {rise fall} {
        set arrivals {}
        foreach delay {min max} {
          set path [find_timing_paths -rise_from $clock -${edge}_to $port -path_delay $delay -unconstrained]
          if {[llength $path] == 1} {
            lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
          }
        }
        if {[llength $arrivals] == 2} {
          lassign $arrivals early late
          if {$late < $early} {
            error "views: [get_full_name $port] $edge: latest arrival $late before earliest $early"
          }
          dict set spreads "[get_full_name $port] $clock_port $edge" [expr {$late - $early}]
        }
      }
    }
  }
  return $spreads
}

# Takes each clocked arc's spread off its cell_rise and cell_fall tables.
# Every rising_edge arc of the view must find its spread, and every spread
# its arc, or the view is not written.
proc move_to_earliest {file spreads} {
  set lines [split [exec cat $file] "\n"]
  set result {}
  set pin ""
  set related ""
  set edge ""
  set used [dict create]
  set largest 0.0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set related ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
      set edge [expr {$type eq "rising_edge" ? "clocked" : ""}]
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set edge ""
    } elseif {$edge eq "clocked" && [regexp {^\s*cell_(rise|fall)\(} $line -> output_edge]} {
      set edge "clocked $output_edge"
    } elseif {[llength $edge] == 2 && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
      set key "$pin $related [lindex $edge 1]"
      if {![dict exists $spreads $key]} {
        error "views: no earliest arrival for $key"
      }
      set spread [dict get $spreads $key]
      dict set used $key 1
      set largest [expr {max($largest, $spread)}]
      set moved {}
      foreach value [split $values ,] {
        lappend moved [format %.5f [expr {[string trim $value] - $spread}]]
      }
      set line "$head[join $moved ,]$tail"
      set edge clocked
    }
    lappend result $line
  }
  foreach key [dict keys $spreads] {
    if {![dict exists $used $key]} {
      error "views: $key has a spread but no clocked arc in the view"
    }
  }
  set handle [open $file w]
  puts -nonewline $handle [join $result "\n"]
  close $handle
  return [list [dict size $used] $largest]
}
