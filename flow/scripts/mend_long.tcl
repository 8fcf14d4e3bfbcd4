# STRONGER DRIVERS KEPT, LONG SINGLE-LOAD WIRES REPEATED
# Used with mend.tcl and mend_split.tcl by the top's rules for the repair
# after routing (flow/levels/rxe_cluster_repair.tcl) and by the top's B0
# rules (eco/b0/rxe_cluster_rules.tcl).
#
# Run G3's top: mend_transitions swapped the BUFx16f that drives the output
# port scan_out[3] for a BUFx12f (145.1 -> 149.3 ps at SS), since it takes
# BUFx12f for the strongest buffer, and mend_split_left then left the net,
# which has one load, 198 um from its driver. Here a buffer or inverter
# stronger than the mend's own is kept and its net goes straight to the
# split, and a net with one load gets a repeater part way along.

# Drive strength of a buffer or inverter master (BUFx16f -> 16, INVx11 ->
# 11), or 0 for any other cell.
proc mend_strength {master_name} {
  if {[regexp {^(?:BUF|INV)x(\d+)} $master_name -> strength]} {
    return $strength
  }
  return 0
}

# Splits the misses into those that mend_transitions may take and lines,
# in mend_transitions' form for nets left, for nets whose driver is a buffer
# or inverter at least as strong as the mend's own of its kind. Returns
# {misses left}.
proc mend_strong_drivers {misses} {
  set keep {}
  set left {}
  set seen [dict create]
  foreach miss $misses {
    set net [mend_net_of [lindex $miss 0]]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      lappend keep $miss
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      lappend keep $miss
      continue
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set kind [lindex [split $master_name x] 0]
    if {$kind ni {BUF INV}} {
      lappend keep $miss
      continue
    }
    set own [mend_strength [expr {$kind eq "BUF" ? $::mend_buffer : $::mend_inverter}]]
    if {[mend_strength $master_name] < $own} {
      lappend keep $miss
      continue
    }
    set name [$net getName]
    if {![dict exists $seen $name]} {
      dict set seen $name 1
      lappend left "$name (driver [$inst getName] is $master_name already)"
    }
  }
  return [list $keep $left]
}

# True where a standard cell may stand: inside the core and outside every
# block or macro instance with a 2 um margin (coordinates in um).
proc mend_free_point {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set margin [expr {2 * $dbu}]
  if {$px < [$core xMin] + $margin || $px > [$core xMax] - $margin ||
      $py < [$core yMin] + $margin || $py > [$core yMax] - $margin} {
    return 0
  }
  if {![info exists ::mend_block_boxes]} {
    set ::mend_block_boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::mend_block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box $::mend_block_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$px > $bx0 - $margin && $px < $bx1 + $margin && $py > $by0 - $margin && $py < $by1 + $margin} {
      return 0
    }
  }
  return 1
}

# The nearest point to (tx, ty) on a 2 um grid within 30 um where a
# standard cell may stand, or {} where there is none.
proc mend_nearest_free {tx ty} {
  set best {}
  set best_cost 0
  set step 2.0
  for {set x [expr {$tx - 30.0}]} {$x <= $tx + 30.0} {set x [expr {$x + $step}]} {
    for {set y [expr {$ty - 30.0}]} {$y <= $ty + 30.0} {set y [expr {$y + $step}]} {
      set cost [expr {abs($x - $tx) + abs($y - $ty)}]
      if {($best eq {} || $cost < $best_cost) && [mend_free_point $x $y]} {
        set best [list $x $y]
        set best_cost $cost
      }
    }
  }
  return $best
}

