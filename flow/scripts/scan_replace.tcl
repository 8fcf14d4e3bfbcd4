set sync_file [open $build_dir/1_synth.sync r]
set sync_paths [split [string trim [read $sync_file]] "\n"]
close $sync_file

proc in_synchronizer {name} {
  foreach path $::sync_paths {
    if {$path ne {} && [string first "$path." $name] == 0} {
      return 1
    }
  }
  return 0
}

# SCAN ENABLE
set scan_enable_port [[block] findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create [block] scan_en]
  $scan_enable_port connect $scan_enable
}

# SWAP
# Every DFFHQN becomes the SDFH of the same drive. scan_replace crashes on
# this kit and swapMaster refuses masters with other pins, so each flop is
# rebuilt under its own name.
set swapped 0
set kept {}
foreach inst [insts_of_master DFFHQN*] {
  set name [$inst getName]
  if {[in_synchronizer $name]} {
    lappend kept $name
    continue
  }
  set twin [scan_twin [[$inst getMaster] getName]]
  set master [[ord::get_db] findMaster $twin]
  if {$twin eq {} || $master eq "NULL"} {
    error "no scan twin for $name"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create [block] $master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $flop setOrient $orientation
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
  }
  incr swapped
}
puts "scan flops: $swapped swapped, [llength $kept] synchronizer stages kept"
if {[llength [insts_of_master DFFHQN*]] != [llength $kept]} {
  error "plain flops left outside the synchronizers"
}
