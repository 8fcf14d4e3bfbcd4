# LOADS SPLIT WHERE THE DRIVER IS ALREADY THE STRONGEST
# Used with mend.tcl by the rules that mend transition misses after routing
# (the top's, flow/levels/rxe_cluster_repair.tcl, and B0's, eco/b0/).
# mend_transitions leaves a net whose driver is already the strongest buffer
# or inverter; mend_split_left takes those nets from its list of nets left
# and splits their loads.

# A net whose driver is already the strongest buffer or inverter has its
# loads split: the half farthest from the driver gets a strong buffer of the
# driver's threshold voltage at their centre (run B0b, the store's B0 ECO:
# two nets with BUFx12f drivers, 31 and 9 loads, stayed at 79 to 81 ps
# through three rounds). Returns a line for the report, or "" for a net
# with fewer than two loads.
proc mend_split {net driver vt} {
  set box [$driver getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
    }
  }
  if {[llength $loads] < 2} {
    return ""
  }
  set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
  set sx 0.0
  set sy 0.0
  set pins {}
  foreach load $far {
    lassign $load distance pin x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend pins $pin
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {$sx / [llength $far] / $dbu}] [expr {$sy / [llength $far] / $dbu}]]
  set name [$net getName]
  set buffer_name [string map {/ _ [ _ ] _ \\ {}} "mend_split_$name"]
  insert_buffer -net [mend_sta_net $net] -load_pins [get_pins $pins] -buffer_cell ${::mend_buffer}_ASAP7_75t_$vt \
    -location $location -buffer_name $buffer_name
  return "$buffer_name on $name for [llength $far] of its [llength $loads] loads at $location"
}

# From mend_transitions' list of nets left ("NAME (driver INST is MASTER
# already)"), splits each such net. Returns {inserted left}.
proc mend_split_left {left} {
  set inserted {}
  set still {}
  foreach line $left {
    if {![regexp {^(\S+) \(driver (\S+) is (\S+) already\)$} $line -> name inst_name master_name]} {
      lappend still $line
      continue
    }
    set net [[ord::get_db_block] findNet $name]
    set inst [[ord::get_db_block] findInst $inst_name]
    set driver NULL
    if {$net ne "NULL" && $inst ne "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} {
          set driver $iterm
        }
      }
    }
    if {$driver eq "NULL"} {
      error "mend: no driver $inst_name on net $name"
    }
    set split [mend_split $net $driver [mend_vt_suffix $master_name]]
    if {$split eq ""} {
      lappend still "$line, one load"
    } else {
      lappend inserted $split
    }
  }
  return [list $inserted $still]
}
