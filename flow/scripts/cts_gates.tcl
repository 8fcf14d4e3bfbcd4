# The top's clock work after the tree, sourced by cts.tcl once the tree is
# built and its constraints are read: the partitions' clock pins first, then
# the clock gates. The partitions' own clock tree stage does not read it.

# CLOCK TRUNK
# repair_clock_nets buffers the wire from the clock port to the tree's root
# along its route, which at the top crosses the store; legalization moves
# the buffers that fall on the store into the channel and the band, and in
# run F5 that left wire21103 (242, 56 um, in the east channel) driving
# wire21102 (180, 130 um, in the band) across 136 um: 137 ps at SS on
# wire21102/A and 101.6 ps at TT on the divider gate's clock pin, which
# hangs on the same net. The trunk is repaired again on the legal places
# until no wire is longer than the limit, before the gates are balanced.
if {[info exists level_clock_max_wire]} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    utl::teeStringBegin
    repair_clock_nets -max_wire_length $level_clock_max_wire
    set text [utl::teeStringEnd]
    legalize
    if {![regexp {Found ([0-9]+) long wires} $text -> found] || $found == 0} {
      break
    }
    puts "clock trunk, pass $pass: $found long wires buffered again"
  }
  estimate_parasitics -placement
}

# PARTITION CLOCK PINS
if {[llength $level_partitions] > 0} {
  source $::env(FLOW_DIR)/scripts/partition_clocks.tcl
}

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

# DIVIDER GATE
# The tree builder balances the divider's gate like a macro and put about
# 650 ps of delay buffers ahead of it, so ctl_clk came 500 ps after core_clk.
# The chain of buffers that fed the gate is removed, and its clock pin goes to
# the earliest tree net within reach. Delay buffers after its output then
# bring its registers to the free-running mean: delay after the gate is the
# generated clock's own, so a session with both corners loaded does not give
# the fast corner the slow latency up to the gate. Taking the pin off before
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
set surviving_nets {}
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
  lappend surviving_nets $chain_net
}

set reach [um 80]
foreach pin $gate_clock_pins surviving $surviving_nets {
  lassign [box_center [$pin getBBox]] pin_x pin_y
  set best_net $surviving
  set best_arrival 1e9
  set net $surviving
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lassign [box_center [[$driver getInst] getBBox]] x y
    set arrival [get_property [get_pins "[[$driver getInst] getName]/Y"] arrival_max_rise]
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach && $arrival < $best_arrival} {
      set best_net $net
      set best_arrival $arrival
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  $pin connect $best_net
  puts [format "%s/CLK on %s at %.1f ps" [[$pin getInst] getName] [$best_net getName] $best_arrival]
}
estimate_parasitics -placement

# GATED BRANCHES
# The tree builder balances a clock gate with the macros' clock pins rather
# than with the registers inside them, so the top's gated registers came
# 110 to 150 ps ahead of its free-running ones. Each gate that
# level_balanced_gates names gets buffers ahead of its clock pin, and the
# divider's gate after its output, one a pass, until its registers' mean
# arrival at SS is within half a buffer of the free-running registers' mean.
set balanced_gates {}
foreach pin $gate_clock_pins {
  lappend balanced_gates [$pin getInst]
}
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
  for {set pass 1} {$pass <= 30} {incr pass} {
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
      set buffer [odb::dbInst_create [block] $delay_master gate_delay_$inserted]
      set net [odb::dbNet_create [block] gate_delay_${inserted}_out]
      $net setSigType CLOCK
      if {[$gate findITerm CLK] in $gate_clock_pins} {
        set output [$gate findITerm GCLK]
        set loads [$output getNet]
        $output disconnect
        $output connect $net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $loads
      } else {
        set clock_pin [$gate findITerm CLK]
        [$buffer findITerm A] connect [$clock_pin getNet]
        [$buffer findITerm Y] connect $net
        $clock_pin disconnect
        $clock_pin connect $net
      }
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
  read_built_constraints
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
