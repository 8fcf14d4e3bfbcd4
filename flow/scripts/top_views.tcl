source $::env(FLOW_DIR)/scripts/corners.tcl

# The partitions' views are read at the session's own corner. views.tcl
# serves only the partitions: it loads through load_checkpoint, which takes
# their SS views at every corner, and its abstract covers M1 to M4 along a
# single pin edge, while the top has pins on three edges.
load_single_corner $build_dir/6_final.odb $corner

# CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc,
# so the views are written from a copy of the SDC without set_driving_cell.
# It also leaves out every path of a clock defined on an internal pin: with
# ctl_clk on the divider's gate, 66 AXI4-Lite pins of the top had no arc.
# In the copy a generated clock gives way to the clock on its source port,
# which reaches the same registers through the gate with the same delays.
# The half rate of ctl_clk is kept in the mode's own SDC.
set view_dir $build_dir/top_views
file mkdir $view_dir
set source [open [sdc_file] r]
set text [read $source]
close $source
set port_clocks [dict create]
foreach {line name port} [regexp -all -inline -line {^\s*create_clock\s+-name\s+(\S+)\s.*\[get_ports\s+(\S+)\]} $text] {
  dict set port_clocks $port $name
}
set generated_clocks [dict create]
foreach {line name port} [regexp -all -inline -line {^\s*create_generated_clock\s+-name\s+(\S+)\s+-source\s+\[get_ports\s+(\S+)\]} $text] {
  dict set generated_clocks $name [dict get $port_clocks $port]
}
if {[regexp -all -line {^\s*create_generated_clock} $text] != [dict size $generated_clocks]} {
  error "a generated clock in [sdc_file] has no port as its source"
}
set copy [open $view_dir/views_$corner.sdc w]
foreach line [split [string trimright $text "\n"] "\n"] {
  if {[regexp {^\s*(set_driving_cell|create_generated_clock)} $line]} {
    continue
  }
  if {![regexp {^\s*#} $line]} {
    dict for {name master} $generated_clocks {
      regsub -all "\\m$name\\M" $line $master line
    }
  }
  puts $copy $line
}
close $copy
set ::clock_tree_built 1
read_constraints $view_dir/views_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

# VIEWS
# Nothing is timed before write_timing_model. With a report_checks ahead of
# it, the same session gave an in_tready arc 19 ps later at SS.
proc replace_if_changed {file} {
  if {[file exists $file] && [exec cat $file.tmp] eq [exec cat $file]} {
    file delete $file.tmp
  } else {
    file rename -force $file.tmp $file
  }
}

write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib.tmp
# The fast view's clocked outputs at their earliest arrival, as the partitions' (hold_view.tcl).
source $::env(FLOW_DIR)/scripts/hold_view.tcl
if {$corner eq "FF"} {
  lassign [move_to_earliest $view_dir/${level}_$corner.lib.tmp [clocked_output_spreads]] count largest
  puts [format "views: %d clocked output arcs of the fast view moved to their earliest arrival, by up to %.1f ps" $count $largest]
}
replace_if_changed $view_dir/${level}_$corner.lib

# The abstract keeps the top's own shapes. With -bloat_occupied_layers the
# notch, which the database blocks on every layer, made M8 and M9 count as
# occupied, so both were covered over the whole die and the M7 supply pins
# could not be reached from above.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_factor 0 $view_dir/$level.lef.tmp
  replace_if_changed $view_dir/$level.lef
}