# A net with one load left by mend_split_left ("NAME (driver INST is MASTER
# already), one load") is cut into segments of at most mend_segment_length
# along its Manhattan path, with a repeater of the driver's threshold
# voltage and the mend's strength at each cut, on the free place nearest
# to it (mend_nearest_free, clear of the partitions). Run G3: scan_out[3]
# ran 198 um from its driver over the store to the bottom edge. Run G4: a
# single repeater per round left cfg_bvalid's second 72 um at 135.8 ps at
# SS into the port's 10 fF, and a third round's cut to about 36 um passed
# (run X21); one repeater a round needed as many rounds as the wire had
# segments too long. Returns {inserted left}.
set mend_segment_length 40.0
proc mend_repeat_left {left} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted {}
  set still {}
  foreach line $left {
    if {![regexp {^(\S+) \(driver (\S+) is (\S+) already\), one load$} $line -> name inst_name master_name]} {
      lappend still $line
      continue
    }
    set net [$block findNet $name]
    set inst [$block findInst $inst_name]
    if {$net eq "NULL" || $inst eq "NULL"} {
      error "mend: no net $name or driver $inst_name"
    }
    set driver NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} {
        set driver $iterm
      }
    }
    set load NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    if {$load eq "NULL" && [llength [$net getBTerms]] == 1} {
      set load [lindex [$net getBTerms] 0]
    }
    if {$driver eq "NULL" || $load eq "NULL"} {
      lappend still "$line, no driver or load found"
      continue
    }
    set box [$driver getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set box [$load getBBox]
    set x1 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y1 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set length [expr {abs($dx) + abs($dy)}]
    set count [expr {max(1, int(ceil($length / $::mend_segment_length)) - 1)}]
    # Cuts along the path, first along x, then along y, from the load back
    # to the driver: each repeater is put on the net between the driver and
    # the one put before it.
    set places {}
    for {set index $count} {$index >= 1} {incr index -1} {
      set along [expr {$length * $index / ($count + 1.0)}]
      if {$along <= abs($dx)} {
        set target [list [expr {$x0 + ($dx < 0 ? -$along : $along)}] $y0]
      } else {
        set rest [expr {$along - abs($dx)}]
        set target [list $x1 [expr {$y0 + ($dy < 0 ? -$rest : $rest)}]]
      }
      set place [mend_nearest_free {*}$target]
      if {$place ne {}} {
        lappend places $place
      }
    }
    if {[llength $places] == 0} {
      lappend still "$line, no free place on its path"
      continue
    }
    set vt [mend_vt_suffix $master_name]
    set base [string map {/ _ [ _ ] _ \\ {}} "mend_repeat_$name"]
    set sta_net [mend_sta_net_any $net]
    set made_names {}
    foreach place $places {
      set made [insert_buffer -net $sta_net -buffer_cell ${::mend_buffer}_ASAP7_75t_$vt \
        -location [list [format %.3f [lindex $place 0]] [format %.3f [lindex $place 1]]] -buffer_name $base]
      # insert_buffer returns the new instance (a timing object), whose name
      # it ends with a number.
      if {$made eq "" || $made eq "NULL"} {
        error "mend: repeater $base was not made"
      }
      set made_inst [sta::sta_to_db_inst $made]
      lappend made_names [$made_inst getName]
      # The next repeater goes on the net that now feeds this one.
      set input_net NULL
      foreach iterm [$made_inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input_net [$iterm getNet]
        }
      }
      if {$input_net eq "NULL"} {
        error "mend: repeater [$made_inst getName] has no input net"
      }
      set sta_net [mend_sta_net_any $input_net]
    }
    set segment [expr {$length / ([llength $places] + 1.0)}]
    foreach buffer_name [lreverse $made_names] place [lreverse $places] {
      lappend inserted [format "%s on %s at %.1f %.1f (%.0f um from driver to load, %d repeaters, about %.0f um a segment)" \
        $buffer_name $name {*}$place $length [llength $places] $segment]
    }
  }
  return [list $inserted $still]
}

# The timing net of a database net, found through an instance pin or a port.
proc mend_sta_net_any {net} {
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] == 1} {
      return [get_nets -of_objects $pin]
    }
  }
  foreach bterm [$net getBTerms] {
    set port [get_ports -quiet [$bterm getName]]
    if {[llength $port] == 1} {
      return [get_nets -of_objects $port]
    }
  }
  error "mend: no timing net for [$net getName]"
}

# The whole mend for a level's transition misses: strong drivers kept and
# split, the rest mended at their drivers, nets whose driver is already the
# strongest split, and single-load nets repeated. Sets ::level_repair_note.
proc mend_long_repair {misses} {
  lassign [mend_strong_drivers $misses] misses strong
  lassign [mend_transitions $misses] resized inserted left
  lassign [mend_split_left [concat $left $strong]] split skipped
  lassign [mend_repeat_left $skipped] repeated skipped
  set inserted [concat $inserted $split $repeated]
  foreach line [concat $resized $inserted] {
    puts "mend: $line"
  }
  foreach line $skipped {
    puts "mend: left: $line"
  }
  set ::level_repair_note [format "mended %d nets: %d drivers resized, %d buffers inserted, %d left" \
    [expr {[llength $resized] + [llength $inserted]}] [llength $resized] [llength $inserted] [llength $skipped]]
}
