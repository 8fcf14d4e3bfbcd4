# Holds a placed level and its flow settings to the floorplan and scan targets of the specification.
# Environment: LEVEL, ODB (placed database), SETTINGS (the level's settings file), REPORT,
# and optionally BREAK (a comma list of faults to plant first, to see each check fail).

set level $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)
set failures {}
set results {}

proc fail {what} {
  lappend ::failures $what
}

proc note {line} {
  lappend ::results $line
}

proc um_of {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# TARGETS
# Utilization at global placement, with the tolerance that the core's row snapping leaves.
set targets [dict create \
  rxe_lane          [dict create utilization 52.0 pin_edges {south} max_layer M6 supply_layer M6 chains 2] \
  rxe_context_store [dict create utilization 50.0 pin_edges {north} max_layer M6 supply_layer M6 chains 2] \
  rxe_cluster       [dict create utilization {} pin_edges {} max_layer M7 supply_layer M7 chains 10]]
set utilization_tolerance 3.0
set chain_balance_pct 10.0
set target [dict get $targets $level]

# DATABASE
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
foreach lef [split [string trim [expr {[info exists ::env(PARTITION_LEFS)] ? $::env(PARTITION_LEFS) : ""}]]] {
  read_lef $lef
}
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# The keep-outs in front of the SRAM pins guide global placement and are
# taken off before legalization, so they are read from the floorplan.
set keepouts {}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
foreach blockage [[[$floorplan_db getChip] getBlock] getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
odb::dbDatabase_destroy $floorplan_db

# Flow settings, read into a namespace of their own so that their procedures stay apart.
namespace eval settings {}
namespace eval settings { source $::env(SETTINGS) }

# PLANTED FAULTS
set planted [split [expr {[info exists ::env(BREAK)] ? $::env(BREAK) : ""}] ,]
foreach fault $planted {
  switch -- $fault {
    orientation {
      set sram [lindex [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? $inst : [continue]}}]] 0]
      $sram setPlacementStatus PLACED
      $sram setOrient [expr {[$sram getOrient] eq "R0" ? "MY" : "R0"}]
    }
    pin_side {
      foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
          continue
        }
        foreach bpin [$bterm getBPins] {
          odb::dbBPin_destroy $bpin
        }
        set layer [[ord::get_db_tech] findLayer M5]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {[$die xMin] + 2000}] [expr {[$die yMax] - 200}] [expr {[$die xMin] + 2100}] [$die yMax]
        $bpin setPlacementStatus PLACED
        break
      }
    }
    chain {
      foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          [$inst findITerm SI] disconnect
          break
        }
      }
    }
    layer {
      set settings::level_signal_layers {M2 M8}
    }
    keepout {
      set keepouts {}
    }
    default {
      error "unknown planted fault $fault"
    }
  }
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set notch_cells 0
set notch {}
if {[info exists settings::level_notch]} {
  set notch $settings::level_notch
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um_of [$master getWidth]] * [um_of [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match *FILLER* [$master getName]] && ![string match *DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[llength $notch] == 4} {
    lassign [$inst getLocation] x y
    lassign $notch nx0 ny0 nx1 ny1
    if {[um_of $x] >= $nx0 && [um_of $x] < $nx1 && [um_of $y] >= $ny0 && [um_of $y] < $ny1} {
      incr notch_cells
    }
  }
}
set core_area [expr {[um_of [$core dx]] * [um_of [$core dy]]}]
if {[llength $notch] == 4} {
  lassign $notch nx0 ny0 nx1 ny1
  set notch_area [expr {max(0.0, min($nx1, [um_of [$core xMax]]) - max($nx0, [um_of [$core xMin]])) * max(0.0, min($ny1, [um_of [$core yMax]]) - max($ny0, [um_of [$core yMin]]))}]
  set core_area [expr {$core_area - $notch_area}]
  note [format "notch %.1f um2 left out of the core, %d instances inside it" $notch_area $notch_cells]
  if {$notch_cells > 0} {
    fail "$notch_cells instances lie in the notch"
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
note [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
set wanted [dict get $target utilization]
if {$wanted ne {} && abs($utilization - $wanted) > $utilization_tolerance} {
  fail [format "utilization %.1f%% is not within %.1f points of %.1f%%" $utilization $utilization_tolerance $wanted]
}

# SRAMS: ORIENTATION AND KEEP-OUTS
# In R0 and MX the fakeram's pins are on its west edge, in MY and R180 on its east edge.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams $inst
  }
}
set die_center [expr {([$die xMin] + [$die xMax]) / 2}]
foreach sram $srams {
  set box [$sram getBBox]
  set pins_east [expr {[$sram getOrient] in {MY R180}}]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$level eq "rxe_lane"} {
    set faces_middle [expr {$pins_east ? $center < $die_center : $center > $die_center}]
    if {!$faces_middle} {
      fail "[$sram getName] ([$sram getOrient]) does not face the central column"
    }
  } else {
    # Another SRAM must stand across the pin channel, facing back.
    set facing 0
    foreach other $srams {
      if {$other eq $sram} {
        continue
      }
      set other_box [$other getBBox]
      set other_east [expr {[$other getOrient] in {MY R180}}]
      set overlap [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
      if {$overlap <= 0 || $other_east == $pins_east} {
        continue
      }
      if {($pins_east && [$other_box xMin] > [$box xMax]) || (!$pins_east && [$other_box xMax] < [$box xMin])} {
        set facing 1
      }
    }
    if {!$facing} {
      fail "[$sram getName] ([$sram getOrient]) has no SRAM facing it across its pin channel"
    }
  }

  # A placement blockage must cover the strip in front of the pin edge.
  # the strip in front of the pin edge, wide enough to reach past the halo
  set strip [expr {3 * [$block getDbUnitsPerMicron]}]
  set strip_x0 [expr {$pins_east ? [$box xMax] : [$box xMin] - $strip}]
  set strip_x1 [expr {$pins_east ? [$box xMax] + $strip : [$box xMin]}]
  set covered 0
  foreach area $keepouts {
    lassign $area x0 y0 x1 y1
    if {$x0 < $strip_x1 && $x1 > $strip_x0 && $y0 < [$box yMax] && $y1 > [$box yMin]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no keep-out in front of the pins of [$sram getName]"
  }
}
note "[llength $srams] SRAMs checked for orientation and keep-outs"

# PIN SIDES
proc pin_edge {bpin die} {
  set box [lindex [$bpin getBoxes] 0]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set best {}
  set best_distance {}
  foreach {edge distance} $distances {
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $edge
      set best_distance $distance
    }
  }
  return $best
}

# The top's interfaces each have an edge: ingress west, the match link north, the rest south.
proc top_edge {name} {
  if {[string match in_* $name]} {
    return west
  }
  if {[string match match_* $name]} {
    return north
  }
  return south
}

set pin_count 0
set top_supply_layer_ok 1
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    if {$box eq ""} {
      fail "pin $name has no shape"
      continue
    }
    set layer [[$box getTechLayer] getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {$layer ne [dict get $target supply_layer]} {
        set top_supply_layer_ok 0
      }
      continue
    }
    incr pin_count
    set edge [pin_edge $bpin $die]
    set expected [expr {$level eq "rxe_cluster" ? [top_edge $name] : [dict get $target pin_edges]}]
    if {$edge ni $expected} {
      fail "pin $name is on the $edge edge, not $expected"
    }
    if {[string range $layer 1 end] > [string range [dict get $target max_layer] 1 end]} {
      fail "pin $name is on $layer, above [dict get $target max_layer]"
    }
    if {$level eq "rxe_cluster" && $name eq "match_valid" && [llength $notch] == 4} {
      if {[um_of [$box xMax]] > [lindex $notch 0]} {
        fail "match pins must lie west of the notch"
      }
    }
  }
}
note "$pin_count signal pins checked for their edge and layer"
if {!$top_supply_layer_ok} {
  fail "supply pins are not all on [dict get $target supply_layer]"
}

