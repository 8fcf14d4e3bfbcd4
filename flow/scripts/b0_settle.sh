#!/usr/bin/env bash
# B0 START OF THE TOP: THE CHECK AFTER THE REROUTE, AND PASSES AGAIN
# The router's checker reads the rerouted database in a session of its own
# (b0_drc.tcl against A0's markers; checker_judge_new in checker.tcl decides).
# Where it finds markers between nets or blocks that A0's layout did not
# have, the nets that they name are routed again from that database
# (b0_reroute.tcl with B0_REROUTE_IN and no pin nets) and the database is
# checked again, up to B0_SETTLE_PASSES checks; the last check decides.
# Arguments: the level's B0 folder and A0's marker report. Environment: as
# for b0_drc.tcl and b0_reroute.tcl, and RUN (run_stage.sh) and SCRIPTS.
set -euo pipefail
dir=$1
base=$2
passes=${B0_SETTLE_PASSES:-3}
for pass in $(seq 1 "$passes"); do
  if "$RUN" "$dir/logs/5_1_start_drc_$pass.log" env B0_DRC_DB="$dir/5_2_route.odb" \
    B0_DRC_REPORT="$dir/reports/b0_start_drc_final.rpt" B0_DRC_BASE="$base" \
    openroad -no_init -no_splash -exit "$SCRIPTS/b0_drc.tcl"; then
    exit 0
  fi
  if [ "$pass" -eq "$passes" ]; then
    echo "b0 start: markers that A0 did not have remain after $passes checks ($dir/reports/b0_start_drc_final.rpt)"
    exit 1
  fi
  cp "$dir/reports/b0_start_drc_final.rpt" "$dir/reports/b0_start_drc_check_$pass.rpt"
  "$RUN" "$dir/logs/5_1_start_reroute_$pass.log" env B0_REROUTE_IN="$dir/5_2_route.odb" B0_REROUTE_PIN_NETS=0 \
    B0_DRC_BASE="$base" B0_DRC_SWAPPED="$dir/reports/b0_start_drc_check_$pass.rpt" B0_START_SPEF="$dir/5_2_route.spef" \
    B0_ROUTE_RULES=eco/b0/new_route.tcl openroad -no_init -no_splash -exit "$SCRIPTS/b0_reroute.tcl"
done
