# SYNTHESIS
set level_planned_cells 13000
set level_partitions {rxe_lane rxe_context_store}
set level_synth_period_ps 1250

# FLOORPLAN
set level_core_margin 1.08
set level_macro_halo 1.0
# The power grid's M2-to-M5 via stacks stop one rail short of a partition's
# keep-out: in run T4 the VDD rail of the band's top row (154.17 um, 0.08 um
# below lane 1's halo) met 6 of the 39 M5 straps under lanes 0 and 1 and was
# fed along 60 um of M1 and M2 rail, which gave the top's worst static drop
# (2.29% at 172, 154 um against 1.5%). Rows therefore end 1.62 um (six rows)
# from a partition's top and bottom edges, where both rails meet every strap.
set level_row_halo_y 1.62
set level_signal_layers {M2 M7}
set level_supply_pin_layer M7
set level_notch_width 0.40
set level_notch_height 0.35
# No band along the south edge: its few registers (reset synchronizers,
# divider, AXI4-Lite handshake) arrived 100 ps after the rest, at the end of
# a tree stretched over the bottom row. Their pins stand at the channels' feet.
set level_south_band 0.0

# The dispatcher band carries the partitions' port nets along the die. At 12 um
# the first global route estimate needed about 715 horizontal tracks at its
# busiest column and spilled over the store and lane 1. M2, M4 and M6 give 42
# tracks per um beside the power grid. At 80% use (22 um) the detailed
# router left 12,845 violations in the band, most on M2 to M4 where the
# store's and the upper lanes' pins face each other across it (run T3), so the
# band is sized for 65% use.
set level_band_tracks 715
set level_tracks_per_um 42.0
set level_band_usage 0.65
set level_dispatch_band [expr {ceil($level_band_tracks / ($level_tracks_per_um * $level_band_usage))}]

set level_merge_width 12.0
set level_channel 10.0

# PLACEMENT
# Run T3 placed the top's logic at 0.55 into the band's western two thirds,
# where repair brought it to 55 to 86% of the rows, and left the band east of
# lane 3's pins empty; the detailed router left 12,845 of its 16,188
# violations in the band, most on M2 to M4 at 100 to 260 um. At 0.40 the
# cells spread over the whole band.
set level_place_density 0.40
set level_placement_options {}

# A repair buffer on a wire across the store can stand 64 um from the nearest
# row, beyond the legalizer's default window of 100 rows.
set level_max_displacement {1500 300}
set level_scan_chains 10

# CLOCK TREE
# A BUFx12 root and leaves of BUFx4 to BUFx12, estimated on M5, whose
# resistance is about a third of the platform's clock figure.
set level_clock_root_buffer BUFx12_ASAP7_75t_L
set level_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Clock buffers in front of each partition's clock pin after the tree, so that
# the partitions' port registers meet the top's (flow/scripts/partition_clocks.tcl).
set level_partition_clock_buffer BUFx4_ASAP7_75t_L
set level_partition_clock_max_buffers 6
set level_clock_wire_layer M5
set level_clock_layers {M4 M7}

# Clock gates hung on the built tree rather than balanced by the tree builder
set level_late_gates {*u_clock_divider.u_gate.u_cell}
set level_balanced_gates {*u_dispatcher.*u_gate.u_cell}

# The H-tree's upper buffers stand where the band leaves room, up to 110 um
# from their leaves, so clock wires are buffered after the tree.
set level_clock_max_wire 45

# TIMING REPAIR
# Data nets are repaired 35% below the SDC's 100 ps, and hold 10 ps beyond the
# SDC's uncertainty, so that the B0 limits (75 ps, 10 ps) need few changes.
# With 20%, 82 data pins of run F5 passed at global route and failed once
# extracted (up to 120 ps at SS): the placement's repair buffers (BUFx2 and
# BUFx3) drive 47 to 84 um of wire each, and extracted they came up to 1.5
# times the 80 ps that the repair aimed at; 1.5 times 65 ps stays under 100.
set level_slew_margin 35
set level_cap_margin 10
# Setup is repaired to 45 ps: in run F4 every endpoint had at least 20.1 ps
# after the route stage's repair on global routes, and the dispatcher's
# record_flow to predecessor_chunk path (27 logic levels) read -17.7 ps once
# routed and extracted, 37.8 ps less, with no repair round after it here.
set level_setup_margin 45
set level_hold_margin 10
# The specification's 8% is not reached at the top: its first tree needed
# about 4,000 hold buffers to get within 35 ps, mostly on scan paths between
# neighbouring registers. The flow's cap is raised to let repair finish, and
# the layout check holds the result to 8%.
set level_hold_area_cap 0.12

