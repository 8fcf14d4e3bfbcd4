# Timing of one database at one corner in one mode, as sign-off times it:
# one corner a session, the layout's parasitics, then the mode's SDC (its
# port budgets choose their reference register by the clock arrivals that
# the session has when the SDC is read). Writes
# JUDGE_REPORT: worst setup and hold slack over every path group, their total
# negative slack and failing endpoints, the transition misses with each pin,
# and the worst paths.
source $::env(FLOW_DIR)/scripts/corners.tcl

set corner $::env(CORNER)
set mode $::env(JUDGE_MODE)
set report_file $::env(JUDGE_REPORT)
load_single_corner $::env(JUDGE_DB) $corner
read_spef $::env(JUDGE_SPEF)
read_mode_constraints $mode

lassign [session_slack max] setup setup_total setup_count
lassign [session_slack min] hold hold_total hold_count
set misses [session_slew_misses]
set report [open $report_file w]
puts $report [format "%-26s %s" database $::env(JUDGE_DB)]
puts $report [format "%-26s %s %s" "corner, mode" $corner $mode]
puts $report [format "%-26s %.1f ps (TNS %.1f ps, %d endpoints)" "setup worst slack" $setup $setup_total $setup_count]
puts $report [format "%-26s %.1f ps (TNS %.1f ps, %d endpoints)" "hold worst slack" $hold $hold_total $hold_count]
puts $report [format "%-26s %d" "transition misses" [llength $misses]]
foreach miss [lsort -real -decreasing -index 1 $misses] {
  lassign $miss pin slew limit
  puts $report [format "  %-40s %.1f ps (limit %.1f)" $pin $slew $limit]
}
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report_file
puts [exec head -5 $report_file]
