# B0: THE TOUCHED NETS ROUTED AMONG GUIDED NEIGHBOURS, AND A STEP ROUTED
# AGAIN IN A NEW SESSION, FROM NEW GLOBAL ROUTES
# Sourced by a level's B0 rules after repair_rules.tcl. The step's touched
# nets are routed first, by eco.tcl's mode touched with one change: every
# other net keeps its guides as well as its wires while the detailed router
# runs. eco.tcl (which A0 runs as it is) takes the untouched nets' guides
# away for the detailed routing, and the router then moves those neighbours
# where it needs to but has no guide to route them back by: on the store's
# round 2 hold step from run X9's database (5 hold buffers, 10 nets), it
# went 9, 2, 7, 2 ... 2, 5, 4, 31, 30 violations (run X11, stopped), and
# with the guides kept 12, 2, 7, 0 (run X14), the untouched nets keeping
# their wires. Where the touched routing still leaves router
# violations, level_eco_fallback below stops the step (ECO-BLOCKED) and
# writes a marker line to ECO_BLOCKED_FILE; repair.sh then runs the step
# again from its input, the first detailed routing of a new session, in one
# of two ways (eco_route below):
# 1. the window: the touched nets, the signal nets that the router's
#    markers name, and the nets but clock nets of every cell within
#    b0_window_margin of a marker lose their wires and their guides, and a
#    global route routes them anew around every other net's wires
#    (b0_route_apart); the detailed router then routes them, and every
#    other net keeps its wires and its guides;
# 2. where the window still leaves violations: every signal wire and guide
#    is dropped, every net is routed globally as the route stage routes it,
#    and the detailed router routes every net (eco.tcl's mode all).
# A step that still leaves violations fails.
#
# Why the window drops the guides: the incremental global route keeps a
# changed net's guides where they still cover its pins, so the window of
# commit 60b69e5, which dropped only the wires, gave the detailed router the
# same guides in the spot as A0's (35 violations at its end, run G3), and a
# region adjustment over the spot changed nothing (run X8); that window's
# neighbours had no guides either. A new global
# route of every net routed the spot clean (runs Y1, Y2, G3, X9), but it
# sends other nets on new detours and moves slews all over the level (run
# X9: 486 data pins over 75 ps after round 1's mends, against 514 before).
#
# The new global route of every net follows route.tcl, which A0 keeps as it
# is (a change to it would change every A0 routing): the layer adjustments
# from the layer use in the placement's estimate (the level's A0
# reports/place_timing.txt), given back 0.10 at a time on a layer that
# overflows, up to four retries; the SRAM pin channels' region adjustments;
# the level's level_before_route; its count of congestion iterations; and
# at a level with partitions, overflow allowed only inside the partitions'
# outlines.
#
# Dropping the wires takes the SPEF's parasitics with them (EST-0027, wire
# load models), but nothing times the layout between the step's repair and
# its extraction. The global router passes over a net that has a wire (run
# Z), so every such net's wire and guides go first.

set b0_window_marker "# the nets around the router's violations: new global routes, in a new session"
set b0_window_margin 3.0
set b0_new_route_marker "# every net: a new global route in a new session"

proc b0_extra_lines {} {
  if {![info exists ::env(ECO_EXTRA_NETS)] || ![file exists $::env(ECO_EXTRA_NETS)]} {
    return {}
  }
  return [split [read_text $::env(ECO_EXTRA_NETS)] "\n"]
}

proc b0_asked {marker} {
  return [expr {[lsearch -exact [b0_extra_lines] $marker] >= 0}]
}