# ROUTING
# Cell pins and rails sit on M1, signal routes run from M2 up to the supply pin layer.
set level_route_layers {M2 M7}
# The top's route estimate is crowded only where the four context ports meet
# the store's pin edge, while its layers are 2 to 22% used overall, so it
# keeps back no tracks. With half and a quarter of the partitions' share the
# first attempts overflowed by 739 and 213 over the store's north edge, and
# with none only gcells at partition pins were left over.
# The overflow at partition pins never falls, so fewer congestion iterations
# than the partitions' twenty serve. Five left one gcell over by a track.
set level_congestion_iterations 12
set level_adjustment_gain 0.0
set level_adjustment_range {0.0 0.0}
set level_channel_adjustment 0.60
# Detailed routing runs to the partitions' 64 iterations: with the band and
# the abstracts of run T4 it ended clean after five (9,485, 1,597, 1,041, 88,
# 0 violations), where run T3's first two left 29,419 and 16,188.
set level_route_iterations 64
# Repair rounds after detailed routing, as at the partitions. A round
# judges one corner a session and routes only the nets whose pins changed
# (eco.tcl); the detailed router keeps every other net's wires, but it still
# passes over the whole die. With the partitions' abstracts as in run F5 a
# round's routing took 49 minutes for its first iteration (run F4); with
# their filled layers covered (coarsen.tcl), 95 nets of a hold and
# transition repair on run F5's routed database routed in 26 minutes on
# eight threads, and every other net kept its wires.
# Up to three rounds: the mend (mend_long.tcl) cuts a long single-load wire
# into segments of at most 40 um in one round, and a round without a miss
# ends the rounds, so a clean top pays nothing for the third.
set level_repair_rounds 3
# The rounds after detailed routing repair only real misses. With the
# margins, the first round of run T4 put 648 cells (416 for slew margin, 232
# for hold margin) into the routed band, and its routing stood at 6,516
# violations after 65 minutes; repairing only the misses on the same
# database inserted 46 cells, and the first routing iteration left 923.
set level_round_margins 0
set level_route_setup_miss 30.0  ;# ps below zero that the routers may still close
set level_route_hold_miss 10.0

# B0 stepping
set level_b0_transition 75.0
set level_b0_hold_step 5.0
set level_b0_share 0.03

# FINISHING
set level_fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Partition instances in chain order: lane k on chains 2k and 2k+1, then the store
proc level_scan_partitions {} {
  set lanes [insts_of_master rxe_lane]
  set store [insts_of_master rxe_context_store]
  return [list rxe_lane $lanes rxe_context_store $store]
}

proc lane_instance {index} {
  foreach inst [insts_of_master rxe_lane] {
    if {[regexp {lane\\?\[([0-9]+)\\?\]} [$inst getName] -> number] && $number == $index} {
      return $inst
    }
  }
  error "no lane $index"
}

# PIN TRACKS
# Every routing layer of the kit is right-way-on-grid-only, so a partition
# pin whose centre stands off the top's tracks can be reached only by a via,
# and the router found none for some of them (DRT-0073: the mirrored lanes'
# clock pins stood 6 and 16 nm off the M3 grid). A partition is therefore
# moved by less than one track step from its planned place, so that all pins
# of its clock pin's layer stand on the top's tracks and as many other layers
# as can follow them do. A mirrored block with pins on M3 (36 nm) and M5
# (48 nm) cannot have both on the grid; there the other layer's pins are kept
# as far from their tracks as it allows.
proc pin_offsets {inst horizontal} {
  # Returns {layer pitch residues clock}: each pin centre's offset from the
  # layer's first track, taken modulo the pitch, with the instance at its place.
  set master [$inst getMaster]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  set flip [expr {$horizontal ? $orientation in {MX R180} : $orientation in {MY R180}}]
  set origin [expr {$horizontal ? [$box yMin] : [$box xMin]}]
  set size [expr {$horizontal ? [$master getHeight] : [$master getWidth]}]
  set result {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        if {$vertical == $horizontal} {
          continue
        }
        set grid [[block] findTrackGrid $layer]
        set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
        if {[llength $tracks] < 2} {
          continue
        }
        set first [lindex $tracks 0]
        set pitch [expr {[lindex $tracks 1] - $first}]
        set centre [expr {$horizontal ? ([$shape yMin] + [$shape yMax]) / 2 : ([$shape xMin] + [$shape xMax]) / 2}]
        set centre [expr {$flip ? $origin + $size - $centre : $origin + $centre}]
        set name [$layer getName]
        dict set pitches $name $pitch
        dict set residues $name [expr {($centre - $first) % $pitch}] 1
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "core_clk"} {
          dict set clocks $name 1
        }
      }
    }
  }
  if {![info exists pitches]} {
    return {}
  }
  foreach name [dict keys $pitches] {
    lappend result [list $name [dict get $pitches $name] [dict keys [dict get $residues $name]] \
      [expr {[info exists clocks] && [dict exists $clocks $name]}]]
  }
  return $result
}

