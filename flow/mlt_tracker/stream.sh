#!/usr/bin/env bash
# Tracker GDS stream
set -euo pipefail

build=${FLOW_BUILD:-build/flow}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
python=${PYTHON_EXE:-python3}

# Check the inputs
for file in "$build/6_final.def" "$platform/sg13g2.lyt" "$platform/sg13g2.map" "$platform/gds/sg13g2_stdcell.gds" \
            "$FLOW_HOME/util/def2stream.py" "$FLOW_HOME/util/generate_klayout_tech.py"; do
    [ -f "$file" ] || { echo "stream: missing $file"; exit 1; }
done
command -v klayout >/dev/null || { echo "stream: klayout is not installed"; exit 1; }

# Write a layer technology that finds the LEF views from the DEF's folder
lefs=("$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef")
gds=("$platform/gds/sg13g2_stdcell.gds")
for master in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
    lef=$platform/lef/$master.lef
    [ -f "$lef" ] || lef=$sram/lef/$master.lef
    [ -f "$lef" ] && [ -f "$sram/gds/$master.gds" ] || { echo "stream: missing the views of $master"; exit 1; }
    lefs+=("$lef")
    gds+=("$sram/gds/$master.gds")
done
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/sg13g2.lyt" --output "$build/klayout.lyt" \
    --lef-files "${lefs[@]}" --reference-dir "$build" --map-files "$platform/sg13g2.map"
echo "stream: wrote $build/klayout.lyt"

# Merge the cell and memory layouts under the routed DEF
# The memories' bit-cell library cells may stay empty, as in the installed platform's own stream.
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
rm -f "$build/6_final.gds"
klayout -zz -rd design_name=mlt_tracker -rd in_def="$build/6_final.def" -rd in_files="${gds[*]}" \
    -rd seal_file="" -rd out_file="$build/6_final.gds" -rd tech_file="$build/klayout.lyt" \
    -rd layer_map="$platform/sg13g2.map" -r "$FLOW_HOME/util/def2stream.py"
[ -s "$build/6_final.gds" ] || { echo "stream: no GDS written"; exit 1; }
echo "stream: wrote $build/6_final.gds"