proc b0_window_nets {drc_file margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names [dict create]
  set windows {}
  set markers 0
  foreach {all srcs x0 y0 x1 y1} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read_text $drc_file]] {
    incr markers
    foreach {word name} [regexp -all -inline {net:(\S+)} $srcs] {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net eq "NULL"} {
        set net [$block findNet $name]
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set names [$net getName] 1
      }
    }
    lappend windows [list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
      [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
  }
  if {$markers == 0} {
    error "b0 rules: no router marker read from $drc_file"
  }
  set cells 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set inside 0
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {[$box xMin] <= $wx1 && [$box xMax] >= $wx0 && [$box yMin] <= $wy1 && [$box yMax] >= $wy0} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      continue
    }
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set names [$net getName] 1
      }
    }
  }
  puts "b0 rules: $markers markers, $cells cells within $margin um of them, [dict size $names] nets"
  return [lsort [dict keys $names]]
}

proc level_eco_fallback {} {
  if {![info exists ::env(ECO_BLOCKED_FILE)]} {
    error "b0 rules: no ECO_BLOCKED_FILE, so the step cannot be run again"
  }
  set channel [open $::env(ECO_BLOCKED_FILE) a]
  if {[b0_asked $::b0_window_marker]} {
    puts $channel $::b0_new_route_marker
    close $channel
    error "ECO-BLOCKED: the window's routing left violations too; the step runs again from its input, every net routed from a new global route"
  }
  set names [b0_window_nets $::b0_drc_file $::b0_window_margin]
  puts $channel [join $names "\n"]
  puts $channel $::b0_window_marker
  close $channel
  error "ECO-BLOCKED: the touched nets' routing left violations; the step runs again from its input with [llength $names] nets around them routed anew"
}

# The route stage's layer adjustments (from the layer use in the level's A0
# placement estimate), its SRAM pin channels and its level_before_route.
proc b0_route_stage_adjustments {} {
  global level_route_layers level_adjustment_range level_adjustment_gain
  set estimate_file [file join [file dirname [file dirname $::env(BUILD_DIR)]] $::env(LEVEL) reports place_timing.txt]
  if {![file exists $estimate_file]} {
    error "b0 rules: A0's placement estimate $estimate_file is missing"
  }
  lassign $level_route_layers bottom_layer top_layer
  lassign $level_adjustment_range least most
  set adjustments [dict create]
  foreach {line layer usage} [regexp -all -inline -line {^(M[0-9]+)\s+[0-9]+\s+[0-9]+\s+([0-9.]+)%} [read_text $estimate_file]] {
    set number [string range $layer 1 end]
    if {$number < [string range $bottom_layer 1 end] || $number > [string range $top_layer 1 end]} {
      continue
    }
    dict set adjustments $layer [expr {min($most, max($least, $level_adjustment_gain * $usage / 100.0))}]
  }
  if {[dict size $adjustments] == 0} {
    error "b0 rules: no layer use in $estimate_file"
  }
  set channels 0
  if {[llength [insts_of_master $::sram_name]] > 0} {
    set sram_master [[lindex [insts_of_master $::sram_name] 0] getMaster]
    set channel_width [hold_channel_width $sram_master $::level_hold_buffers_per_pin $::level_channel_density]
    foreach sram [insts_of_master $::sram_name] {
      set box [$sram getBBox]
      set bottom [expr {[dbu_to_um [$box yMin]] - $::level_macro_halo}]
      set top [expr {[dbu_to_um [$box yMax]] + $::level_macro_halo}]
      if {[$sram getOrient] in {MY R180}} {
        set near [expr {[dbu_to_um [$box xMax]] + $::level_macro_halo}]
        set region [list $near $bottom [expr {$near + $channel_width}] $top]
      } else {
        set near [expr {[dbu_to_um [$box xMin]] - $::level_macro_halo}]
        set region [list [expr {$near - $channel_width}] $bottom $near $top]
      }
      foreach layer {M2 M3 M4 M5} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment $::level_channel_adjustment
      }
      incr channels
    }
  }
  puts "b0 rules: $channels SRAM pin channels adjusted by $::level_channel_adjustment"
  if {[llength [info procs ::level_before_route]] > 0} {
    ::level_before_route
  }
  return $adjustments
}