proc place_on_tracks {inst} {
  set core [[block] getCoreArea]
  set box [$inst getBBox]
  foreach horizontal {0 1} {
    set layers [pin_offsets $inst $horizontal]
    if {[llength $layers] == 0} {
      continue
    }
    set step 1
    foreach layer $layers {
      set pitch [lindex $layer 1]
      set step [expr {$step * $pitch / [gcd $step $pitch]}]
    }
    if {$horizontal} {
      set low [expr {[$core yMin] - [$box yMin]}]
      set high [expr {[$core yMax] - [$box yMax]}]
    } else {
      set low [expr {[$core xMin] - [$box xMin]}]
      set high [expr {[$core xMax] - [$box xMax]}]
    }
    set best {}
    for {set shift [expr {-$step / 2}]} {$shift <= $step / 2} {incr shift} {
      if {$shift < $low || $shift > $high} {
        continue
      }
      # Score: clock layers on the grid, then layers on the grid, then the
      # nearest distance of an off-grid pin to its track, then a short move.
      set clock_on 1
      set on_grid 0
      set nearest 1000000
      foreach layer $layers {
        lassign $layer name pitch residues clock
        set layer_on 1
        foreach residue $residues {
          set offset [expr {($residue + $shift) % $pitch}]
          set distance [expr {min($offset, $pitch - $offset)}]
          if {$distance != 0} {
            set layer_on 0
            set nearest [expr {min($nearest, $distance)}]
          }
        }
        incr on_grid $layer_on
        if {$clock && !$layer_on} {
          set clock_on 0
        }
      }
      set score [list $clock_on $on_grid $nearest [expr {-abs($shift)}]]
      if {$best eq {} || [score_above $score [lindex $best 0]]} {
        set best [list $score $shift]
      }
    }
    if {$best eq {}} {
      error "[$inst getName]: no place on the tracks inside the core"
    }
    lassign $best score shift
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    if {$horizontal} {
      $inst setLocation $x [expr {$y + $shift}]
    } else {
      $inst setLocation [expr {$x + $shift}] $y
    }
    $inst setPlacementStatus $status
    puts [format "%s %s: moved %d nm onto the %s tracks (clock layer on grid %d, layers on grid %d of %d, nearest off-grid pin %s nm)" \
      [$inst getName] [$inst getOrient] $shift [expr {$horizontal ? "horizontal" : "vertical"}] \
      [lindex $score 0] [lindex $score 1] [llength $layers] \
      [expr {[lindex $score 2] == 1000000 ? "-" : [lindex $score 2]}]]
  }
}

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc score_above {score other} {
  foreach a $score b $other {
    if {$a > $b} {
      return 1
    }
    if {$a < $b} {
      return 0
    }
  }
  return 0
}

