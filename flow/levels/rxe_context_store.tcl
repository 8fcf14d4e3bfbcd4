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
set level_scan_chains 2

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
  set lower_y $core_ly
  set upper_y [expr {$core_ly + $sram_height + 2 * $row_height}]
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