# Overflow by layer from the global router's table, as route.tcl reads it.
proc b0_route_overflow {text} {
  set overflow [dict create]
  foreach {line layer total} [regexp -all -inline -line {^(M[0-9]+|Total)\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)} $text] {
    dict set overflow $layer $total
  }
  if {![dict exists $overflow Total]} {
    error "b0 rules: no overflow table in the global router's output"
  }
  return $overflow
}

# Overflow outside the partitions' outlines, from the congestion report; at
# a level without partitions every overflow counts. Route.tcl lets overflow
# stand only in gcells of no capacity at partition pins; inside a
# partition's outline the top's only routes are those that reach its pins,
# and the top's new global route (scratch run X10, on run G3's top) left
# 515 of overflow, every gcell of it within lanes 2 and 3 below their north
# edges (222 gcells of no capacity, 24 of capacity 1 or 4 beside them).
proc b0_other_overflow {total report} {
  if {$total == 0} {
    return 0
  }
  if {[llength $::level_partitions] == 0} {
    return $total
  }
  if {![file exists $report]} {
    error "b0 rules: congestion report $report is missing"
  }
  set outlines {}
  foreach partition $::level_partitions {
    foreach inst [insts_of_master $partition] {
      set box [$inst getBBox]
      lappend outlines [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
    }
  }
  set text [read_text $report]
  set entries [regexp -all {violation type} $text]
  set read 0
  set other 0
  foreach {line capacity overflow x0 y0 x1 y1} [regexp -all -inline {comment: capacity:([0-9]+) usage:[0-9]+ overflow:([0-9]+)\s*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    incr read
    set inside 0
    foreach outline $outlines {
      lassign $outline px0 py0 px1 py1
      if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      incr other $overflow
    }
  }
  if {$read != $entries} {
    error "b0 rules: read $read of the $entries entries of $report"
  }
  return $other
}

proc b0_drop_routes {} {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
      incr dropped
    }
  }
  return $dropped
}

# Every signal wire and guide dropped, every net routed globally again.
proc b0_new_global_route {} {
  set adjustments [b0_route_stage_adjustments]
  set iterations [expr {[info exists ::level_congestion_iterations] ? $::level_congestion_iterations : 20}]
  set report $::reports_dir/b0_new_route_congestion.rpt
  set dropped [b0_drop_routes]
  for {set attempt 1} {1} {incr attempt} {
    set shown {}
    dict for {layer adjustment} $adjustments {
      set_global_routing_layer_adjustment $layer [format %.2f $adjustment]
      lappend shown [format "%s %.2f" $layer $adjustment]
    }
    puts "b0 rules: layer adjustments, attempt $attempt: [join $shown {, }]"
    file delete $report
    utl::teeStringBegin
    global_route -allow_congestion -congestion_iterations $iterations -verbose -congestion_report_file $report
    set overflow [b0_route_overflow [utl::teeStringEnd]]
    set other [b0_other_overflow [dict get $overflow Total] $report]
    if {$other == 0} {
      puts "b0 rules: overflow [dict get $overflow Total], none outside the partitions' outlines"
      break
    }
    if {$attempt > 4} {
      error "b0 rules: the new global route overflows by [dict get $overflow Total] after $attempt attempts ($report)"
    }
    dict for {layer adjustment} $adjustments {
      if {[dict exists $overflow $layer] && [dict get $overflow $layer] > 0} {
        dict set adjustments $layer [expr {max(0.0, $adjustment - 0.10)}]
      }
    }
    b0_drop_routes
  }
  set unguided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getGuides]] == 0 &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unguided
    }
  }
  if {$unguided > 0} {
    error "b0 rules: the new global route left $unguided nets without guides"
  }
  puts "b0 rules: $dropped guides and every signal wire dropped, every net routed globally again in $attempt attempts"
}