# The outline is an L. Lanes 0 and 1 stand on the north edge with the match
# merge between them, west of the notch. The dispatcher band runs below them,
# and lanes 2 and 3 stand in the bottom row with the store between them,
# all pins facing the band. All of the top's own logic goes in the band.
proc level_floorplan {} {
  global level_core_margin level_macro_halo level_notch_width level_notch_height
  global level_south_band level_dispatch_band level_merge_width level_channel site_name
  global level_notch

  set lane_master [[ord::get_db] findMaster rxe_lane]
  set store_master [[ord::get_db] findMaster rxe_context_store]
  set lane_width [dbu_to_um [$lane_master getWidth]]
  set lane_height [dbu_to_um [$lane_master getHeight]]
  set store_width [dbu_to_um [$store_master getWidth]]
  set store_height [dbu_to_um [$store_master getHeight]]
  set site_width 0.054
  set row_height 0.27

  # OUTLINE
  # The top row must fit west of the notch, the bottom row in the full width.
  set top_row [expr {2 * $lane_width + $level_merge_width}]
  set bottom_row [expr {2 * $lane_width + $store_width + 2 * $level_channel}]
  set core_width [expr {max($bottom_row, $top_row / (1 - $level_notch_width))}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set bottom_height [expr {max($lane_height, $store_height)}]
  set core_height [expr {$level_south_band + $bottom_height + $level_dispatch_band + $lane_height}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
  set margin $level_core_margin
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

  # NOTCH
  # The notch holds no rows, cells, wires or grid, so its rows are cut back and every layer is blocked.
  set level_notch [notch_box $level_notch_width $level_notch_height]
  lassign $level_notch notch_x notch_y
  cut_rows_at $notch_x $notch_y
  create_blockage -region $level_notch
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      odb::dbObstruction_create [block] $layer [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]
    }
  }
  puts [format "cluster core %.2f x %.2f um, notch %.2f x %.2f um" $core_width $core_height \
    [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}]]

  # PARTITIONS
  set core [[block] getCoreArea]
  set core_lx [dbu_to_um [$core xMin]]
  set core_ly [dbu_to_um [$core yMin]]
  set core_uy [dbu_to_um [$core yMax]]
  set top_y [expr {$core_uy - $lane_height}]
  set bottom_y [expr {$core_ly + $level_south_band}]
  # Lane 1 mirrored about y, so its match port meets the merge channel.
  place_fixed [lane_instance 0] $core_lx $top_y R0
  place_fixed [lane_instance 1] [expr {$core_lx + $lane_width + $level_merge_width}] $top_y MY

  # Bottom row turned so the lanes' pins face the band, lane 3 also about y
  # so that its context port faces the store.
  set lane_y [expr {$bottom_y + $bottom_height - $lane_height}]
  set store_x [expr {$core_lx + $lane_width + $level_channel}]
  place_fixed [lane_instance 2] $core_lx $lane_y MX
  place_fixed [lindex [insts_of_master rxe_context_store] 0] $store_x [expr {$bottom_y + $bottom_height - $store_height}] R0
  place_fixed [lane_instance 3] [expr {$store_x + $store_width + $level_channel}] $lane_y R180
  foreach inst [macro_insts] {
    place_on_tracks $inst
  }
  # The strips under lanes 2 and 3, which are shorter than the store, keep
  # no rows, so that no cell lies far from the band.
  set strips {}
  foreach index {2 3} {
    set box [[lane_instance $index] getBBox]
    lappend strips [list [$box xMin] [$box xMax] [$box yMin]]
  }
  # A part of a row narrower than 2 um is dropped: the move onto the pin
  # tracks leaves a sliver of one site beside lane 2, where the power grid
  # cannot join the rails (PDN-0179).
  set min_sites [expr {int(ceil(2.0 / $site_width))}]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set cuts {}
    foreach strip $strips {
      lassign $strip strip_x0 strip_x1 strip_top
      if {[$box yMax] <= $strip_top} {
        lappend cuts [list $strip_x0 $strip_x1]
      }
    }
    if {[llength $cuts] == 0} {
      continue
    }
    set site [$row getSite]
    set name [$row getName]
    lassign [$row getOrigin] x y
    set orientation [$row getOrient]
    set spacing [$row getSpacing]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set start $x
    set part 0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cut_x0 cut_x1
      set sites [expr {($cut_x0 - $start) / $spacing}]
      if {$sites >= $min_sites} {
        odb::dbRow_create [block] ${name}_$part $site $start $y $orientation HORIZONTAL $sites $spacing
        incr part
      }
      set start [expr {$x + (($cut_x1 - $x + $spacing - 1) / $spacing) * $spacing}]
    }
    set sites [expr {($row_end - $start) / $spacing}]
    if {$sites >= $min_sites} {
      odb::dbRow_create [block] ${name}_$part $site $start $y $orientation HORIZONTAL $sites $spacing
    }
  }

  foreach inst [macro_insts] {
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    if {[dbu_to_um [$box xMax]] > $notch_x && [dbu_to_um [$box yMax]] > $notch_y} {
      error "[$inst getName] reaches into the notch"
    }
  }
}

