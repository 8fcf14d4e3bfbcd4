# The top's own rules for the repair after routing (sourced by repair.tcl in
# the transition and setup step). Its transition misses are mended at their
# drivers (flow/scripts/mend.tcl) in place of repair_design, which after
# routing buffered long nets without parasitics and left BUFx2 cells driving
# 130 um of wire round after round (run F6). A driver already stronger than
# the mend's own is kept, and a long wire to a single load gets repeaters
# (flow/scripts/mend_long.tcl, run G3).
source $::env(FLOW_DIR)/scripts/mend.tcl
source $::env(FLOW_DIR)/scripts/mend_split.tcl
source $::env(FLOW_DIR)/scripts/mend_long.tcl

proc level_transition_repair {misses} {
  mend_long_repair $misses
}

# The top judges its partitions through their views, where each partition's
# clock pin is one lumped capacitance: the buffer that drives lane 3's clock
# pin read 24.0 ps at FF against 18.7 ps in flat timing, whose partition
# nets keep their resistance. On run G3's top, with the fast views at their
# earliest arrival (hold_view.tcl), this repair's judging read hold -3.4 ps
# on lane 3's hit_data[44] to u_match_merge.input_data[188] where flat
# timing read -6.5 ps. The top's floor after routing is therefore 7 ps, the
# 3 ps of every level (repair.tcl) and 4 ps for the views.
set eco_hold_floor 7.0