# In the window's session, the window's nets (ECO_EXTRA_NETS) lose their
# guides as well as their wires before eco.tcl's touched routing, which
# takes them up with the touched nets; in the last way's session, the
# touched routing gives way to the new global route and a detailed routing
# of every net (eco.tcl's mode all, which keeps each net's new guides and
# handles DRT-1231 as before).
# The given nets lose their wires and guides, and a global route (not the
# incremental one) routes them: the global router passes over every net
# that has a wire, and takes the wires as obstructions (run X16: the 1,099
# nets of a window got 14,183 guides in 12 s, against 12,616 before, and
# every other net kept its wires and its 202,206 guides). The incremental
# global route does not serve here: it gave no guides to 1,082 of the same
# nets once their guides were gone, since it keeps a changed net's old
# route where that still covers its pins (runs X15, X16).
proc b0_route_apart {nets} {
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
  dict for {layer adjustment} [b0_route_stage_adjustments] {
    set_global_routing_layer_adjustment $layer [format %.2f $adjustment]
  }
  set iterations [expr {[info exists ::level_congestion_iterations] ? $::level_congestion_iterations : 20}]
  global_route -allow_congestion -congestion_iterations $iterations -verbose
  set unguided {}
  dict for {name net} $nets {
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unguided $name
    }
  }
  if {[llength $unguided] > 0} {
    error "b0 rules: the global route left [llength $unguided] of the given nets without guides: [lrange $unguided 0 9]"
  }
  puts "b0 rules: [dict size $nets] nets without wires routed globally anew"
  return [dict size $nets]
}

set b0_guides_taken {      # The router is given no guide for a net that keeps its wires. The
      # guides go back after it: the incremental global route of a later ECO
      # passes over a net that has none, even when its pins change (run M1: a
      # port buffer swapped for a larger one in a database whose untouched
      # nets had lost their guides was left with neither guides nor wires).
      foreach net [[block] getNets] {
        if {![dict exists $pending [$net getName]]} {
          foreach guide [$net getGuides] {
            lappend kept_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
              [$guide isJumper] [$guide isConnectedToTerm]]
            odb::dbGuide_destroy $guide
          }
        } elseif {[llength [$net getGuides]] == 0} {
          lappend unguided [$net getName]
        }
      }}
set b0_guides_kept {      # B0 (eco/b0/new_route.tcl): every net keeps its guides.
      foreach net [[block] getNets] {
        if {[dict exists $pending [$net getName]] && [llength [$net getGuides]] == 0} {
          lappend unguided [$net getName]
        }
      }}
if {[string first $b0_guides_taken [info body eco_route]] < 0} {
  error "b0 rules: eco.tcl's eco_route no longer takes the untouched nets' guides as these rules expect"
}
proc eco_route [info args eco_route] [string map [list $b0_guides_taken $b0_guides_kept] [info body eco_route]]

rename eco_route eco_route_touched
proc eco_route {touched drc_file iterations} {
  set ::b0_drc_file $drc_file
  if {[b0_asked $::b0_new_route_marker]} {
    puts "b0 rules: a step run again: [dict size $touched] touched nets, every net routed from a new global route"
    # eco_begin's incremental global route is closed first.
    global_route -end_incremental
    b0_new_global_route
    global_route -start_incremental
    set ::level_eco_route all
    lassign [eco_route_touched [dict create] $drc_file $iterations] routed violations extra how
    set ::level_eco_route touched
    return [list $routed $violations $extra "a new session: every net routed from a new global route as the route stage routes it; $how"]
  }
  if {[b0_asked $::b0_window_marker]} {
    # eco_begin's incremental global route is closed first; it routes the
    # repair's new nets.
    global_route -end_incremental
    set window [dict create]
    foreach name [b0_extra_lines] {
      set net [[ord::get_db_block] findNet $name]
      if {$name ne "" && [string index $name 0] ne "#" && $net ne "NULL"} {
        dict set window $name $net
      }
    }
    set cleared [b0_route_apart [dict merge $touched $window]]
    global_route -start_incremental
    lassign [eco_route_touched $touched $drc_file $iterations] routed violations extra how
    return [list $routed $violations $extra "a new session: $cleared nets (the touched ones and a window of [dict size $window] around the violations) routed globally anew; $how"]
  }
  return [eco_route_touched $touched $drc_file $iterations]
}