# The notch in the northeast corner of the die, snapped to sites and rows.
# The outline is sized so that the top row fits west of it.
proc notch_box {width_share height_share} {
  set die [[::ord::get_db_block] getDieArea]
  set width [::ord::dbu_to_microns [$die dx]]
  set height [::ord::dbu_to_microns [$die dy]]
  set x [expr {round((1 - $width_share) * $width / 0.054) * 0.054}]
  set y [expr {round((1 - $height_share) * $height / 0.27) * 0.27}]
  return [list $x $y $width $height]
}

# A database that is read before this file gets its notch here as well.
if {[info commands ::ord::get_db_block] ne {} && [::ord::get_db_block] ne "NULL"} {
  set level_notch [notch_box $level_notch_width $level_notch_height]
}

# Rows that reach into the notch end at its west edge. So does the row just
# below it, whose rail would otherwise run along the notch's blocked edge.
proc cut_rows_at {notch_x notch_y} {
  set x_limit [um $notch_x]
  set y_limit [um $notch_y]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $y_limit || [$box xMax] <= $x_limit} {
      continue
    }
    set site [$row getSite]
    set name [$row getName]
    lassign [$row getOrigin] x y
    set orientation [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {($x_limit - $x) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create [block] $name $site $x $y $orientation HORIZONTAL $sites $spacing
    }
  }
}

# Ingress on the west edge, in the band's span. The match link on the north
# edge above the merge channel, since the lanes beside it leave no room for
# buffers on a longer wire. The south edge's ports stand at the feet of the
# two channels between the bottom row's partitions, for the same reason: the
# test and scan ports of lanes 0 to 2 at the west channel, and the clock,
# ctl_phase, the resets, AXI4-Lite and the rest of the scan ports at the east
# channel, below the control registers. The resets stand beside the clock,
# where the placer puts their synchronizers: from the west channel (run G3)
# each crossed the die under the store on M2, 130 um from a repeater at the
# west foot to one at the east (153.3 and 151.6 ps at SS after repair).
proc level_pins {} {
  set ingress {}
  set match {}
  set west_channel {}
  set east_channel {}
  foreach name [signal_port_names] {
    if {[string match in_* $name]} {
      lappend ingress $name
    } elseif {[string match match_* $name]} {
      lappend match $name
    } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain]} {
      if {$chain < 6} {
        lappend west_channel $name
      } else {
        lappend east_channel $name
      }
    } elseif {[string match cfg_* $name] || $name in {core_clk ctl_phase core_rst_n ctl_rst_n}} {
      lappend east_channel $name
    } else {
      lappend west_channel $name
    }
  }
  set lane0 [[lane_instance 0] getBBox]
  set lane1 [[lane_instance 1] getBBox]
  set lane2 [[lane_instance 2] getBBox]
  set lane3 [[lane_instance 3] getBBox]
  set store [[lindex [insts_of_master rxe_context_store] 0] getBBox]
  set band_bottom [dbu_to_um [$store yMax]]
  set band_top [dbu_to_um [$lane0 yMin]]
  set_io_pin_constraint -region left:[expr {$band_bottom + 1}]-[expr {$band_top - 1}] -pin_names $ingress
  set_io_pin_constraint -region top:[dbu_to_um [$lane0 xMax]]-[dbu_to_um [$lane1 xMin]] -pin_names $match
  set_io_pin_constraint -region bottom:[dbu_to_um [$lane2 xMax]]-[dbu_to_um [$store xMin]] -pin_names $west_channel
  set_io_pin_constraint -region bottom:[dbu_to_um [$store xMax]]-[dbu_to_um [$lane3 xMin]] -pin_names $east_channel
  place_pins -ver_layers {M5 M3} -hor_layers {M4 M6} -min_distance 2 -min_distance_in_tracks \
    -corner_avoidance 2
}