# ROUTING LAYERS IN THE SETTINGS
set signal_layers $settings::level_signal_layers
if {[lindex $signal_layers end] ne [dict get $target max_layer]} {
  fail "the flow routes signals up to [lindex $signal_layers end], the specification's top layer is [dict get $target max_layer]"
}
note "routing layers $signal_layers"

# SCAN CHAINS
# Each chain runs from a scan_in port through SI and QN (or a partition's scan port pair) to a scan_out port.
# A flop's QN also feeds its function, and repair and long hops add buffers, so the
# next chain element is searched through buffers and inverters.
proc next_hop {net {depth 0}} {
  set hops {}
  set through {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      lappend hops [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
      lappend hops [list partition $inst $index]
    } elseif {([string match BUF* $master] || [string match INV* $master]) && $pin eq "A"} {
      lappend through $inst
    }
  }
  if {[llength $hops] == 0 && $depth < 40} {
    foreach inst $through {
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} {
        continue
      }
      if {[lsearch -glob [lmap bterm [$out getBTerms] {$bterm getName}] scan_out*] >= 0} {
        lappend hops [list port $out]
        continue
      }
      lappend hops {*}[next_hop $out [expr {$depth + 1}]]
    }
  }
  return $hops
}

set scan_flops {}
set sync_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match DFF* $master] || [string match ASYNC_DFF* $master]} {
    if {[string match *_sync.* [$inst getName]] || [string match *_sync/* [$inst getName]]} {
      incr sync_flops
    } else {
      fail "flop [$inst getName] is not a scan flop"
    }
  }
}

set lengths {}
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set length 0
  set ended 0
  for {set step 0} {$step < 200000} {incr step} {
    if {[$net getBTerms] ne {} && [lsearch -glob [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\\\[$chain\\\]"] >= 0} {
      set ended 1
      break
    }
    set hops [next_hop $net]
    if {[llength $hops] != 1} {
      fail "chain $chain breaks after $length flops at net [$net getName]"
      break
    }
    lassign [lindex $hops 0] kind inst index
    if {$kind eq "port"} {
      set net $inst
      continue
    }
    if {$kind eq "flop"} {
      if {![dict exists $scan_flops [$inst getName]]} {
        fail "chain $chain reaches [$inst getName] twice or from outside"
        break
      }
      dict unset scan_flops [$inst getName]
      incr length
      set net [[$inst findITerm QN] getNet]
    } elseif {$kind eq "partition"} {
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
    }
    if {$net eq "NULL"} {
      fail "chain $chain ends in an unconnected output after $length flops"
      break
    }
  }
  if {$ended} {
    lappend lengths $length
  }
}
if {[dict size $scan_flops] > 0} {
  fail "[dict size $scan_flops] scan flops are on no chain, first [lindex [dict keys $scan_flops] 0]"
}
if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  note "chains $lengths (own flops), $sync_flops synchronizer stages off the chains"
  if {$level ne "rxe_cluster" && $longest > 0 && 100.0 * ($longest - $shortest) / $longest > $chain_balance_pct} {
    fail "chains are not balanced within $chain_balance_pct%: $shortest to $longest"
  }
}
foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  if {$se ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
    set net [$se getNet]
    if {$net eq "NULL" || [lsearch [lmap bterm [$net getBTerms] {$bterm getName}] scan_en] < 0} {
      set buffered [expr {$net ne "NULL" && [string match *scan_en* [$net getName]]}]
      if {!$buffered} {
        fail "[$inst getName]/SE is not on scan_en"
        break
      }
    }
  }
}

# RESULT
set report [open $::env(REPORT) w]
foreach line $results {
  puts $report $line
}
foreach line $failures {
  puts $report "FAIL $line"
}
puts $report [expr {[llength $failures] == 0 ? "targets: PASS" : "targets: FAIL ([llength $failures])"}]
close $report
foreach line $results {
  puts $line
}
foreach line $failures {
  puts "FAIL $line"
}
if {[llength $failures] > 0} {
  puts "targets: FAIL ([llength $failures])"
  exit 1
}
puts "targets: PASS"
