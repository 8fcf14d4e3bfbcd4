source $::env(FLOW_DIR)/scripts/corners.tcl

set failures {}
set results {}

proc fail {what} {
  lappend ::failures $what
}

proc note {line} {
  lappend ::results $line
}

proc finish_report {} {
  set report [open $::env(REPORT) w]
  foreach line $::results {
    puts $report $line
  }
  foreach line $::failures {
    puts $report "FAIL $line"
  }
  set verdict [expr {[llength $::failures] == 0 ? "layout: PASS" : "layout: FAIL ([llength $::failures])"}]
  puts $report $verdict
  close $report
  foreach line $::results {
    puts $line
  }
  foreach line $::failures {
    puts "FAIL $line"
  }
  puts $verdict
  if {[llength $::failures] > 0} {
    exit 1
  }
}

# TARGETS
# Corrected plan of the specification (section Levels), in synthesized cells
set plan_cells [dict create \
  rxe_lane          15000 \
  rxe_context_store 13500 \
  rxe_cluster       18000]
set plan_total 91500
set customer_total 112000
set plan_margin 10.0
set hold_share_limit 8.0
set slvt_share_limit 25.0
set plain_channel_limit 12.0
set signoff_transition 100.0
set row_height 0.27

# DATABASE
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  fail "database [expr {[info exists ::env(ODB)] ? $::env(ODB) : {(ODB not set)}}] is missing"
  finish_report
}
if {[catch {load_corner_checkpoint $::env(ODB)} message]} {
  fail "database $::env(ODB) does not load: $message"
  finish_report
}
note "level $level, database $::env(ODB)"

# The sign-off extraction is the one routed SPEF. Without it the database
# is not a finished one, so items 1 to 4 fail rather than skip.
set spef_missing {}
if {![info exists ::env(SPEF)] || $::env(SPEF) eq {}} {
  set spef_missing "no SPEF given, the database is not a finished one"
} elseif {![file exists $::env(SPEF)]} {
  set spef_missing "SPEF $::env(SPEF) is missing"
} elseif {[catch {
  read_built_constraints
  foreach scene [dict keys $timing_corners] {
    read_spef -corner $scene $::env(SPEF)
  }
} message]} {
  set spef_missing "constraints or SPEF do not load: $message"
}

# CELL CLASSES
proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc standard_cells {} {
  set cells {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![physical_only $master]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc hold_buffer {inst} {
  return [expr {[string match hold* [$inst getName]] && [buffer_master [$inst getMaster]]}]
}

# Same function, other drive strength or flavor: AO21x2_ASAP7_75t_L has AO21x1_ASAP7_75t_R.
proc drive_family {master_name} {
  if {[regexp {^([A-Za-z0-9]*?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master_name -> function]} {
    return $function
  }
  return {}
}

# The narrowest twin, in the regular flavor where there is a choice, since it drives least
proc weakest_twin {master} {
  if {[dict exists $::weakest_twins [$master getName]]} {
    return [dict get $::weakest_twins [$master getName]]
  }
  set family [drive_family [$master getName]]
  set weakest $master
  set libraries [expr {$family eq {} ? {} : [[ord::get_db] getLibs]}]
  foreach library $libraries {
    foreach candidate [$library getMasters] {
      if {[drive_family [$candidate getName]] ne $family} {
        continue
      }
      if {[llength [$candidate getMTerms]] != [llength [$master getMTerms]]} {
        continue
      }
      set narrower [expr {[$candidate getWidth] < [$weakest getWidth]}]
      set slower [expr {[$candidate getWidth] == [$weakest getWidth] && [string match *_R [$candidate getName]]}]
      if {$narrower || $slower} {
        set weakest $candidate
      }
    }
  }
  if {$weakest eq $master} {
    set weakest {}
  }
  dict set ::weakest_twins [$master getName] $weakest
  return $weakest
}
set weakest_twins [dict create]

# Data nets above a transition limit at SS, with their worst transition. The
# limit is set for the report only, then the SDC's own is put back.
set unparsed_slew_lines 0
proc slow_data_nets {limit} {
  set_max_transition $limit [current_design]
  utl::redirectStringBegin
  report_check_types -max_slew -violators -format end -scenes slow
  set text [utl::redirectStringEnd]
  read_sdc_max_transition

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  if {[string trim $text] ne {} && ![string match *VIOLATED* $text]} {
    incr ::unparsed_slew_lines
  }
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)$} [string trim $line] -> name limit slew]} {
      incr ::unparsed_slew_lines
      continue
    }
    if {$name in $clock_ports} {
      continue
    }
    if {[string first / $name] >= 0} {
      set pin [get_pins -quiet $name]
      set db_net [expr {$pin eq {} ? "NULL" : [sta::sta_to_db_net [get_nets -of_objects $pin]]}]
    } else {
      set port [[block] findBTerm $name]
      set db_net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    }
    if {$db_net eq "NULL" || $db_net eq {}} {
      incr ::unparsed_slew_lines
      continue
    }
    if {[$db_net getSigType] eq "CLOCK"} {
      continue
    }
    set name [$db_net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
      dict set nets $name $slew
    }
  }
  return $nets
}

