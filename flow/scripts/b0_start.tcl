source $::env(FLOW_DIR)/scripts/util.tcl

# START
# The ECO works on the routed A0 database. Its fill comes out first, so that
# legalization can place new and resized cells, and goes back in finish.tcl.
load_checkpoint $::env(B0_START)
remove_fillers

# B0 PARTITION VIEWS
# read_db brings the A0 partitions' abstracts with the database and drops the
# B0 views that read_views loaded before it, so a top routed from here would
# be routed against A0's pins and obstructions (run G3: sign-off's macros
# item found the B0 top's masters equal to A0's, and LVS 14 shorts and 2
# opens on the store's port nets). Each partition instance therefore takes
# its master from the B0 view, read into a library of its own, and A0's
# library goes. The nets on a pin whose shapes changed are listed for
# b0_reroute.tcl, which routes them again with the nets that the router's
# checker finds in new violations.
if {[llength $level_partitions] > 0} {
  proc master_shapes {master} {
    set shapes [dict create]
    foreach mterm [$master getMTerms] {
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set shapes [$mterm getName] [lsort $boxes]
    }
    return $shapes
  }

  set db [ord::get_db]
  set pin_nets {}
  file mkdir $build_dir/views_b0
  foreach partition $level_partitions {
    set copy $build_dir/views_b0/${partition}_b0.lef
    file copy -force [partition_view $partition lef] $copy
    read_lef -library $copy
    set new_master [[$db findLib ${partition}_b0] findMaster $partition]
    if {$new_master eq "NULL"} {
      error "b0 start: [partition_view $partition lef] has no macro $partition"
    }
    set old_master NULL
    foreach inst [[block] getInsts] {
      if {[[$inst getMaster] getName] eq $partition && [$inst getMaster] ne $new_master} {
        set old_master [$inst getMaster]
        break
      }
    }
    if {$old_master eq "NULL"} {
      error "b0 start: no instance of $partition in $::env(B0_START)"
    }
    set old_shapes [master_shapes $old_master]
    set new_shapes [master_shapes $new_master]
    if {[lsort [dict keys $old_shapes]] ne [lsort [dict keys $new_shapes]]} {
      error "b0 start: the B0 view of $partition has other pins than A0's"
    }

    set swapped 0
    set changed 0
    foreach inst [[block] getInsts] {
      if {[$inst getMaster] ne $old_master} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[dict get $old_shapes $name] ne [dict get $new_shapes $name] && $net ne "NULL" &&
            [$net getSigType] ni {POWER GROUND}} {
          lappend pin_nets [$net getName]
          incr changed
        }
      }
      if {![$inst swapMaster $new_master]} {
        error "b0 start: [$inst getName] does not take the B0 master of $partition"
      }
      incr swapped
    }
    set old_lib [$old_master getLib]
    foreach master [$old_lib getMasters] {
      foreach inst [[block] getInsts] {
        if {[$inst getMaster] eq $master} {
          error "b0 start: library [$old_lib getName] still holds [$master getName], used by [$inst getName]"
        }
      }
    }
    set old_name [$old_lib getName]
    odb::dbLib_destroy $old_lib
    puts "b0 start: $swapped instances of $partition take the B0 view, $changed of their pins changed; library $old_name removed"
  }
  set channel [open $reports_dir/b0_start_pin_nets.txt w]
  puts -nonewline $channel [join [lsort -unique $pin_nets] \n]
  close $channel
  write_checkpoint $build_dir/5_1_swapped.odb
  exit 0
}

write_checkpoint $build_dir/5_2_route.odb
file copy -force $::env(B0_START_SPEF) $build_dir/5_2_route.spef.tmp
file rename -force $build_dir/5_2_route.spef.tmp $build_dir/5_2_route.spef
