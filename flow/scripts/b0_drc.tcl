source $::env(FLOW_DIR)/scripts/util.tcl
source $::env(FLOW_DIR)/scripts/checker.tcl

# ROUTER'S CHECKER ON A WHOLE DATABASE
# drt::check_drc keeps the first database that it reads for the rest of the
# session, so each database is checked in a session of its own, and the
# detailed routing after it in another: on a lane whose SRAM master took new
# obstructions on M2, M3 and M5, a check after the swap in the session of a
# check before it read 75 markers both times, and 97 in a session of its own.
# With B0_DRC_BASE, checker_judge_new decides (checker.tcl).
read_db $::env(B0_DRC_DB)
remove_fillers
drt::check_drc -output_file $::env(B0_DRC_REPORT)
set count [tcl::mathop::+ 0 {*}[dict values [checker_markers $::env(B0_DRC_REPORT)]]]
if {[info exists ::env(B0_DRC_BASE)]} {
  set same_net [checker_judge_new $::env(B0_DRC_BASE) $::env(B0_DRC_REPORT) $::env(B0_DRC_REPORT).same_net]
  puts "b0 start: the checker finds $count markers; $same_net that A0 did not have, each on one net alone,\
    left to the sign-off DRC ($::env(B0_DRC_REPORT).same_net)"
} else {
  puts "b0 start: the checker finds $count markers"
}