# SYNTHESIZED NETLIST
# Yosys writes each cell as "MASTER NAME (" on a line of its own.
set synth_netlist $build_dir/1_synth.v
set synth_text {}
if {[file exists $synth_netlist]} {
  set synth_file [open $synth_netlist r]
  set synth_text [read $synth_file]
  close $synth_file
}

# PLANTED FAULTS
set planted [split [expr {[info exists ::env(BREAK)] ? $::env(BREAK) : ""}] ,]
foreach fault $planted {
  switch -- $fault {
    hold {
      set area 0.0
      set hold_area 0.0
      foreach inst [standard_cells] {
        set area [expr {$area + [master_area [$inst getMaster]]}]
        if {[hold_buffer $inst]} {
          set hold_area [expr {$hold_area + [master_area [$inst getMaster]]}]
        }
      }
      set master [[ord::get_db] findMaster $buffer_cell]
      set wanted [expr {1.5 * $hold_share_limit / 100.0}]
      set count [expr {int(ceil(($wanted * $area - $hold_area) / ((1 - $wanted) * [master_area $master])))}]
      for {set index 0} {$index < $count} {incr index} {
        odb::dbInst_create [block] $master hold_planted_$index
      }
    }
    slvt {
      set cells [standard_cells]
      set count [expr {int(ceil(1.5 * $slvt_share_limit / 100.0 * [llength $cells]))}]
      foreach inst $cells {
        if {$count <= 0} {
          break
        }
        set name [[$inst getMaster] getName]
        if {[string match *_SL $name]} {
          incr count -1
          continue
        }
        set twin [[ord::get_db] findMaster [regsub {_[A-Z]+$} $name _SL]]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
          incr count -1
        }
      }
    }
    cells {
      set count [expr {int(0.2 * [dict get $plan_cells $level])}]
      for {set index 0} {$index < $count} {incr index} {
        append synth_text "  BUFx2_ASAP7_75t_R planted_$index (\n  );\n"
      }
    }
    channel {
      # Lane 1 moves east, which widens the match merge channel.
      if {[info procs lane_instance] ne {}} {
        set inst [lane_instance 1]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [um 6.0]}] $y
        $inst setPlacementStatus $status
      }
    }
    transition {
      if {$spef_missing ne {}} {
        fail "B0 pre-count: planted fault transition needs the routed SPEF"
        continue
      }
      # Every data-net driver with a smaller twin drops to its weakest size.
      # Nets that then pass 100 ps get their driver back, because sign-off
      # and not the pre-count catches those.
      set swapped [dict create]
      foreach inst [standard_cells] {
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} {
          continue
        }
        set twin [weakest_twin [$inst getMaster]]
        if {$twin ne {}} {
          set original [$inst getMaster]
          if {[$inst swapMaster $twin]} {
            dict set swapped [[$output getNet] getName] [list $inst $original]
          }
        }
      }
      foreach net [dict keys [slow_data_nets $signoff_transition]] {
        if {[dict exists $swapped $net]} {
          lassign [dict get $swapped $net] inst original
          $inst swapMaster $original
        }
      }
    }
    default {
      fail "unknown planted fault $fault"
    }
  }
}
if {[llength $planted] > 0} {
  note "planted faults: [join $planted {, }]"
}

