# B0 mends every transition miss at its driver, at every level, and repairs
# no margin beyond the B0 constraints, so that few cells change.
source $::env(FLOW_DIR)/scripts/mend.tcl
source $::env(FLOW_DIR)/scripts/mend_split.tcl

proc level_transition_repair {misses} {
  lassign [mend_transitions $misses] resized inserted left
  lassign [mend_split_left $left] split skipped
  set inserted [concat $inserted $split]
  foreach line [concat $resized $inserted] {
    puts "mend: $line"
  }
  foreach line $skipped {
    puts "mend: left: $line"
  }
  set ::level_repair_note [format "mended %d nets: %d drivers resized, %d buffers inserted, %d left" \
    [expr {[llength $resized] + [llength $inserted]}] [llength $resized] [llength $inserted] [llength $skipped]]
}
