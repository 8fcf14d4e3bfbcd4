# THE TOP'S B0 DATA-PIN STEP (flow/scripts/b0_data_mend.sh)
# The B0 repair constraints aim data nets at 75 ps with
# 'set_max_transition 75 -data_path [all_clocks]', which reaches only pins
# with a clocked arrival. The project's B0 check (flow/checks/b0.tcl) judges
# every pin outside the clock network at 75 ps, constant and unclocked nets
# included. Run G6's B0 top after its repair rounds: the check found 10 pins
# over 75 ps at SS that the rounds had not seen (nine clock gates' test
# enables on the scan_en tree, which both modes hold constant, 76.7 to
# 91.5 ps, and the store's ctx_req_data[167] pin on a net from lane 2 that
# no view times, 90.7 ps), 4 at TT and 1 at FF. This step takes its
# transition misses as the check does and mends them with the top's B0
# rules; hold and the rest stay as in eco/b0/rxe_cluster_rules.tcl.
source [file join [file dirname [info script]] rxe_cluster_rules.tcl]

set b0_data_transition 75.0

# The SDC's own limit on the whole design, restored after the search.
proc b0_design_transition {} {
  set text [read_text $::env(SDC_FILE)]
  if {![regexp -line {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $text -> limit]} {
    error "b0 data rules: $::env(SDC_FILE) sets no transition limit on the whole design"
  }
  return $limit
}

rename session_slew_misses session_clocked_slew_misses

# The misses of the repair constraints, and every other pin outside the
# clock network over b0_data_transition, as the B0 check reads them.
proc session_slew_misses {} {
  set misses [session_clocked_slew_misses]
  set seen [dict create]
  foreach miss $misses {
    dict set seen [lindex $miss 0] 1
  }
  set restore [b0_design_transition]
  set_max_transition $::b0_data_transition [current_design]
  set all [session_clocked_slew_misses]
  set_max_transition $restore [current_design]
  set added 0
  foreach miss $all {
    set name [lindex $miss 0]
    if {[dict exists $seen $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq {}} {
      set port [get_ports -quiet $name]
      if {[llength $port] != 1} {
        error "b0 data rules: the transition report names no pin or port: $name"
      }
      lappend misses $miss
      incr added
      continue
    }
    if {[sta::is_clock $pin]} {
      continue
    }
    lappend misses $miss
    incr added
  }
  puts "b0 data rules: [llength $misses] transition misses, $added of them outside the repair constraints' clocked data paths"
  return $misses
}
