# The partition's own rules for the repair after routing (sourced by
# repair.tcl in each step). An ECO here routes every net again from its
# guides (eco.tcl, mode all): in the store's SRAM pin channels the detailed
# router could not route new hold buffers around untouched neighbours (run
# G1: 6, then 498, 2,534 and 3,281 router violations in four steps of 1,115
# to 3,503 s), while the route stage's whole detailed routing took 1,225 s
# on four threads and ended clean. Its transition misses are repaired by
# repair_design with the level's margins.
set level_eco_route all
