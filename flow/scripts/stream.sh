#!/usr/bin/env bash
set -euo pipefail

# KLayout reads the DEF with the LEF files that the technology file names,
# counted from the DEF's folder, so the copy of the platform's file is
# written beside the DEF.
# build/ is a link, so paths are taken physically.
folder=$(realpath "$BUILD_DIR")
def=$folder/6_final.def
tech=$folder/6_final.lyt
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$LAYOUT_TECH" --output "$tech" \
  --reference-dir "$folder" --lef-files $CELL_LEFS

# The SRAM has no layout in the kit and stays a black box.
export GDS_ALLOW_EMPTY=fakeram_256x64
klayout -zz -rd design_name="$LEVEL" -rd in_def="$def" -rd in_files="$CELL_GDS" -rd seal_file= \
  -rd out_file="$folder/6_final.tmp.gds" -rd tech_file="$tech" -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py"
mv -f "$folder/6_final.tmp.gds" "$folder/6_final.gds"
