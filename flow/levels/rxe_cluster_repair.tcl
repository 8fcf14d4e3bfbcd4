# The top's own rules for the repair after routing (sourced by repair.tcl in
# the transition and setup step). Its transition misses are mended at their
# drivers (flow/scripts/mend.tcl) in place of repair_design, which after
# routing buffered long nets without parasitics and left BUFx2 cells driving
# 130 um of wire round after round (run F6).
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
