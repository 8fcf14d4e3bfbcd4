#!/usr/bin/env bash
# THE TOP'S B0 DATA-PIN STEP
# On the B0 repair's rounds (5_3_rounds.odb), rounds of a transition step at
# SS whose misses are every pin outside the clock network over 75 ps, as the
# B0 check judges them (eco/b0/rxe_cluster_data_rules.tcl), and a hold step
# at FF under the same rules, each a repair.tcl session as in repair.sh, up
# to B0_DATA_ROUNDS (3); a round in which neither step finds a miss ends
# them. Run G6: one round mended the 10 pins that the check had found, and
# the check then read a sibling test enable on the same scan_en branch at
# 75.5 ps, so the steps repeat until one finds nothing. Then the judging at
# SS and FF in both modes, one corner a session, and the report. Writes
# 5_3_repair.odb and its SPEF. Environment: as for repair.sh, with
# REPAIR_RULES naming the data rules.
set -euo pipefail
build=$BUILD_DIR
reports=$build/reports
mkdir -p "$reports"
summary=$reports/b0_data_summary.txt
: > "$summary"
db=$build/5_3_rounds.odb
spef=$build/5_3_rounds.spef
rm -f "$build"/5_3_data_*.odb "$build"/5_3_data_*.spef
step=0
rounds=${B0_DATA_ROUNDS:-3}
for round in $(seq 1 "$rounds"); do
  changed=0
  for corner in SS FF; do
    step=$((step + 1))
    out=$build/5_3_data_$step.odb
    out_spef=$build/5_3_data_$step.spef
    # A step whose routing is blocked runs again from its input with the
    # blocked nets rerouted from the start, as in repair.sh.
    blocked=$build/5_3_data_$step.blocked
    rm -f "$blocked"
    for attempt in 1 2 3; do
      if REPAIR_CORNER=$corner REPAIR_IN=$db REPAIR_IN_SPEF=$spef REPAIR_OUT=$out REPAIR_OUT_SPEF=$out_spef \
        REPAIR_LABEL="data $round $corner" REPAIR_SUMMARY=$summary ECO_BLOCKED_FILE=$blocked.new ECO_EXTRA_NETS=$blocked \
        openroad -no_init -no_splash -exit "$FLOW_DIR/scripts/repair.tcl" > "$build/5_3_data.log" 2>&1; then
        cat "$build/5_3_data.log"
        break
      fi
      cat "$build/5_3_data.log"
      if [ "$attempt" -eq 3 ] || [ ! -s "$blocked.new" ] || ! grep -q "ECO-BLOCKED" "$build/5_3_data.log"; then
        echo "b0 data: step $step failed"
        exit 1
      fi
      cat "$blocked.new" >> "$blocked"
      rm -f "$blocked.new"
      echo "b0 data: step $step runs again with $(wc -l < "$blocked") blocked nets rerouted from the start"
    done
    rm -f "$blocked" "$blocked.new" "$build/5_3_data.log"
    if ! tail -n 1 "$summary" | grep -q -e "no repair needed" -e "changed nothing"; then
      changed=1
    fi
    db=$out
    spef=$out_spef
  done
  if [ $changed -eq 0 ]; then
    break
  fi
done
if [ $changed -ne 0 ]; then
  echo "b0 data: the last of $rounds rounds still repaired; the B0 check judges the result" >> "$summary"
fi

for corner in SS FF; do
  for mode in func shift; do
    CORNER=$corner JUDGE_MODE=$mode JUDGE_DB=$db JUDGE_SPEF=$spef JUDGE_REPORT=$reports/repair_judge_${corner}_$mode.txt \
      openroad -no_init -no_splash -exit "$FLOW_DIR/scripts/judge.tcl"
  done
done

REPAIR_DB=$db REPAIR_SPEF=$spef openroad -no_init -no_splash -exit "$FLOW_DIR/scripts/repair_report.tcl"
cp "$spef" "$build/5_3_repair.spef"
cp "$db" "$build/5_3_repair.odb.partial"
rm -f "$build"/5_3_data_*.odb "$build"/5_3_data_*.spef
mv "$build/5_3_repair.odb.partial" "$build/5_3_repair.odb"
