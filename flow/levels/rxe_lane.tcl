# SYNTHESIS
set level_planned_cells 20000
set level_partitions {}
set level_synth_period_ps 1250

# FLOORPLAN
set level_utilization 0.52
set level_core_margin 1.08
set level_macro_halo 1.0
set level_min_tap_row 14.0  ;# rows beside a macro below this height get no taps
set level_signal_layers {M2 M6}
# Signal pins on M5 alone, 0.5 um long. With M3 and M5 pins interleaved along
# the edge and 84 nm long, their vias met on the same two M4 tracks, and the
# top's router found no access point for one pin of each lane (DRT-0073), a
# different one as the pins' length changed. A lane mirrored at the top also
# cannot have two layers of different pitch on the top's grid; one layer can.
set level_pin_layers {M5}
set level_pin_length 0.5
# Four M5 tracks between pins: the default spacing, 0.9 of the mean, needs five.
set level_pin_spacing 0.192
set level_supply_pin_layer M6

# Hold buffers in front of the SRAM pins, and the density that the placer may use there
set level_hold_buffers_per_pin 5
set level_channel_density 0.30

# PLACEMENT
set level_place_density 0.62
set level_placement_options {}
set level_scan_chains 2

# CLOCK TREE
# A BUFx12 root and leaves of BUFx4 to BUFx12, estimated on M5, whose
# resistance is about a third of the platform's clock figure.
set level_clock_root_buffer BUFx12_ASAP7_75t_L
set level_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set level_clock_wire_layer M5
set level_clock_layers {M4 M6}

# TIMING REPAIR
# Data nets are repaired 20% below the SDC's 100 ps, and hold 10 ps beyond the
# SDC's uncertainty, so that the B0 limits (75 ps, 10 ps) need few changes.
set level_slew_margin 20
set level_cap_margin 10
set level_setup_margin 20
set level_hold_margin 10
set level_hold_area_cap 0.08

# ROUTING
# Cell pins and rails sit on M1, signal routes run from M2 up to the supply pin layer.
set level_route_layers {M2 M6}
set level_adjustment_gain 2.0
set level_adjustment_range {0.15 0.60}
set level_channel_adjustment 0.60
set level_route_iterations 64
set level_route_setup_miss 30.0  ;# ps below zero that the routers may still close
set level_route_hold_miss 10.0

# B0 stepping
set level_b0_transition 75.0
set level_b0_hold_step 5.0
set level_b0_share 0.03

# FINISHING
set level_fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# The four banks stand two on each side of a central column for the step
# unit and the class table, their pins facing the column. The stacks sit on
# the north edge, so the ports and their registers have full rows along the
# south edge.
proc level_floorplan {} {
  global level_utilization level_core_margin level_macro_halo level_min_tap_row
  global level_hold_buffers_per_pin level_channel_density site_name

  set srams [insts_of_master fakeram_256x64]
  if {[llength $srams] != 4} {
    error "expected four SRAMs, found [llength $srams]"
  }
  set sram_master [[lindex $srams 0] getMaster]
  set sram_width [dbu_to_um [$sram_master getWidth]]
  set sram_height [dbu_to_um [$sram_master getHeight]]
  set site_width 0.054
  set row_height 0.27

  # CORE SIZE
  # Cells are counted with their scan flops, so the utilization holds at global placement.
  set area [expr {[scan_cell_area] + [macro_area]}]
  set core_area [expr {$area / $level_utilization}]
  set stack_height [expr {2 * $sram_height + $row_height * 2}]
  set core_height [expr {max(sqrt($core_area), $stack_height + $level_min_tap_row + $level_macro_halo)}]
  set core_height [snap [expr {ceil($core_height / $row_height) * $row_height}] $row_height]
  set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
  set margin $level_core_margin
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
  puts [format "lane core %.2f x %.2f um for %.0f um2 of cells and SRAMs" $core_width $core_height $area]

  # SRAM STACKS
  # Left column mirrored about its y axis so the pins of both columns face the middle.
  set core [[block] getCoreArea]
  set core_lx [dbu_to_um [$core xMin]]
  set core_ux [dbu_to_um [$core xMax]]
  set core_uy [dbu_to_um [$core yMax]]
  # The pins reach the M4 tracks only with the origin on the 48 nm M4 pitch.
  set track 0.048
  set upper_y [expr {floor(($core_uy - $sram_height) / $track) * $track}]
  set lower_y [expr {floor(($upper_y - $sram_height - 2 * $row_height) / $track) * $track}]
  set right_x [expr {$core_ux - $sram_width}]
  lassign $srams bank0 bank1 bank2 bank3
  place_fixed $bank0 $core_lx $upper_y MY
  place_fixed $bank1 $core_lx $lower_y MY
  place_fixed $bank2 $right_x $upper_y R0
  place_fixed $bank3 $right_x $lower_y R0

  # PIN CHANNELS
  set channel_width [hold_channel_width $sram_master $level_hold_buffers_per_pin $level_channel_density]
  foreach sram $srams {
    pin_channel $sram $channel_width $level_macro_halo $level_channel_density
  }
  puts [format "pin channels %.2f um wide" $channel_width]
}

# All signal pins on the south edge. From west to east: dispatcher, table and
# test ports, then the context port, then the match port at the east end. At
# the top, lane 1 is mirrored about y so that its match port meets the merge
# channel, and lane 3 is turned so that its context port faces the store.
proc level_pins {} {
  global level_pin_layers level_pin_length
  set_pin_length -ver_length $level_pin_length
  lassign [pin_groups {ctx_* hit_*}] context match rest
  place_pin_groups bottom [list $rest $context $match] $level_pin_layers
}
