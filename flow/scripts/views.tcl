source $::env(FLOW_DIR)/scripts/util.tcl

load_checkpoint $build_dir/6_final.odb

# CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc,
# so the views are written from a copy of the SDC without set_driving_cell.
# The port budgets follow the built tree, as in the routing stages.
set view_dir $build_dir/views
file mkdir $view_dir
set source [open [sdc_file] r]
set copy [open $view_dir/views_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
read_constraints $view_dir/views_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

# VIEWS
# One corner a session: with several loaded, the fast view takes the slow clock-to-output.
# A view is replaced only when its content changes, so the top is not redone for nothing.
proc replace_if_changed {file} {
  if {[file exists $file] && [exec cat $file.tmp] eq [exec cat $file]} {
    file delete $file.tmp
  } else {
    file rename -force $file.tmp $file
  }
}
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib.tmp

# HOLD VIEW (hold_view.tcl): the fast view's clocked outputs at their earliest arrival.
source $::env(FLOW_DIR)/scripts/hold_view.tcl
if {$corner eq "FF"} {
  lassign [move_to_earliest $view_dir/${level}_$corner.lib.tmp [clocked_output_spreads]] count largest
  puts [format "views: %d clocked output arcs of the fast view moved to their earliest arrival, by up to %.1f ps" $count $largest]
}
replace_if_changed $view_dir/${level}_$corner.lib
# The abstract keeps the partition's own shapes rather than covering whole
# layers. With every layer covered the top's first route estimate overflowed
# by 21k at the pin edges, and by 24k with only a 2 um strip along the pins
# left open; with the shapes alone it overflowed by 3k.
# Shapes are not bloated either: bloated, the pins' own stubs merged into one
# strip along the pin edge that covered most of each pin, and the top's router
# found no access point on five of them (DRT-0073).
#
# The abstract writes a pin's stub and the partition's own wire that goes on
# from it as two shapes, pin and obstruction, which the top's router takes for
# two nets: the stub's inner end then breaks the end-of-line keep-out against
# the obstruction that overlaps it. Run T3 left 2,771 such M5 violations, one
# pair at the inner end of each lane pin that the top routed, which no
# iteration can mend. Every obstruction shape that touches a pin's shape on
# its layer, directly or through other such shapes, is therefore written as
# part of that pin: in the partition's clean layout, shapes that touch on one
# layer belong to one net.
# Moves every obstruction shape that touches a pin shape on the same layer,
# directly or through other such shapes, into that pin's port.
proc merge_pin_obstructions {in out} {
  set lines [split [string trimright [exec cat $in] "\n"] "\n"]
  set section none
  set pin ""
  set layer ""
  set pin_rects [dict create]   ;# layer -> list of {x0 y0 x1 y1 pin}
  set obs_rects [dict create]   ;# layer -> list of {x0 y0 x1 y1 line}
  set port_layer_line [dict create] ;# pin,layer -> line index after which rects go
  set index 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    if {$section eq "none" && $key eq "PIN"} {
      set section pin
      set pin [lindex $words 1]
    } elseif {$section eq "pin" && $key eq "END" && [lindex $words 1] eq $pin} {
      set section none
    } elseif {$section eq "none" && $key eq "OBS"} {
      set section obs
    } elseif {$key eq "LAYER"} {
      set layer [lindex $words 1]
      if {$section eq "pin"} {
        dict set port_layer_line "$pin $layer" $index
      }
    } elseif {$key eq "RECT"} {
      lassign [lrange $words 1 4] x0 y0 x1 y1
      if {$section eq "pin"} {
        dict lappend pin_rects $layer [list $x0 $y0 $x1 $y1 $pin]
        dict set port_layer_line "$pin $layer" $index
      } elseif {$section eq "obs"} {
        dict lappend obs_rects $layer [list $x0 $y0 $x1 $y1 $index]
      }
    } elseif {$section eq "obs" && $key eq "END"} {
      set section none
    }
    incr index
  }
  set step 1.0
  set moved [dict create]   ;# line index -> pin
  set added [dict create]   ;# line index of the pin's last rect -> list of rect lines
  set count 0
  dict for {layer pins} $pin_rects {
    if {![dict exists $obs_rects $layer]} {
      continue
    }
    # Obstruction shapes in buckets of one micron
    set buckets [dict create]
    foreach rect [dict get $obs_rects $layer] {
      lassign $rect x0 y0 x1 y1
      for {set bx [expr {int(floor($x0 / $step))}]} {$bx <= int(floor($x1 / $step))} {incr bx} {
        for {set by [expr {int(floor($y0 / $step))}]} {$by <= int(floor($y1 / $step))} {incr by} {
          dict lappend buckets "$bx $by" $rect
        }
      }
    }
    set queue $pins
    while {[llength $queue] > 0} {
      set queue [lassign $queue rect]
      lassign $rect x0 y0 x1 y1 owner
      for {set bx [expr {int(floor($x0 / $step))}]} {$bx <= int(floor($x1 / $step))} {incr bx} {
        for {set by [expr {int(floor($y0 / $step))}]} {$by <= int(floor($y1 / $step))} {incr by} {
          if {![dict exists $buckets "$bx $by"]} {
            continue
          }
          foreach other [dict get $buckets "$bx $by"] {
            lassign $other ox0 oy0 ox1 oy1 line
            if {[dict exists $moved $line]} {
              continue
            }
            if {$ox0 <= $x1 && $x0 <= $ox1 && $oy0 <= $y1 && $y0 <= $oy1} {
              dict set moved $line $owner
              dict lappend added [dict get $port_layer_line "$owner $layer"] \
                [format "        RECT  %s %s %s %s ;" $ox0 $oy0 $ox1 $oy1]
              lappend queue [list $ox0 $oy0 $ox1 $oy1 $owner]
              incr count
            }
          }
        }
      }
    }
  }
  set result {}
  set index 0
  foreach line $lines {
    if {![dict exists $moved $index]} {
      lappend result $line
    }
    if {[dict exists $added $index]} {
      lappend result {*}[dict get $added $index]
    }
    incr index
  }
  set file [open $out w]
  puts $file [join $result "\n"]
  close $file
  return $count
}
# The layers under the partition's pin layer that its own routing fills,
# covered in the abstract but for a strip along the pins (coarsen.tcl).
source $::env(FLOW_DIR)/scripts/coarsen.tcl
set abstract_cover_layers {M1 M2 M3 M4}
set abstract_pin_strip 2.0
if {$corner eq "SS"} {
  write_abstract_lef -bloat_factor 0 $view_dir/$level.lef.raw
  set merged [merge_pin_obstructions $view_dir/$level.lef.raw $view_dir/$level.lef.merged]
  puts "abstract: $merged obstruction shapes joined to the pins they touch"
  file delete $view_dir/$level.lef.raw
  puts "abstract: [coarsen_obstructions $view_dir/$level.lef.merged $view_dir/$level.lef.tmp $abstract_cover_layers $abstract_pin_strip]"
  file delete $view_dir/$level.lef.merged
  replace_if_changed $view_dir/$level.lef
}
