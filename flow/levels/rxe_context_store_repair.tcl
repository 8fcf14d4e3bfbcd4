# The partition's own rules for the repair after routing (sourced by
# repair.tcl in each step).
#
# An ECO here routes every net again from its guides (eco.tcl, mode all): in
# the store's SRAM pin channels the detailed router could not route new hold
# buffers around untouched neighbours (run G1: 6, then 498, 2,534 and 3,281
# router violations in four steps of 1,115 to 3,503 s), while the route
# stage's whole detailed routing took 1,225 s on four threads and ended
# clean.
set level_eco_route all

# Transition misses on the partition's own ports are mended at their drivers
# (mend.tcl), since repair_design passed over them: in run G2 the store's
# outputs ctx_rsp_data[190] and [186] stayed at 106.3 and 100.4 ps at SS
# through three rounds and failed sign-off's electrical item. Every other
# miss is repaired by repair_design with the level's margins, as before.
source $::env(FLOW_DIR)/scripts/mend.tcl
source $::env(FLOW_DIR)/scripts/mend_split.tcl

proc level_transition_repair {misses} {
  set port_misses {}
  foreach miss $misses {
    set net [mend_net_of [lindex $miss 0]]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      lappend port_misses $miss
    }
  }
  set note "repair_design with margins"
  if {[llength $port_misses] > 0} {
    lassign [mend_transitions $port_misses] resized inserted left
    lassign [mend_split_left $left] split skipped
    set inserted [concat $inserted $split]
    foreach line [concat $resized $inserted] {
      puts "mend: $line"
    }
    foreach line $skipped {
      puts "mend: left: $line"
    }
    set note [format "port nets mended: %d drivers resized, %d buffers inserted, %d left; then %s" \
      [llength $resized] [llength $inserted] [llength $skipped] $note]
  }
  repair_design -slew_margin $::level_slew_margin -cap_margin $::level_cap_margin
  set ::level_repair_note $note
}
