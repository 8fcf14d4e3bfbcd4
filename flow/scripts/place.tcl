source $::env(FLOW_DIR)/scripts/util.tcl

load_checkpoint $build_dir/3_pdn.odb
read_constraints
set_dont_use $dont_use_cells
lassign $level_signal_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer 0.25

# GLOBAL PLACEMENT
if {[llength [info procs level_before_placement]] > 0} {
  level_before_placement
}
global_placement -timing_driven {*}$level_placement_options -density $level_place_density
puts [format "utilization at global placement: %.1f%%" [expr {100.0 * ([cell_area] + [macro_area]) / [core_area]}]]

# SCAN CHAINS
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

# REPAIR
# Slew and capacitance against the SDC's max transition, before legalization.
estimate_parasitics -placement
repair_design

# LEGALIZATION
# The legalizer and check_placement take a density-limited blockage for a
# hard one, so the pin channels are removed once global placement has kept
# them sparse.
foreach blockage [[block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
legalize
optimize_mirroring
check_placement -verbose -report_file_name $reports_dir/check_placement.rpt

# CHECKS
global_connect
check_supply_pins
check_macros
estimate_parasitics -placement
check_unconstrained $reports_dir/unconstrained.rpt

# REPORTS
source $::env(FLOW_DIR)/scripts/report.tcl
write_checkpoint $build_dir/4_place.odb.partial

# CONGESTION
# An estimate only, so the checkpoint above has no route guides, and a few
# extra iterations are enough to show where the overflow stays.
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations 5 -congestion_report_file $reports_dir/congestion.rpt
set route_log [utl::teeStringEnd]
set congestion [open $reports_dir/place_timing.txt a]
puts $congestion "\nglobal route estimate"
foreach line [split $route_log "\n"] {
  if {[regexp {^(Layer|-----|M[0-9]|Total)} $line] || [regexp -nocase {overflow} $line]} {
    puts $congestion $line
  }
}
close $congestion

# The GUI keeps the console once shown, so the image comes last.
file rename -force $build_dir/4_place.odb.partial $build_dir/4_place.odb
gui::show "source $::env(FLOW_DIR)/scripts/image.tcl" false
