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
replace_if_changed $view_dir/${level}_$corner.lib
# PIN STRIP
# The abstract covers each of the partition's layers except a strip along
# its pin edge, where only its own shapes are kept. Fully covered layers left
# the top's router no room to reach the pins (21k of overflow at the pin
# edges), and bare shapes let it route through the partitions' interior.
set pin_strip 2.16
proc pin_edge {} {
  set die [[block] getDieArea]
  set edges {}
  foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} {
      lappend edges north
    } elseif {[$box yMin] == [$die yMin]} {
      lappend edges south
    } else {
      error "pin [$bterm getName] is on neither the north nor the south edge"
    }
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] != 1} {
    error "pins on more than one edge: $edges"
  }
  return $edges
}

proc cover_outside_strip {file strip} {
  set die [[block] getDieArea]
  set width [dbu_to_um [$die dx]]
  set height [dbu_to_um [$die dy]]
  if {[pin_edge] eq "north"} {
    set cover [format "%.3f %.3f %.3f %.3f" 0 0 $width [expr {$height - $strip}]]
  } else {
    set cover [format "%.3f %.3f %.3f %.3f" 0 $strip $width $height]
  }
  set source [open $file r]
  set lines [split [read $source] "\n"]
  close $source
  set text {}
  set in_obstructions 0
  set covered 0
  foreach line $lines {
    lappend text $line
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*LAYER (M[1-6]) ;} $line]} {
      lappend text "        RECT  $cover ;"
      incr covered
    }
  }
  if {$covered == 0} {
    error "no routing layer in the obstructions of $file"
  }
  set target [open $file w]
  puts -nonewline $target [join $text "\n"]
  close $target
}

if {$corner eq "SS"} {
  write_abstract_lef $view_dir/$level.lef.tmp
  cover_outside_strip $view_dir/$level.lef.tmp $pin_strip
  replace_if_changed $view_dir/$level.lef
}
