source $::env(FLOW_DIR)/scripts/platform.tcl

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set reports_dir $build_dir/reports
file mkdir $reports_dir
source $::env(FLOW_DIR)/levels/$level.tcl

set_thread_count $::env(THREADS)

# Timing corner of the session: SS unless a view of another corner is written
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# VIEWS
# The top reads the partitions' routed views, those that their finishing
# stage wrote at SS.
proc partition_view {partition kind} {
  set dir [file dirname $::build_dir]/$partition/views
  if {$kind eq "lef"} {
    return $dir/$partition.lef
  }
  return $dir/${partition}_SS.lib
}

proc read_views {} {
  global tech_lef cell_lefs macro_lefs sram_lib level_partitions
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach partition $level_partitions {
    read_lef [partition_view $partition lef]
  }
  # The kit's libraries put timing groups on some output pins, which is harmless.
  suppress_message STA 1212
  foreach lib [concat [corner_libs $::corner] [list $sram_lib]] {
    read_liberty $lib
  }
  foreach partition $level_partitions {
    read_liberty [partition_view $partition lib]
  }
}

proc load_checkpoint {file} {
  read_views
  read_db $file
}

# CONSTRAINTS
proc sdc_file {} {
  set file $::env(SDC_FILE)
  if {![file exists $file]} {
    error "constraint file $file is missing"
  }
  return $file
}

# Any object that an SDC command names and does not find stops the flow.
proc read_constraints {{file {}}} {
  if {$file eq {}} {
    set file [sdc_file]
  }
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^.*(STA-0366|STA-0363|STA-0364|STA-0365|STA-0367|STA-0368|STA-0471|not found|no valid objects).*$} $messages]
  if {[llength $misses] > 0} {
    error "constraints in $file match nothing:\n[join $misses \n]"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc check_unconstrained {report} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -verbose
  set messages [utl::teeStringEnd]
  set file [open $report w]
  puts $file $messages
  close $file
  if {[regexp {There (is|are) ([0-9]+) unconstrained endpoint} $messages -> verb count]} {
    error "$count unconstrained endpoints, see $report"
  }
}

# DATABASE QUERIES
proc block {} {
  return [ord::get_db_block]
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [ord::microns_to_dbu 1.0]}]
}

proc snap {value grid} {
  return [expr {round(double($value) / $grid) * $grid}]
}

proc macro_insts {} {
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc master_area {master} {
  return [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
}

proc cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [master_area $master]}]
    }
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [macro_insts] {
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  return $area
}

# The core less the notch, where a level has one
proc core_area {} {
  set core [[block] getCoreArea]
  set area [expr {[dbu_to_um [$core dx]] * [dbu_to_um [$core dy]]}]
  if {[info procs notch_box] ne {}} {
    lassign [notch_box $::level_notch_width $::level_notch_height] x0 y0 x1 y1
    set width [expr {max(0.0, min($x1, [dbu_to_um [$core xMax]]) - max($x0, [dbu_to_um [$core xMin]]))}]
    set height [expr {max(0.0, min($y1, [dbu_to_um [$core yMax]]) - max($y0, [dbu_to_um [$core yMin]]))}]
    set area [expr {$area - $width * $height}]
  }
  return $area
}

# MACRO PLACEMENT
# Places an instance by its lower-left corner in microns, snapped to the manufacturing grid.
proc place_fixed {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

proc check_macros {} {
  set die [[block] getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set errors {}
  set macros [macro_insts]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend errors "$name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend errors "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend errors "$name has orientation [$inst getOrient]"
    }
  }
  foreach a $macros {
    foreach b $macros {
      if {[string compare [$a getName] [$b getName]] >= 0} {
        continue
      }
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
        lappend errors "[$a getName] overlaps [$b getName]"
      }
    }
  }
  if {[llength $errors] > 0} {
    error "illegal macros:\n[join $errors \n]"
  }
  puts "macros: [llength $macros] placed legally"
}

# SUPPLY CHECK
proc check_supply_pins {} {
  set missing {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] unconnected supply pins, first [lrange $missing 0 9]"
  }
}

