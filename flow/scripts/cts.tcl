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
# DIVIDER GATE
# The tree builder balances the divider's gate like a macro and put about
# 650 ps of delay buffers ahead of it, so ctl_clk came 500 ps after core_clk.
# The gate's clock pin is moved to the built tree, one level above a leaf,
# and the chain of buffers that fed it is removed. Taking the pin off before
# the tree instead left the gate's registers without a clock. The tree
# builder may clone the gate, so every copy is moved.
set gate_clock_pins {}
foreach pattern [expr {[info exists level_late_gates] ? $level_late_gates : {}}] {
  set found 0
  foreach inst [[block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend gate_clock_pins [$inst findITerm CLK]
      incr found
    }
  }
  if {$found == 0} {
    error "no clock gate matches $pattern"
  }
}
foreach pin $gate_clock_pins {
  set chain_net [$pin getNet]
  $pin disconnect

  # Buffers left without a load, back to the first one that still has others
  while {$chain_net ne "NULL" && [llength [$chain_net getITerms]] == 1} {
    set driver [$chain_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $chain_net
    set chain_net $input_net
  }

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
  set feed [[$nearest findITerm A] getNet]
  set driver [$feed getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  $pin connect $feed
  puts [format "%s/CLK on %s, above %s at %.1f um" [[$pin getInst] getName] [$feed getName] \
    [$nearest getName] [dbu_to_um $best]]
}
legalize
# CONSTRAINTS AFTER THE TREE
read_built_constraints
estimate_parasitics -placement

# GATED BRANCHES
# The tree builder balances a clock gate with the macros' clock pins rather
# than with the registers inside them, so the top's gated registers came
# 110 to 150 ps ahead of its free-running ones. Each gate that
# level_balanced_gates names gets buffers ahead of its clock pin, one a pass,
# until its registers' mean arrival at SS is within half a buffer of the
# free-running registers' mean.
proc register_clock_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
      } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $pins
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}
set balanced_gates {}
foreach pattern [expr {[info exists level_balanced_gates] ? $level_balanced_gates : {}}] {
  foreach inst [[block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend balanced_gates $inst
    }
  }
}
if {[llength $balanced_gates] > 0} {
  set free_pins {}
  foreach inst $leaf_buffers {
    lappend free_pins {*}[register_clock_pins [[$inst findITerm Y] getNet]]
  }
  set gate_pins [dict create]
  foreach gate $balanced_gates {
    dict set gate_pins [$gate getName] [register_clock_pins [[$gate findITerm GCLK] getNet]]
  }
  set delay_master [[ord::get_db] findMaster [lindex $level_clock_buffers 0]]
  set delay_step 0.0
  set inserted 0
  for {set pass 1} {$pass <= 12} {incr pass} {
    set target [mean_arrival $free_pins]
    set early {}
    foreach gate $balanced_gates {
      set gap [expr {$target - [mean_arrival [dict get $gate_pins [$gate getName]]]}]
      if {$delay_step == 0.0 ? $gap > 10.0 : $gap > $delay_step / 2.0} {
        lappend early $gate
      }
    }
    if {[llength $early] == 0} {
      break
    }
    set before [mean_arrival [dict get $gate_pins [[lindex $early 0] getName]]]
    foreach gate $early {
      set clock_pin [$gate findITerm CLK]
      set feed [$clock_pin getNet]
      set buffer [odb::dbInst_create [block] $delay_master gate_delay_$inserted]
      set net [odb::dbNet_create [block] gate_delay_$inserted]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $clock_pin disconnect
      $clock_pin connect $net
      lassign [$gate getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr inserted
    }
    estimate_parasitics -placement
    if {$delay_step == 0.0} {
      set delay_step [expr {[mean_arrival [dict get $gate_pins [[lindex $early 0] getName]]] - $before}]
      puts [format "gate delay buffer: %.1f ps" $delay_step]
      if {$delay_step <= 0.0} {
        error "a delay buffer ahead of a clock gate did not delay it"
      }
    }
  }
  legalize
  estimate_parasitics -placement
  set report [open $reports_dir/cts_gates.txt w]
  puts $report [format "%-60s %8s %8s" gate "mean ps" "gap ps"]
  set target [mean_arrival $free_pins]
  puts $report [format "%-60s %8.1f" "free-running registers ([llength $free_pins])" $target]
  foreach gate $balanced_gates {
    set mean [mean_arrival [dict get $gate_pins [$gate getName]]]
    puts $report [format "%-60s %8.1f %8.1f" [$gate getName] $mean [expr {$mean - $target}]]
  }
  puts $report "delay buffers inserted: $inserted"
  close $report
  puts [exec cat $reports_dir/cts_gates.txt]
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
