# TIMING
set timing_file $reports_dir/place_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports_dir/place_paths.txt
utl::teeStringBegin
report_worst_slack -max -digits 1
report_tns -max -digits 1
set slack_log [utl::teeStringEnd]
regexp {worst slack max (-?[0-9.]+)} $slack_log -> worst_slack
regexp {tns max (-?[0-9.]+)} $slack_log -> total_negative

# Start, end and logic depth of the worst paths
set path_lines [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
      incr depth
    }
  }
  dict set path_lines [format "%8.1f %5d  %s -> %s" [get_property $path_end slack] [expr {$depth - 1}] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]] \
    [get_property $path_end slack]
}

# AREA
set core [core_area]
set cells [cell_area]
set macros [macro_area]
set utilization [expr {100.0 * ($cells + $macros) / $core}]
set die [[block] getDieArea]
set cell_count 0
set flavor_counts [dict create]
foreach flavor $vt_flavors {
  dict set flavor_counts $flavor 0
}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cell_count
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor] && [dict exists $flavor_counts $flavor]} {
    dict incr flavor_counts $flavor
  }
}

# TAP DISTANCE
# A cell shares one well with the row above and one with the row below, and a
# tap covers both wells of its own row.
proc row_index {y} {
  return [expr {int(round(double($y) / [um 0.27]))}]
}
set taps [dict create]
foreach inst [insts_of_master TAPCELL*] {
  set box [$inst getBBox]
  dict lappend taps [row_index [$box yMin]] [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc nearest_tap {row x} {
  set best 1e12
  if {[dict exists $::taps $row]} {
    foreach tap_x [dict get $::taps $row] {
      set best [expr {min($best, abs($tap_x - $x))}]
    }
  }
  return $best
}
set tap_limit [um 30.0]
set far_cells 0
set worst_tap 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set row [row_index [$box yMin]]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set own [nearest_tap $row $x]
  set distance [expr {max(min($own, [nearest_tap [expr {$row + 1}] $x]), min($own, [nearest_tap [expr {$row - 1}] $x]))}]
  set worst_tap [expr {max($worst_tap, $distance)}]
  if {$distance > $tap_limit} {
    incr far_cells
  }
}

# SUMMARY
set summary [open $timing_file w]
puts $summary [format "%-28s %s" level $level]
puts $summary [format "%-28s %.2f x %.2f um" die [dbu_to_um [$die dx]] [dbu_to_um [$die dy]]]
puts $summary [format "%-28s %.0f um2" "core area" $core]
puts $summary [format "%-28s %.0f um2" "cell area" $cells]
puts $summary [format "%-28s %.0f um2" "macro area" $macros]
puts $summary [format "%-28s %.1f%%" utilization $utilization]
puts $summary [format "%-28s %d" "placed cells" $cell_count]
foreach flavor $vt_flavors {
  set count [dict get $flavor_counts $flavor]
  puts $summary [format "%-28s %d (%.1f%%)" "[dict get $vt_names $flavor] cells" $count [expr {100.0 * $count / max(1, $cell_count)}]]
}
puts $summary [format "%-28s %.1f ps" "setup WNS (SS)" [expr {min(0.0, $worst_slack)}]]
puts $summary [format "%-28s %.1f ps" "setup worst slack (SS)" $worst_slack]
puts $summary [format "%-28s %.1f ps" "setup TNS (SS)" $total_negative]
puts $summary [format "%-28s %.2f um, %d cells beyond 30 um" "worst tap distance" [dbu_to_um $worst_tap] $far_cells]
puts $summary ""
puts $summary "worst paths (slack ps, logic depth, startpoint -> endpoint)"
set sorted [lsort -real -stride 2 -index 1 $path_lines]
foreach {line slack} [lrange $sorted 0 19] {
  puts $summary $line
}
close $summary
puts [exec cat $timing_file]

report_design_area
report_cell_usage -file $reports_dir/cell_usage.txt
if {$far_cells > 0} {
  error "$far_cells cells are more than 30 um from a tap"
}
set fast_share [expr {100.0 * [dict get $flavor_counts SL] / max(1, $cell_count)}]
if {$fast_share > 25.0} {
  error [format "SLVT cells are %.1f%% of the cells, above 25%%" $fast_share]
}