# OUTPUT BUFFERS BESIDE THEIR PINS
# An output port carries the SDC's 10 fF at the far end of its wire. In run
# G4 the timing-driven global placement removed the buffers that
# buffer_ports had made (5,764 buffers removed in its repair passes), and
# 28 of the 103 output ports were driven from more than 20 um away, six
# from more than 50 um (cfg_bvalid 149 um, cfg_rdata[4] 72 um). Routed to
# the bottom edge, such a wire put 113.5 and 135.8 ps at the pin at SS
# (limit 100 ps) where the placement's estimate had passed it, and each
# repair round after routing could only shorten it once. Each output
# port's buffer is therefore placed on the free site nearest its pin, FIRM,
# before global placement, and the net from it to the port is dont_touch,
# so that no repair removes the buffer or buffers that net (a dont_touch
# buffer stops the placement's repair_design with RSZ-3006 when it buffers
# the net into it). The port's own net stays a few microns long, and the
# long wire ends at a buffer's input, which the repairs of every later
# stage see and repeat like any other net.
# Inputs keep their buffers movable: their far end is a cell's input pin.
set level_output_buffer_search 20.0
proc place_output_buffers {} {
  global level_output_buffer_search
  set block [block]
  set rows [$block getRows]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set site [[[lindex $rows 0] getSite] getWidth]
  # Spans taken in each row: fixed instances with their halos, and hard
  # placement blockages.
  set taken [dict create]
  proc take {taken_name x0 y0 x1 y1 row_height} {
    upvar $taken_name taken
    for {set y [expr {$y0 - ($y0 % $row_height) - $row_height}]} {$y < $y1} {incr y $row_height} {
      if {$y + $row_height > $y0} {
        dict lappend taken $y [list $x0 $x1]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      take taken [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] $row_height
    } else {
      take taken [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row_height
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] >= 100} {
      set box [$blockage getBBox]
      take taken [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row_height
    }
  }
  set limit [um $level_output_buffer_search]
  set placed 0
  set skipped 0
  set farthest 0
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    set buffer NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $::buffer_cell]} {
        set buffer [$iterm getInst]
        set output $iterm
      }
    }
    if {$buffer eq "NULL"} {
      error "output buffers: port [$bterm getName] has no buffer of its own"
    }
    # The scan outputs are driven by the scan stitch (scan_stitch.tcl,
    # drive_port), which takes each from its RTL driver and this buffer to
    # the chain's last flop, ordered to end near the port.
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      incr skipped
      continue
    }
    set pin [$bterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$buffer getMaster] getWidth]
    # Candidates: every site within the search distance, nearest first
    set best {}
    set best_distance 0
    # Rows are cut at the partitions, so several can share one height.
    foreach row $rows {
      set row_y [lindex [$row getOrigin] 1]
      set row_box [$row getBBox]
      set dy [expr {abs($row_y + $row_height / 2 - $py)}]
      if {$dy > $limit || ($best ne {} && $dy >= $best_distance)} {
        continue
      }
      set x_low [expr {max([$row_box xMin], $px - $limit)}]
      set x_high [expr {min([$row_box xMax] - $width, $px + $limit)}]
      set x_low [expr {$x_low + (([$row_box xMin] - $x_low) % $site)}]
      for {set x $x_low} {$x <= $x_high} {incr x $site} {
        set distance [expr {abs($x + $width / 2 - $px) + $dy}]
        if {$best ne {} && $distance >= $best_distance} {
          continue
        }
        set clear 1
        if {[dict exists $taken $row_y]} {
          foreach span [dict get $taken $row_y] {
            lassign $span x0 x1
            if {$x < $x1 && $x + $width > $x0} {
              set clear 0
              break
            }
          }
        }
        if {$clear} {
          set best [list $x $row_y $row]
          set best_distance $distance
        }
      }
    }
    if {$best eq {}} {
      error "output buffers: no free site within $level_output_buffer_search um of port [$bterm getName]"
    }
    lassign $best x y row
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    set_dont_touch [get_nets -of_objects [get_pins [$buffer getName]/[[$output getMTerm] getName]]]
    dict lappend taken $y [list $x [expr {$x + $width}]]
    incr placed
    set farthest [expr {max($farthest, $best_distance)}]
  }
  puts [format "output buffers: %d placed beside their pins, at most %.2f um from the pin; %d scan outputs left to the scan stitch" \
    $placed [dbu_to_um $farthest] $skipped]
}

