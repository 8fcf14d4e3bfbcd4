# REPAIR AFTER ROUTING: ONE STEP, ONE CORNER
# repair.sh runs this once a step: hold at FF, then transition and setup at
# SS, for up to level_repair_rounds rounds. Each session loads one corner,
# reads the layout's parasitics before the SDC (as sign-off does; see
# load_single_corner in corners.tcl), judges, and where the step finds a
# miss it repairs, legalizes only the new and resized cells, routes only the
# nets whose pins changed, extracts, and writes its database and SPEF.
# Environment: REPAIR_CORNER (FF or SS), REPAIR_IN, REPAIR_IN_SPEF,
# REPAIR_OUT, REPAIR_OUT_SPEF, REPAIR_LABEL, REPAIR_SUMMARY.
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/eco.tcl

set repair_corner $::env(REPAIR_CORNER)
set label $::env(REPAIR_LABEL)
load_single_corner $::env(REPAIR_IN) $repair_corner
set_dont_use $dont_use_cells
set_level_layers
read_spef $::env(REPAIR_IN_SPEF)
read_mode_constraints func

# MARGINS
# A level that sets level_round_margins to 0 repairs real misses only, to
# eco_hold_floor in the func mode; else hold is repaired to the level's hold
# margin once it falls below half of it, and transitions with the level's
# margins. On run F5's top this session's worst hold agreed with sign-off's
# within 0.1 ps in the func mode at SS and FF, but in the shift mode at FF
# it read -0.9 ps where sign-off read -3.0 ps: the port budgets' reference
# register that each chose stood 2.1 ps apart (run J1). The floor of 3 ps
# covers that.
set round_margins [expr {[info exists level_round_margins] ? $level_round_margins : 1}]
if {[info exists ::env(REPAIR_MARGINS)]} {
  set round_margins $::env(REPAIR_MARGINS)
}
set eco_hold_floor 3.0

# A level's own rules for this stage stand in flow/levels/<level>_repair.tcl,
# an ECO's in the file that REPAIR_RULES names: proc level_transition_repair
# replaces repair_design for the transition misses, and level_eco_route sets
# how the ECO is routed (eco.tcl).
set level_repair $::env(FLOW_DIR)/levels/$::env(LEVEL)_repair.tcl
if {[info exists ::env(REPAIR_RULES)]} {
  set level_repair $::env(REPAIR_RULES)
}
if {[file exists $level_repair]} {
  source $level_repair
}
proc summary_line {text} {
  set summary [open $::env(REPAIR_SUMMARY) a]
  puts $summary [format "%-30s %s" $::label $text]
  close $summary
  puts "repair: $::label $text"
}

if {$repair_corner eq "FF"} {
  lassign [session_slack min] hold hold_total hold_count
  set trigger [expr {$round_margins ? $level_hold_margin / 2.0 : $eco_hold_floor}]
  set needed [expr {$hold < $trigger}]
  set judged [format "hold %.1f ps at FF (%d endpoints below 0)" $hold $hold_count]
} elseif {$repair_corner eq "SS"} {
  set misses [session_slew_misses]
  lassign [session_slack max] setup setup_total setup_count
  set needed [expr {[llength $misses] > 0 || $setup < 0.0}]
  set judged [format "setup %.1f ps at SS (%d endpoints below 0), %d transition misses" $setup $setup_count [llength $misses]]
} else {
  error "REPAIR_CORNER must be FF or SS, not $repair_corner"
}

if {!$needed} {
  summary_line "$judged: no repair needed"
  file copy -force $::env(REPAIR_IN) $::env(REPAIR_OUT)
  file copy -force $::env(REPAIR_IN_SPEF) $::env(REPAIR_OUT_SPEF)
  exit 0
}

# REPAIR
eco_begin
if {$repair_corner eq "FF"} {
  set margin [expr {$round_margins ? $level_hold_margin : $eco_hold_floor}]
  repair_timing -hold -hold_margin $margin -max_buffer_percent [hold_buffer_percent]
} else {
  if {[llength [info procs level_transition_repair]] > 0} {
    if {[llength $misses] > 0} {
      level_transition_repair $misses
    }
  } elseif {$round_margins} {
    repair_design -slew_margin $level_slew_margin -cap_margin $level_cap_margin
  } else {
    repair_design
  }
  if {$setup < 0.0} {
    repair_timing -setup
  }
}
eco_place
check_placement -verbose -report_file_name $reports_dir/repair_check_placement.rpt
set changes [eco_changes]
set touched [eco_touched_nets]
if {[dict size $touched] == 0} {
  global_route -end_incremental
  summary_line "$judged: the repair changed nothing"
  file copy -force $::env(REPAIR_IN) $::env(REPAIR_OUT)
  file copy -force $::env(REPAIR_IN_SPEF) $::env(REPAIR_OUT_SPEF)
  exit 0
}

# ROUTING OF THE TOUCHED NETS
set started [clock seconds]
set drc_file $reports_dir/repair_drc_[string map {{ } _} $label].rpt
lassign [eco_route $touched $drc_file $level_route_iterations] routed violations extra how
set seconds [expr {[clock seconds] - $started}]
check_antennas -report_file $reports_dir/repair_antennas.txt

# The database is written before extraction, which drops the router's patches.
write_checkpoint $::env(REPAIR_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(REPAIR_OUT_SPEF)
# Clock-tree cells among the resized and moved ones: the repair leaves the
# tree alone, and this count shows it.
set clock_cells 0
foreach name [concat [dict get $changes resized] [dict get $changes moved]] {
  foreach iterm [[[block] findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      incr clock_cells
    }
  }
}
if {[info exists level_repair_note]} {
  append judged " ($level_repair_note)"
}
summary_line [format "%s: %d added, %d resized, %d moved by legalization, %d removed, %d clock-tree cells resized or moved; %d nets routed again (%d for DRT-1231; %s) in %d s, %d router violations" \
  $judged [llength [dict get $changes added]] [llength [dict get $changes resized]] [llength [dict get $changes moved]] \
  [llength [dict get $changes removed]] $clock_cells $routed [llength $extra] $how $seconds $violations]
# A step that leaves router violations fails: the next step and sign-off
# would start from a layout that breaks the rules.
if {$violations > 0} {
  error "repair: $label left $violations router violations ($drc_file)"
}
