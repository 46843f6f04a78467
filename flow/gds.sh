#!/bin/bash
# Stream a level's final DEF to GDS with the platform's cell layouts
set -euo pipefail
level="$1"
build="$2"
lane_dir="${3:-}"
platform="$PLATFORM_DIR"

# Collect the LEFs that the DEF was written with
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
gds=()
for tag in $VT_TAGS; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef")
  gds+=("$platform/gds/asap7sc7p5t_28_${tag}_220121a.gds")
done
lefs+=("$platform/lef/fakeram_256x64.lef" "$platform/lef/fakeram7_128x64.lef")
if [ "$level" = attn_top ]; then
  lefs+=("$lane_dir/views/attn_lane.lef")
  gds+=("$lane_dir/final.gds")
fi

# Write the KLayout technology with absolute LEF paths
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" \
  --lef-files "${lefs[@]}" \
  --reference-dir "$build"

# Merge the cells' layouts into the routed DEF. The SRAM views have no
# layout, so they stay empty cells, which sign-off reads as black boxes.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name="$level" \
  -rd in_def="$build/final.def" \
  -rd in_files="${gds[*]}" \
  -rd seal_file="" \
  -rd out_file="$build/final.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"

# Clear the write dates, so that the same database always gives the same GDS
klayout -zz -rd gds_file="$build/final.gds" -r flow/gds_dates.py
