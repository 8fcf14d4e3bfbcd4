source $::env(FLOW_DIR)/scripts/util.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/eco.tcl
source $::env(FLOW_DIR)/scripts/checker.tcl
source $::env(B0_ROUTE_RULES)

# NETS AT THE B0 PARTITIONS
# The nets on a partition pin whose shapes changed (b0_start.tcl) and the
# signal nets of every checker marker that A0's layout did not have lose
# their wires and are routed again among their guided neighbours
# (eco/b0/new_route.tcl). A0's parasitics stand where nothing is routed.
# A later pass (b0_settle.sh) starts from the rerouted database
# (B0_REROUTE_IN) and routes again only the nets of the markers that the
# check after the last pass found (B0_REROUTE_PIN_NETS=0).
set reroute_in [expr {[info exists ::env(B0_REROUTE_IN)] ? $::env(B0_REROUTE_IN) : "$build_dir/5_1_swapped.odb"}]
load_checkpoint $reroute_in
set_level_layers

set touched [dict create]
if {![info exists ::env(B0_REROUTE_PIN_NETS)] || $::env(B0_REROUTE_PIN_NETS)} {
  foreach name [split [read_text $reports_dir/b0_start_pin_nets.txt] \n] {
    if {$name ne ""} {
      dict set touched $name [[block] findNet $name]
    }
  }
}
set pin_count [dict size $touched]
set new_markers [checker_new_markers $::env(B0_DRC_BASE) $::env(B0_DRC_SWAPPED)]
foreach name [lsort -unique [regexp -all -inline {net:\S+} [join $new_markers \n]]] {
  set net [[block] findNet [string range $name 4 end]]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] $net
  }
}
puts "b0 start: [llength $new_markers] checker markers that A0 did not have; [dict size $touched] nets to route again\
  ($pin_count on changed pins)"

if {[dict size $touched] == 0} {
  write_checkpoint $build_dir/5_2_route.odb
  file copy -force $::env(B0_START_SPEF) $build_dir/5_2_route.spef.tmp
  file rename -force $build_dir/5_2_route.spef.tmp $build_dir/5_2_route.spef
  exit 0
}

eco_begin
set drc_file $reports_dir/b0_start_drc.rpt
lassign [eco_route $touched $drc_file $level_route_iterations] routed violations extra how
if {$violations > 0} {
  error "b0 start: $violations router violations after routing the nets at the B0 partitions ($drc_file)"
}
puts "b0 start: $routed nets routed again ($how), 0 router violations"

# The database is written before extraction, which drops the router's patches.
write_checkpoint $build_dir/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef.tmp
file rename -force $build_dir/5_2_route.spef.tmp $build_dir/5_2_route.spef