# PROGRESS
# Legalization, with the level's own search window where it sets one
proc legalize {} {
  if {[info exists ::level_max_displacement]} {
    detailed_placement -max_displacement $::level_max_displacement
  } else {
    detailed_placement
  }
}

proc write_checkpoint {file} {
  write_db $file.tmp
  file rename -force $file.tmp $file
}

proc signal_port_names {} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# SCAN CELLS
# Scan twin of a plain flop: DFFHQNx2_ASAP7_75t_L becomes SDFHx2_ASAP7_75t_L.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return SDFH${drive}_$suffix
  }
  return {}
}

proc scan_cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne {}} {
      set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

# Chain lengths that a partition's placed run reported
proc partition_chain_lengths {partition} {
  set file [open [file dirname $::build_dir]/$partition/reports/scan_chains.txt r]
  set lengths {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^([0-9]+)\s+([0-9]+)\s} $line -> chain length]} {
      lappend lengths $length
    }
  }
  close $file
  return $lengths
}

# SRAM PIN CHANNELS
# Width of the channel in front of an SRAM's pin edge. It takes four times
# the area of the hold buffers of every input pin, so the buffers stay sparse
# and the pins keep their escape tracks.
proc hold_channel_width {master buffers_per_pin density} {
  set input_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr input_pins
    }
  }
  set buffer_area [master_area [[ord::get_db] findMaster $::buffer_cell]]
  set hold_area [expr {$input_pins * $buffers_per_pin * $buffer_area}]
  set height [dbu_to_um [$master getHeight]]
  set width [expr {max(4.0, 4 * $hold_area / ($height * (1 - $density)))}]
  return [snap $width 0.054]
}

# The pins are on the left edge in R0 and on the right edge when mirrored about y.
proc pin_channel {inst width halo density} {
  set box [$inst getBBox]
  set bottom [expr {[dbu_to_um [$box yMin]] - $halo}]
  set top [expr {[dbu_to_um [$box yMax]] + $halo}]
  if {[$inst getOrient] in {MY R180}} {
    set near [expr {[dbu_to_um [$box xMax]] + $halo}]
    set region [list $near $bottom [expr {$near + $width}] $top]
  } else {
    set near [expr {[dbu_to_um [$box xMin]] - $halo}]
    set region [list [expr {$near - $width}] $bottom $near $top]
  }
  create_blockage -region $region -max_density [expr {round($density * 100)}]
}

# PIN GROUPS
# Each group of pins takes a stretch of the edge in proportion to its size,
# in the order given from the edge's low end.
proc place_pin_groups {edge groups layers} {
  set die [[block] getDieArea]
  if {$edge in {top bottom}} {
    set length [dbu_to_um [$die dx]]
  } else {
    set length [dbu_to_um [$die dy]]
  }
  set total 0
  foreach names $groups {
    incr total [llength $names]
  }
  set corner 2.0
  set usable [expr {$length - 2 * $corner}]
  set start $corner
  foreach names $groups {
    set end [expr {$start + $usable * [llength $names] / $total}]
    if {[llength $names] > 0} {
      set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $start $end] -pin_names $names
    }
    set start $end
  }
  set spacing [expr {floor(900.0 * $usable / $total) / 1000.0}]
  if {[info exists ::level_pin_spacing]} {
    set spacing $::level_pin_spacing
  }
  place_pins -ver_layers $layers -hor_layers M4 -min_distance $spacing -corner_avoidance $corner
  puts [format "%d pins in %d groups at %.3f um or more apart" $total [llength $groups] $spacing]
}

# Splits port names by the patterns of each group, and the last group takes the rest.
proc pin_groups {patterns} {
  set groups [lrepeat [expr {[llength $patterns] + 1}] {}]
  foreach name [signal_port_names] {
    set index [llength $patterns]
    set position 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set index $position
        break
      }
      incr position
    }
    lset groups $index [concat [lindex $groups $index] [list $name]]
  }
  return $groups
}
