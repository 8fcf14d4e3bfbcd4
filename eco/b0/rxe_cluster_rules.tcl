# The top's B0 rules: those of every level (repair_rules.tcl), with the
# top's mend of run G3, which keeps drivers stronger than the mend's own and
# puts repeaters on long single-load wires (flow/scripts/mend_long.tcl), and
# the routing of eco/b0/new_route.tcl.
source [file join [file dirname [info script]] repair_rules.tcl]
source $::env(FLOW_DIR)/scripts/mend_long.tcl

# The touched nets are routed among guided neighbours, and a step whose
# touched routing leaves violations runs again in new sessions, first with
# a window of nets around them routed globally anew, then every net
# (new_route.tcl), without neighbour rounds first. A scratch trial on run
# G3's top (run X5), its neighbours without guides, left 38 violations after
# the touched routing of its first transition step, and 1 after a window of
# 1,595 nets around them that kept their old guides.
source [file join [file dirname [info script]] new_route.tcl]
set level_eco_route touched
set level_eco_neighbour_rounds 0

proc level_transition_repair {misses} {
  mend_long_repair $misses
}

# The top judges its partitions through their views, whose clock pins are
# lumped: the top's A0 repair keeps 7 ps of hold after routing for it
# (flow/levels/rxe_cluster_repair.tcl, run G3), and so does its B0 ECO, on
# top of the B0 constraints' 10 ps of hold uncertainty. A scratch trial on
# run G3's top with the 3 ps floor of every level (run X5) judged hold at
# +2.1 ps under the B0 constraints and repaired it only up to 3 ps, less
# than the 3.1 ps by which flat timing read lane 3's outputs worse than the
# views.
set eco_hold_floor 7.0
