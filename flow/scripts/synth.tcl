yosys -import

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set reports_dir $build_dir/reports
file mkdir $reports_dir

source $::env(FLOW_DIR)/scripts/platform.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

# CELL VIEWS
set libs [concat [corner_libs SS] [list $sram_lib]]
foreach lib $libs {
  read_liberty -lib -overwrite $lib
}

# SOURCES
# Modules are found by name in the RTL folders, so only what the level uses is read.
set rtl_dirs $::env(RTL_DIRS)
set top_file {}
foreach dir $rtl_dirs {
  if {[file exists $dir/$level.sv]} {
    set top_file $dir/$level.sv
    break
  }
}
if {$top_file eq {}} {
  error "no $level.sv in $rtl_dirs"
}
set packages {}
foreach dir $rtl_dirs {
  lappend packages {*}[lsort [glob -nocomplain $dir/*_pkg.sv]]
}
set slang_args [list --top $level --ignore-assertions --keep-hierarchy --libext .sv -j $::env(THREADS)]
foreach dir $rtl_dirs {
  lappend slang_args -y $dir
}
foreach partition $level_partitions {
  lappend slang_args --blackboxed-module $partition
}
read_slang {*}$slang_args {*}$packages $top_file
setattr -unset init

hierarchy -check -top $level

# SOURCE LIST
# Modules carry their instance path after a dollar sign; the file is named after the module.
# The partitions' files count too, since their ports shape this netlist.
set used_files $packages
foreach module [concat [split [string trim [tee -q -s result.string select -list-mod =* =A:blackbox %d]] "\n"] $level_partitions] {
  set name [lindex [split $module "\$"] 0]
  foreach dir $rtl_dirs {
    if {[file exists $dir/$name.sv]} {
      lappend used_files $dir/$name.sv
      break
    }
  }
}
set deps_file [open $build_dir/1_synth.deps w]
puts $deps_file [join [lsort -unique $used_files] "\n"]
close $deps_file

# SYNCHRONIZER INSTANCES
# Their flops stay off the scan chains, so their flattened paths are kept for the scan script.
proc instance_paths {module type prefix} {
  set paths {}
  foreach cell [split [string trim [tee -q -s result.string select -list $module/c:* $module/t:\$* %d]] "\n"] {
    if {$cell eq {}} {
      continue
    }
    set name [string range $cell [string length $module/] end]
    set cell_type [string trim [tee -q -s result.string select -list-mod $module/$name %M]]
    set path $prefix[string trimleft $name "\\"]
    if {$cell_type eq $type || [string first "$type\$" $cell_type] == 0} {
      lappend paths $path
    } elseif {$cell_type ne {} && $cell_type ne $module} {
      lappend paths {*}[instance_paths $cell_type $type $path.]
    }
  }
  return $paths
}
set sync_paths [instance_paths $level rxe_sync_cell {}]
set sync_file [open $build_dir/1_synth.sync w]
puts $sync_file [join $sync_paths "\n"]
close $sync_file
puts "synchronizer instances: [llength $sync_paths]"

# GENERIC SYNTHESIS
# No full-adder map: ABC maps the Kogge-Stone carry logic for delay instead.
synth -flatten -top $level -run :fine
synth -top $level -run fine: -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print

# Flops are named after the registers they drive.
yosys rename -wire
opt -purge

# FLOPS
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set flop_lib [lindex [corner_libs SS $first_flavor] end]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# LOGIC
set liberty_args {}
foreach lib [corner_libs SS] {
  lappend liberty_args -liberty $lib
}
set constraint_file $build_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell $buffer_cell"
# Four BUFx2 inputs as the load of every mapped net
puts $constraint "set_load 3.898"
close $constraint
abc -D $level_synth_period_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args

# The partitions' views have no parameters, so their instances carry none.
foreach partition $level_partitions {
  set dump [tee -q -s result.string dump $level/t:$partition]
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+) } $dump] {
    setparam -unset $name $level/t:$partition
  }
}

splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y

# CHECKS
tee -o $reports_dir/synth_check.txt check
check -assert -mapped
set stat_args [list -liberty $sram_lib]
foreach lib [corner_libs SS] {
  lappend stat_args -liberty $lib
}
tee -q -o $reports_dir/synth_stat.txt stat {*}$stat_args

# CELL COUNT
proc count_cells {pattern} {
  set cells [string trim [tee -q -s result.string select -list $::level/t:$pattern]]
  if {$cells eq {}} {
    return 0
  }
  return [llength [split $cells "\n"]]
}
set macros [count_cells fakeram_*]
set blocks 0
foreach partition $level_partitions {
  incr blocks [count_cells $partition]
}
set cells [expr {[count_cells *] - $macros - $blocks}]
set flops [expr {[count_cells DFF*] + [count_cells SDF*]}]
set stat_file [open $reports_dir/synth_stat.txt r]
regexp {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} [read $stat_file] -> chip_area
close $stat_file
set report [open $reports_dir/synth_cells.txt w]
puts $report [format "%-22s %s" level $level]
puts $report [format "%-22s %d" "planned cells" $level_planned_cells]
puts $report [format "%-22s %d (%.0f%% of plan)" cells $cells [expr {100.0 * $cells / $level_planned_cells}]]
puts $report [format "%-22s %d" flops $flops]
foreach flavor $vt_flavors {
  set count [count_cells *_ASAP7_75t_$flavor]
  puts $report [format "%-22s %d (%.1f%%)" "[dict get $vt_names $flavor] cells" $count [expr {100.0 * $count / max(1, $cells)}]]
}
puts $report [format "%-22s %d" SRAMs $macros]
puts $report [format "%-22s %d" partitions $blocks]
puts $report [format "%-22s %.1f" "area with SRAMs um2" $chip_area]
close $report
puts [exec cat $reports_dir/synth_cells.txt]

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.tmp
file rename -force $build_dir/1_synth.v.tmp $build_dir/1_synth.v