set cells [standard_cells]
set cell_count [llength $cells]
set cell_area 0.0
foreach inst $cells {
  set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
}

# 1. HOLD BUFFERS
set hold_count 0
set hold_area 0.0
foreach inst $cells {
  if {[hold_buffer $inst]} {
    incr hold_count
    set hold_area [expr {$hold_area + [master_area [$inst getMaster]]}]
  }
}
set hold_share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
note [format "hold buffers: %d, %.1f um2, %.2f%% of %.1f um2 cell area (limit %.1f%%; standard cells only, without macros, partitions, fill and tap cells)" \
  $hold_count $hold_area $hold_share $cell_area $hold_share_limit]
if {$cell_area <= 0} {
  fail "hold buffers: the level has no standard cells"
} elseif {$hold_share > $hold_share_limit} {
  fail [format "hold buffers: %.2f%% of the cell area, above %.1f%%" $hold_share $hold_share_limit]
}
if {$spef_missing ne {}} {
  fail "hold buffers: $spef_missing"
}

# 2. SLVT SHARE
set slvt_count 0
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt_count
  }
}
set slvt_share [expr {$cell_count > 0 ? 100.0 * $slvt_count / $cell_count : 0.0}]
note [format "SLVT cells: %d of %d standard cells, %.2f%% (limit %.1f%%)" $slvt_count $cell_count $slvt_share $slvt_share_limit]
if {$cell_count == 0} {
  fail "SLVT share: the level has no standard cells"
} elseif {$slvt_share > $slvt_share_limit} {
  fail [format "SLVT share: %.2f%% of the standard cells, above %.1f%%" $slvt_share $slvt_share_limit]
}
if {$spef_missing ne {}} {
  fail "SLVT share: $spef_missing"
}

# 3. CELL COUNTS
proc count_netlist_cells {text} {
  set standard 0
  set macros 0
  set unknown {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)\s+\S+\s+\($} $line -> master_name]} {
      continue
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      lappend unknown $master_name
    } elseif {[$master isBlock]} {
      incr macros
    } else {
      incr standard
    }
  }
  return [list $standard $macros [lsort -unique $unknown]]
}

# The statistics list every master with its count, macros and partitions included.
proc count_stat_cells {file} {
  set standard 0
  set stat [open $file r]
  foreach line [split [read $stat] "\n"] {
    if {[regexp {^\s+([0-9]+)\s+\S+\s+(\S+_ASAP7_75t_[A-Z]+)\s*$} $line -> count master_name]} {
      incr standard $count
    }
  }
  close $stat
  return $standard
}

