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
# The abstract keeps the partition's own shapes rather than covering whole
# layers. With every layer covered the top's first route estimate overflowed
# by 21k at the pin edges, and by 24k with only a 2 um strip along the pins
# left open; with the shapes alone it overflowed by 3k.
# Shapes are not bloated either: bloated, the pins' own stubs merged into one
# strip along the pin edge that covered most of each pin, and the top's router
# found no access point on five of them (DRT-0073).
if {$corner eq "SS"} {
  write_abstract_lef -bloat_factor 0 $view_dir/$level.lef.tmp
  replace_if_changed $view_dir/$level.lef
}
