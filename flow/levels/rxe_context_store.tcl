# SYNTHESIS
set level_planned_cells 19000
set level_partitions {}
set level_synth_period_ps 1250

# FLOORPLAN
set level_utilization 0.50
set level_core_margin 1.08
set level_macro_halo 1.0
set level_min_tap_row 14.0  ;# rows beside a macro below this height get no taps
set level_signal_layers {M2 M6}
set level_pin_layers {M5 M3}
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

# The eight banks stand as four columns of two on the south edge. The two
# columns of each pair face each other across a pin channel that holds the
# pair's bank logic, and the crossbar sits between the pairs. The ports and
# their queues take the full rows along the north edge.
proc level_floorplan {} {
  global level_utilization level_core_margin level_macro_halo level_min_tap_row
  global level_hold_buffers_per_pin level_channel_density site_name

  set srams [insts_of_master fakeram_256x64]
  if {[llength $srams] != 8} {
    error "expected eight SRAMs, found [llength $srams]"
  }
  set sram_master [[lindex $srams 0] getMaster]
  set sram_width [dbu_to_um [$sram_master getWidth]]
  set sram_height [dbu_to_um [$sram_master getHeight]]
  set site_width 0.054
  set row_height 0.27

  # CORE SIZE
  set area [expr {[scan_cell_area] + [macro_area]}]
  set core_area [expr {$area / $level_utilization}]
  set stack_height [expr {2 * $sram_height + 2 * $row_height}]
  set core_height [expr {max(sqrt($core_area), $stack_height + $level_min_tap_row + $level_macro_halo)}]
  set core_height [snap [expr {ceil($core_height / $row_height) * $row_height}] $row_height]
  set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
  set margin $level_core_margin
  initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
  puts [format "store core %.2f x %.2f um for %.0f um2 of cells and SRAMs" $core_width $core_height $area]

  # SRAM COLUMNS
  # The free width is shared equally by the two pin channels and the middle.
  set core [[block] getCoreArea]
  set core_lx [dbu_to_um [$core xMin]]
  set core_ly [dbu_to_um [$core yMin]]
  set core_ux [dbu_to_um [$core xMax]]
  set gap [snap [expr {($core_width - 4 * $sram_width) / 3}] $site_width]
  set columns [list \
    [list $core_lx MY] \
    [list [expr {$core_lx + $sram_width + $gap}] R0] \
    [list [expr {$core_ux - 2 * $sram_width - $gap}] MY] \
    [list [expr {$core_ux - $sram_width}] R0]]
  # The pins reach the M4 tracks only with the origin on the 48 nm M4 pitch.
  set track 0.048
  set lower_y [expr {ceil($core_ly / $track) * $track}]
  set upper_y [expr {ceil(($lower_y + $sram_height + 2 * $row_height) / $track) * $track}]
  set index 0
  foreach column $columns {
    lassign $column x orientation
    place_fixed [lindex $srams $index] $x $lower_y $orientation
    place_fixed [lindex $srams [expr {$index + 1}]] $x $upper_y $orientation
    incr index 2
  }

  # PIN CHANNELS
  set channel_width [hold_channel_width $sram_master $level_hold_buffers_per_pin $level_channel_density]
  foreach sram $srams {
    pin_channel $sram $channel_width $level_macro_halo $level_channel_density
  }
  puts [format "columns %.2f um apart, pin channels %.2f um wide" $gap $channel_width]
}

# All signal pins on the north edge. Each lane's slice of the context ports
# faces the lane at the top: from west to east lanes 2, 0 and 1, the debug
# port and the other pins, then lane 3.
proc level_pins {} {
  global level_pin_layers
  set slices [lrepeat 4 {}]
  set rest {}
  set widths [dict create]
  foreach name [signal_port_names] {
    if {[regexp {^(ctx_\w+)\[([0-9]+)\]$} $name -> base bit]} {
      dict incr widths $base
    }
  }
  foreach name [signal_port_names] {
    if {[regexp {^(ctx_\w+)\[([0-9]+)\]$} $name -> base bit]} {
      set lane [expr {$bit / ([dict get $widths $base] / 4)}]
      lset slices $lane [concat [lindex $slices $lane] [list $name]]
    } else {
      lappend rest $name
    }
  }
  lassign $slices lane0 lane1 lane2 lane3
  place_pin_groups top [list $lane2 $lane0 $lane1 $rest $lane3] $level_pin_layers
}