set plan [dict get $plan_cells $level]
set plan_limit [expr {$plan * (1 + $plan_margin / 100.0)}]
if {$synth_text eq {}} {
  fail "cell counts: synthesized netlist $synth_netlist is missing or empty"
} else {
  lassign [count_netlist_cells $synth_text] synth_count synth_macros unknown
  note [format "synthesized cells: %d standard cells and %d macros or partitions in %s (plan %d, limit %.0f)" \
    $synth_count $synth_macros $synth_netlist $plan $plan_limit]
  if {[llength $unknown] > 0} {
    fail "cell counts: masters unknown to the libraries in the synthesized netlist: [lrange $unknown 0 4]"
  }
  if {$synth_count == 0} {
    fail "cell counts: no cells found in $synth_netlist"
  } elseif {$synth_count > $plan_limit} {
    fail [format "cell counts: %d synthesized cells are %.1f%% above the plan of %d, more than %.0f%%" \
      $synth_count [expr {100.0 * ($synth_count - $plan) / $plan}] $plan $plan_margin]
  }
  set stat_file $reports_dir/synth_stat.txt
  if {![file exists $stat_file]} {
    fail "cell counts: $stat_file is missing"
  } else {
    set stat_count [count_stat_cells $stat_file]
    if {$stat_count != $synth_count} {
      fail "cell counts: $synth_netlist has $synth_count standard cells, $stat_file lists $stat_count"
    }
  }
}
note [format "placed standard cells: %d (%.0f%% of the plan)" $cell_count [expr {100.0 * $cell_count / $plan}]]

# At the top the partitions count once for every instance, from their own finished databases.
if {[llength $level_partitions] > 0} {
  set total $cell_count
  set counted 1
  set partition_cells [dict create]
  foreach partition $level_partitions {
    set file [file dirname $build_dir]/$partition/6_final.odb
    if {![file exists $file]} {
      set counted 0
      note "cluster total not counted: $file is missing"
      continue
    }
    set partition_db [odb::dbDatabase_create]
    odb::read_db $partition_db $file
    set count 0
    foreach inst [[[$partition_db getChip] getBlock] getInsts] {
      if {![[$inst getMaster] isBlock] && ![physical_only [$inst getMaster]]} {
        incr count
      }
    }
    odb::dbDatabase_destroy $partition_db
    dict set partition_cells $partition $count
  }
  if {$counted} {
    set parts {}
    foreach partition $level_partitions {
      set copies [llength [insts_of_master $partition]]
      set total [expr {$total + $copies * [dict get $partition_cells $partition]}]
      lappend parts "$copies x [dict get $partition_cells $partition] $partition"
    }
    note [format "cluster placed standard cells: %d (%d own, %s; plan about %d, customer's figure about %d)" \
      $total $cell_count [join $parts {, }] $plan_total $customer_total]
  }
}
if {$spef_missing ne {}} {
  fail "cell counts: $spef_missing"
}

# 4. B0 PRE-COUNT
proc b0_precount {} {
  global level_b0_transition level_b0_hold_step signoff_transition
  set slow_nets 0
  set failing_nets 0
  dict for {net slew} [slow_data_nets $level_b0_transition] {
    if {$slew > $signoff_transition} {
      incr failing_nets
    } else {
      incr slow_nets
    }
  }

  set near_endpoints [dict create]
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $level_b0_hold_step] {
    if {[get_property $path_end slack] < $level_b0_hold_step} {
      dict set near_endpoints [get_full_name [get_property $path_end endpoint]] 1
    }
  }
  return [list $slow_nets $failing_nets [dict size $near_endpoints]]
}

if {$spef_missing ne {}} {
  fail "B0 pre-count: $spef_missing"
} else {
  lassign [b0_precount] slow_nets failing_nets near_endpoints
  set needed [expr {$slow_nets + $near_endpoints}]
  set budget [expr {int($level_b0_share * $cell_count)}]
  note [format "B0 pre-count: %d nets at %.0f to %.0f ps (SS), %d hold endpoints below %.0f ps (FF), %d changes of %d (%.0f%% of %d standard cells); %d nets above %.0f ps left to sign-off" \
    $slow_nets $level_b0_transition $signoff_transition $near_endpoints $level_b0_hold_step $needed $budget \
    [expr {100 * $level_b0_share}] $cell_count $failing_nets $signoff_transition]
  if {$unparsed_slew_lines > 0} {
    fail "B0 pre-count: $unparsed_slew_lines transition report lines were not understood"
  }
  if {$needed > $budget} {
    fail "B0 pre-count: $needed changes needed, the budget is $budget"
  }
}

