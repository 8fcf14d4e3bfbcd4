# PLATFORM FILES
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set sram_name fakeram_256x64

# The first flavor gives the flops, ties and clock buffers.
set vt_flavors {L R SL}
set vt_names {L LVT R RVT SL SLVT}

set cell_lefs {}
foreach flavor $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/$sram_name.lef]

# Liberty of one corner (SS, TT or FF) for every flavor
proc corner_libs {corner {flavors {}}} {
  global platform_dir vt_flavors vt_names
  if {$flavors eq {}} {
    set flavors $vt_flavors
  }
  set libs {}
  foreach flavor $flavors {
    set vt [dict get $vt_names $flavor]
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}
set sram_lib $platform_dir/lib/NLDM/$sram_name.lib

# CELL CHOICES
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}
set first_flavor [lindex $vt_flavors 0]
set tie_high_cell TIEHIx1_ASAP7_75t_$first_flavor
set tie_low_cell TIELOx1_ASAP7_75t_$first_flavor
set buffer_cell BUFx2_ASAP7_75t_$first_flavor
set tap_cell TAPCELL_ASAP7_75t_R
set site_name asap7sc7p5t
