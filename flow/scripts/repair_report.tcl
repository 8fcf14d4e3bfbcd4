# REPORTS OF THE REPAIR STAGE
# The two-corner summary as at the other stages, then the figures judged
# one corner a session (the ones that agree with sign-off), the rounds, the
# B0 pre-count and the paths.
source $::env(FLOW_DIR)/scripts/corners.tcl

proc read_text_lines {file count} {
  if {![file exists $file]} {
    error "judged report $file is missing"
  }
  return [lrange [split [exec cat $file] "\n"] 0 [expr {$count - 1}]]
}

load_corner_checkpoint $::env(REPAIR_DB)
read_built_constraints
foreach scene [dict keys $timing_corners] {
  read_spef -corner $scene $::env(REPAIR_SPEF)
}
set file $reports_dir/repair_timing.txt
timing_summary $file repair
set report [open $file a]
puts $report "\nJudged one corner a session (worst over every path group)"
foreach corner {SS FF} {
  foreach mode {func shift} {
    set judged [read_text_lines $reports_dir/repair_judge_${corner}_$mode.txt 5]
    puts $report [join [lrange $judged 1 end] "\n"]
  }
}
puts $report "\nRepair rounds"
puts $report [string trimright [exec cat $reports_dir/repair_summary.txt]]
close $report
eco_precount $file
path_report $reports_dir/repair_paths.txt
puts [exec cat $file]