# 5. CHANNELS
# Two partitions face each other across a channel when their boxes overlap
# in the other axis and no third partition stands between them. Gaps across
# y are the dispatcher band, which may take the row rounding of the core height.
proc channel_name {a b} {
  return [string map {\\ {}} "[$a getName] | [$b getName]"]
}

if {$level ne "rxe_cluster"} {
  note "channels: N/A, $level has no partitions"
  if {"channel" in $planted} {
    fail "channels: planted fault channel cannot be checked on $level"
  }
} else {
  set partitions {}
  foreach inst [lsort -command compare_names [macro_insts]] {
    if {[[$inst getMaster] getName] in $level_partitions} {
      lappend partitions $inst
    }
  }
  set band_limit [expr {ceil($level_dispatch_band / $row_height - 1e-6) * $row_height}]
  set channels 0
  foreach a $partitions {
    foreach b $partitions {
      if {$a eq $b} {
        continue
      }
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      foreach axis {x y} {
        if {$axis eq "x"} {
          lassign [list [$box_a xMax] [$box_b xMin] [$box_a yMin] [$box_a yMax] [$box_b yMin] [$box_b yMax]] near far a_low a_high b_low b_high
        } else {
          lassign [list [$box_a yMax] [$box_b yMin] [$box_a xMin] [$box_a xMax] [$box_b xMin] [$box_b xMax]] near far a_low a_high b_low b_high
        }
        set low [expr {max($a_low, $b_low)}]
        set high [expr {min($a_high, $b_high)}]
        if {$near > $far || $low >= $high} {
          continue
        }
        set blocked 0
        foreach c $partitions {
          if {$c eq $a || $c eq $b} {
            continue
          }
          set box_c [$c getBBox]
          if {$axis eq "x"} {
            lassign [list [$box_c xMin] [$box_c xMax] [$box_c yMin] [$box_c yMax]] c_near c_far c_low c_high
          } else {
            lassign [list [$box_c yMin] [$box_c yMax] [$box_c xMin] [$box_c xMax]] c_near c_far c_low c_high
          }
          if {$c_near < $far && $c_far > $near && $c_low < $high && $c_high > $low} {
            set blocked 1
          }
        }
        if {$blocked} {
          continue
        }
        incr channels
        set width [dbu_to_um [expr {$far - $near}]]
        if {$axis eq "x"} {
          set kind plain
          set limit $plain_channel_limit
        } else {
          set kind "dispatcher band"
          set limit $band_limit
        }
        note [format "channel %s: %.2f um along %s, %s, limit %.2f um" [channel_name $a $b] $width $axis $kind $limit]
        if {$width > $limit + 1e-6} {
          fail [format "channels: %s is %.2f um wide, above the %s limit of %.2f um" [channel_name $a $b] $width $kind $limit]
        }
      }
    }
  }

  # South band, between the core's south edge and the lowest partition
  set core [[block] getCoreArea]
  set lowest {}
  foreach inst $partitions {
    if {$lowest eq {} || [[$inst getBBox] yMin] < [[$lowest getBBox] yMin]} {
      set lowest $inst
    }
  }
  if {$lowest ne {}} {
    set south [dbu_to_um [expr {[[$lowest getBBox] yMin] - [$core yMin]}]]
    set south_limit [expr {ceil($level_south_band / $row_height - 1e-6) * $row_height}]
    note [format "south band below %s: %.2f um, limit %.2f um" [$lowest getName] $south $south_limit]
    if {$south > $south_limit + 1e-6} {
      fail [format "channels: the south band is %.2f um, above %.2f um" $south $south_limit]
    }
  }
  if {[llength $partitions] < 2 || $channels == 0} {
    fail "channels: [llength $partitions] partitions and $channels channels found at the top"
  }
}

# RESULT
finish_report
