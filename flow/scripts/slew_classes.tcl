# TRANSITION MISSES BY CAUSE
# Loads one corner (CORNER) of a routed database (SLEW_DB, SLEW_SPEF) as
# judge.tcl does and sorts every pin over the SDC's transition limit by the
# net that it sits on: a clock net, a net that reaches a partition's pin, or
# another data net; for each, the net's driver, the
# distance from the driver to its farthest load, and the loads. Writes SLEW_REPORT.
source $::env(FLOW_DIR)/scripts/corners.tcl

set corner $::env(CORNER)
load_single_corner $::env(SLEW_DB) $corner
read_spef $::env(SLEW_SPEF)
read_mode_constraints func

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set classes [dict create]
set lines {}
foreach miss [session_slew_misses] {
  lassign $miss name slew limit
  # A top-level port is named alone; a pin with its instance.
  set port [get_ports -quiet $name]
  if {$port ne {}} {
    # get_nets takes no port as its object; the port's net bears its name.
    set pin {}
    set sta_net [get_nets $name]
  } else {
    set pin [get_pins $name]
    set sta_net [get_nets -of_objects $pin]
  }
  set net_name [get_full_name $sta_net]
  set net [sta::sta_to_db_net $sta_net]
  set driver {}
  set partition 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set partition 1
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  set clocked 0
  if {$pin ne {}} {
    set clocked [expr {[llength [get_property $pin clocks]] > 0}]
  }
  if {$net eq "NULL"} {
    error "no database net for $net_name"
  }
  if {[$net getSigType] eq "CLOCK" || $clocked} {
    set class clock
  } elseif {$port ne {}} {
    set class "top-level port net"
  } elseif {$partition} {
    set class "partition port net"
  } else {
    set class "data net"
  }
  set distance 0.0
  set driver_name port
  if {$driver ne {}} {
    set driver_name "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
    lassign [iterm_xy $driver] dx dy
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        lassign [iterm_xy $iterm] lx ly
        set distance [expr {max($distance, [dbu_to_um [expr {abs($lx - $dx) + abs($ly - $dy)}]])}]
      }
    }
  }
  dict lappend classes $class $name
  lappend lines [format "%-22s %-36s %6.1f ps  net %-24s driver %-44s %3d loads, farthest load %6.1f um" \
    $class $name $slew $net_name $driver_name $loads $distance]
}
set report [open $::env(SLEW_REPORT) w]
puts $report "transition misses at $corner in [file tail $::env(SLEW_DB)]: [llength $lines]"
dict for {class names} $classes {
  puts $report [format "  %-22s %d" $class [llength $names]]
}
puts $report ""
puts $report [join [lsort $lines] "\n"]
close $report
puts [exec head -8 $::env(SLEW_REPORT)]