# The control registers, on ctl_clk behind the divider's gate, are placed
# before the rest in a block of the band above the east channel, next to
# their AXI4-Lite pins and the clock pin, on every other row. Spread over the
# band, their subtree's arrivals spanned 216 ps. A placement region with only
# these registers in it made the global placer diverge (GPL-0304).
proc level_before_placement {} {
  # Every input and output port gets a buffer of its own beside its pin, as
  # sign-off asks: in run T3, 13 AXI4-Lite address inputs met logic directly.
  # buffer_ports leaves out the clock and the inputs under case analysis.
  buffer_ports -inputs -outputs -buffer_cell $::buffer_cell
  place_output_buffers
  set store [[lindex [insts_of_master rxe_context_store] 0] getBBox]
  set lane3 [[lane_instance 3] getBBox]
  set band_bottom [$store yMax]
  set band_top [[[lane_instance 0] getBBox] yMin]
  set channel_middle [expr {([$store xMax] + [$lane3 xMin]) / 2}]
  set registers {}
  foreach inst [[block] getInsts] {
    if {[regexp {^u_(register_block|clock_divider)\.} [$inst getName]]} {
      lappend registers $inst
    }
  }
  set registers [lsort -command compare_names $registers]
  # Rows of the band run across the channel; the channels' own rows, which
  # begin lower and stop at the partitions' sides, are left out.
  set rows {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_bottom + [um 1] && [$box yMax] <= $band_top - [um 1] &&
        [$box xMin] < [$store xMin] && [$box xMax] > [$lane3 xMin]} {
      lappend rows $row
    }
  }
  set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
  set used_rows {}
  for {set index 0} {$index < [llength $rows]} {incr index 2} {
    lappend used_rows [lindex $rows $index]
  }
  set per_row [expr {int(ceil(double([llength $registers]) / [llength $used_rows]))}]
  set pitch [um 2.16]
  set site [[[lindex $used_rows 0] getSite] getWidth]
  set start [expr {$channel_middle - ($per_row * $pitch) / 2}]
  set start [expr {$start - $start % $site}]
  set taken [dict create]
  foreach inst [[block] getInsts] {
    if {[$inst isFixed]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set index 0
  set shift 0
  foreach inst $registers {
    set row [lindex $used_rows [expr {$index / $per_row}]]
    if {$index % $per_row == 0} {
      set shift 0
    }
    set row_y [lindex [$row getOrigin] 1]
    set width [[$inst getMaster] getWidth]
    while 1 {
      set x [expr {$start + ($index % $per_row) * $pitch + $shift}]
      set x [expr {$x - ($x - [lindex [$row getOrigin] 0]) % $site}]
      set clear 1
      if {[dict exists $taken $row_y]} {
        foreach span [dict get $taken $row_y] {
          lassign $span x0 x1
          if {$x < $x1 && $x + $width > $x0} {
            set clear 0
          }
        }
      }
      if {$clear} {
        break
      }
      incr shift $site
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "control registers: %d placed in %d rows of %d, from x %.1f um" [llength $registers] \
    [llength $used_rows] $per_row [dbu_to_um $start]]
}

# GLOBAL ROUTE IN THE BAND
# The band's cells take M2 and M3 for their pins, and with no tracks kept back
# the global route put the band's long nets there too (M2 12.3% and M4 11.3%
# used over the die, M6 6.6% and M7 0.1%), in a way that the detailed router
# could not realize (run T3). Inside the band, clear
# of the partitions' pin edges, the lower layers keep back part of their
# tracks. The pin edges keep all of theirs: with the layers' adjustments
# applied there as well, the store's north edge overflowed.
set level_band_adjustments {M2 0.50 M3 0.30 M4 0.30}
set level_band_edge_clearance 2.0
proc level_before_route {} {
  global level_band_adjustments level_band_edge_clearance
  set store [[lindex [insts_of_master rxe_context_store] 0] getBBox]
  set core [[block] getCoreArea]
  set bottom [expr {[dbu_to_um [$store yMax]] + $level_band_edge_clearance}]
  set top [expr {[dbu_to_um [[[lane_instance 0] getBBox] yMin]] - $level_band_edge_clearance}]
  set region [list [dbu_to_um [$core xMin]] $bottom [dbu_to_um [$core xMax]] $top]
  dict for {layer adjustment} $level_band_adjustments {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  }
  puts "band adjustments over $region: $level_band_adjustments"
}
