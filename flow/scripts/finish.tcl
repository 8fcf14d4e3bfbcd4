source $::env(FLOW_DIR)/scripts/corners.tcl

load_corner_checkpoint $build_dir/5_3_repair.odb
read_built_constraints

# FILL
# A filler must match the implant of its neighbours, so each filler is taken in every flavor.
set fill_masters {}
foreach cell $level_fill_cells {
  foreach flavor $vt_flavors {
    lappend fill_masters [regsub {_[A-Z]+$} $cell _$flavor]
  }
}
filler_placement [lsort -unique $fill_masters]
check_placement -verbose -report_file_name $reports_dir/finish_check_placement.rpt

# Sites left empty in each row, outside the macros and their halos
set halo [um $level_macro_halo]
set macros [macro_insts]
set empty_sites 0
set empty_rows 0
set rows [dict create]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict incr rows [$box yMin] [$box getDX]
  }
}
foreach row [[block] getRows] {
  set box [$row getBBox]
  set free [$box dx]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$macro_box yMin] - $halo < [$box yMax] && [$macro_box yMax] + $halo > [$box yMin]} {
      set overlap [expr {min([$box xMax], [$macro_box xMax] + $halo) - max([$box xMin], [$macro_box xMin] - $halo)}]
      set free [expr {$free - max(0, $overlap)}]
    }
  }
  set used [expr {[dict exists $rows [$box yMin]] ? [dict get $rows [$box yMin]] : 0}]
  set gap [expr {max(0, $free - $used) / [$row getSpacing]}]
  if {$gap > 0} {
    incr empty_rows
    incr empty_sites $gap
  }
}
puts "fill: $empty_sites empty sites in $empty_rows rows outside macro halos"

# SUPPLIES
global_connect
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports_dir/final_grid_$net.rpt
}

# NAMES
# Verilog gives instances and nets one namespace, and a netlist in which a
# net bears an instance's name cannot be read (the clock-gate balancing at
# the top named its delay buffers and their nets alike). Such a net takes
# a suffix; the layout does not change.
set clashes 0
foreach net [[block] getNets] {
  set name [$net getName]
  if {[[block] findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[[block] findNet $new_name] ne "NULL" || [[block] findInst $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr clashes
  }
}
puts "names: $clashes nets renamed that bore an instance's name"

# OUTPUTS
# Database, DEF and netlist come before extraction, which drops the router's patches.
write_checkpoint $build_dir/6_final.odb.partial
write_def $build_dir/6_final.def.tmp
file rename -force $build_dir/6_final.def.tmp $build_dir/6_final.def
write_verilog $build_dir/6_final.v.tmp
file rename -force $build_dir/6_final.v.tmp $build_dir/6_final.v

# REPORTS
# The fillers are written above and leave the session here, so that areas
# and shares count logic cells as in the earlier stages.
remove_fillers
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach scene [dict keys $timing_corners] {
  read_spef -corner $scene $build_dir/6_final.spef
}
timing_summary $reports_dir/final_timing.txt final
set report [open $reports_dir/final_timing.txt a]
puts $report [format "%-34s %d in %d rows" "empty sites outside macros" $empty_sites $empty_rows]
close $report
eco_precount $reports_dir/final_timing.txt
clock_report $reports_dir/final_clock.txt
path_report $reports_dir/final_paths.txt
report_cell_usage -file $reports_dir/final_cell_usage.txt
puts [exec cat $reports_dir/final_timing.txt]

file rename -force $build_dir/6_final.odb.partial $build_dir/6_final.odb
