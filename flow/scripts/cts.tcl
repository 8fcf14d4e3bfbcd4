source $::env(FLOW_DIR)/scripts/corners.tcl

load_corner_checkpoint $build_dir/4_place.odb
read_constraints
set_wire_rc -clock -layer $level_clock_wire_layer
set_dont_use $dont_use_cells
set_level_layers

# DATA NET SLEW
# The test pins are constant in both modes, so repair skips them under case
# analysis and their fanout to every clock gate keeps a slow edge. The case
# analysis comes back with the SDC after the tree.
#
# A clock gate that sources a generated clock is kept out of this repair:
# without the test pin's case analysis it cloned the divider's gate, and the
# clone's registers were then clocked by core_clk.
estimate_parasitics -placement
set generated_nets {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      lappend generated_nets [get_nets -of_objects $source]
    }
  }
}
foreach net $generated_nets {
  set_dont_touch $net
}
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $level_slew_margin -cap_margin $level_cap_margin
foreach net $generated_nets {
  unset_dont_touch $net
}

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them ahead
# of the flops. Their pins are taken off the clock before the tree and hung on
# the free-running register tree afterwards.
set sram_clock_pins {}
foreach sram [insts_of_master $sram_name] {
  set pin [$sram findITerm clk]
  lappend sram_clock_pins $pin
  $pin disconnect
}

# CLOCK TREE
clock_tree_synthesis -root_buf $level_clock_root_buffer -buf_list $level_clock_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  {*}[expr {[info exists level_cts_options] ? $level_cts_options : {}}]
if {[info exists level_clock_max_wire]} {
  repair_clock_nets -max_wire_length $level_clock_max_wire
}
legalize
proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock net is free-running when no clock gate drives it or any net above it.
proc free_running {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

# The flops near an SRAM may all sit behind clock gates. Each SRAM therefore
# gets a leaf buffer of its own beside its clock pin, fed from the net that
# feeds the nearest free-running leaf buffer, so it is clocked like a flop.
set leaf_buffers {}
foreach inst [[block] getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![free_running $net]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0} {
    lappend leaf_buffers $inst
  }
}
set index 0
foreach pin $sram_clock_pins {
  lassign [box_center [$pin getBBox]] pin_x pin_y
  set best 1e18
  foreach inst $leaf_buffers {
    lassign [box_center [$inst getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  if {$best == 1e18} {
    error "no free-running leaf buffer for [[$pin getInst] getName]"
  }
  set master [$nearest getMaster]
  set buffer [odb::dbInst_create [block] $master sram_clock_buffer_$index]
  set net [odb::dbNet_create [block] sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set sram_box [[$pin getInst] getBBox]
  if {$pin_x > ([$sram_box xMin] + [$sram_box xMax]) / 2} {
    set x [expr {[$sram_box xMax] + [um [expr {$level_macro_halo + 0.5}]]}]
  } else {
    set x [expr {[$sram_box xMin] - [um [expr {$level_macro_halo + 0.5}]] - [$master getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s/clk on %s, fed like %s from %.1f um" [[$pin getInst] getName] [$buffer getName] \
    [$nearest getName] [dbu_to_um $best]]
  incr index
}
legalize
# CONSTRAINTS AFTER THE TREE
read_built_constraints
estimate_parasitics -placement

# CLOCK GATES
if {[info exists level_late_gates] || [info exists level_balanced_gates]} {
  source $::env(FLOW_DIR)/scripts/cts_gates.tcl
}

clock_report $reports_dir/cts_clock_pre_repair.txt

# TIMING REPAIR
# Setup first, then hold with its own margin at both corners, within the
# area cap for hold buffers.
repair_timing -setup -setup_margin $level_setup_margin
repair_timing -hold -hold_margin $level_hold_margin -max_buffer_percent [hold_buffer_percent]
legalize
check_placement -verbose -report_file_name $reports_dir/cts_check_placement.rpt

# CHECKS
global_connect
check_supply_pins
estimate_parasitics -placement
check_unconstrained $reports_dir/cts_unconstrained.rpt

# REPORTS
timing_summary $reports_dir/cts_timing.txt cts
clock_report $reports_dir/cts_clock.txt
path_report $reports_dir/cts_paths.txt
puts [exec cat $reports_dir/cts_timing.txt]

write_checkpoint $build_dir/5_1_cts.odb
