source $::env(FLOW_DIR)/scripts/util.tcl

load_checkpoint $build_dir/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $level_supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The top joins everything from M7. pdngen's default V6 arrays break the
# deck's cut spacing, hence the cut pitch.
if {[llength $level_partitions] > 0} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  define_pdn_grid -name partitions -macro -cells $level_partitions -voltage_domains CORE \
    -halo [lrepeat 4 $level_macro_halo]
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

# SRAM GRID
# The core grid's M5 straps cross each SRAM's M4 supply pins.
if {[llength [insts_of_master $sram_name]] > 0} {
  define_pdn_grid -name sram -macro -cells $sram_name -voltage_domains CORE \
    -halo [lrepeat 4 $level_macro_halo]
  add_pdn_connect -grid sram -layers {M4 M5}
}

pdngen

# CHECKS
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports_dir/grid_$net.rpt
}

write_checkpoint $build_dir/3_pdn.odb
