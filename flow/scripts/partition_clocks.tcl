# PARTITION CLOCK PINS
# Sourced by cts_gates.tcl, the top's clock work after the tree, at a level
# with partitions, once the tree is built and its constraints are read.
#
# The tree reaches each partition's clock pin so that the pin plus the view's
# longest internal clock path (max_clock_tree_path) meets the top's own
# registers. The partition's port registers lie between its shortest and its
# longest internal path, so they are clocked before the top's own: in run F4
# flat timing at SS put the lanes' port registers at 602 to 648 ps, the
# store's at 615 ps and the top's at 685 ps, 69.0 ps from the mean of all port
# registers against a limit of 62.5 ps.
#
# Here each partition's clock pin gets clock buffers in front of it, one at a
# time, until the pin plus the mean of the view's shortest and longest
# internal path at SS comes within half a buffer's delay of the mean clock
# arrival of the top's own registers at SS.

# {min max} of the view's internal clock path at one corner, in ps
proc view_clock_paths {partition corner} {
  set handle [open [routed_view $partition lib $corner]]
  set text [read $handle]
  close $handle
  set found {}
  foreach kind {min max} {
    set values [regexp -all -inline "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[0-9.\]+)\"\\)" $text]
    if {[llength $values] != 2} {
      error "partition clocks: no single ${kind}_clock_tree_path in the $corner view of $partition"
    }
    lappend found [lindex $values 1]
  }
  return $found
}

# Mean clock arrival of the level's own registers for a clock in one scene, in ps
proc own_register_mean {clock scene} {
  set all [::clock_arrival::latencies]
  if {![dict exists $all $clock]} {
    error "partition clocks: $clock reaches no register of the top"
  }
  set times {}
  dict for {pin scenes} [dict get $all $clock] {
    if {[dict exists $scenes $scene]} {
      lappend times [expr {[dict get $scenes $scene] * 1e12}]
    }
  }
  if {![llength $times]} {
    error "partition clocks: $clock has no arrival in scene $scene"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc pin_arrival {pin clock scene} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found $clock $scene]} {
    error "partition clocks: no $clock arrival at [get_full_name $pin] in scene $scene"
  }
  return [expr {[dict get $found $clock $scene] * 1e12}]
}

set partition_clock_buffer $level_partition_clock_buffer
set partition_clock_log [open $reports_dir/cts_partition_clocks.txt w]
puts $partition_clock_log [format "%-28s %8s %8s %8s %8s %8s %s" partition pin internal registers before after buffers]
set index 0
foreach partition $level_partitions {
  lassign [view_clock_paths $partition SS] internal_min internal_max
  set internal [expr {($internal_min + $internal_max) / 2.0}]
  foreach inst [insts_of_master $partition] {
    set iterm [$inst findITerm core_clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "partition clocks: [$inst getName] has no connected core_clk pin"
    }
    set name [$inst getName]/core_clk
    set pin [get_pins $name]
    set target [own_register_mean core_clk slow]
    set first [pin_arrival $pin core_clk slow]
    set added 0
    set step {}
    while {$added < $level_partition_clock_max_buffers} {
      set arrival [pin_arrival $pin core_clk slow]
      set gap [expr {$target - ($arrival + $internal)}]
      if {$step ne {} && $gap < $step / 2.0} {
        break
      }
      if {$step eq {} && $gap <= 0} {
        break
      }
      lassign [box_center [$iterm getBBox]] x y
      insert_buffer -buffer_cell $partition_clock_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [dbu_to_um $x] [dbu_to_um $y]] -buffer_name partition_clock_$index \
        -net_name partition_clock_net_$index
      incr index
      incr added
      legalize
      estimate_parasitics -placement
      set step [expr {[pin_arrival $pin core_clk slow] - $arrival}]
      if {$step <= 0} {
        error "partition clocks: a buffer in front of $name did not delay it"
      }
    }
    puts $partition_clock_log [format "%-28s %8.1f %8.1f %8.1f %8.1f %8.1f %d" $name $first $internal $target \
      [expr {$first + $internal - $target}] [expr {[pin_arrival $pin core_clk slow] + $internal - $target}] $added]
  }
}
close $partition_clock_log
# insert_buffer may add a number to the names that it is given, so the new
# clock nets are found from the buffers' outputs.
set clock_nets 0
foreach inst [[block] getInsts] {
  if {[string match partition_clock_* [$inst getName]]} {
    [[$inst findITerm Y] getNet] setSigType CLOCK
    incr clock_nets
  }
}
if {$clock_nets != $index} {
  error "partition clocks: $clock_nets of $index inserted buffers found"
}
puts [exec cat $reports_dir/cts_partition_clocks.txt]
