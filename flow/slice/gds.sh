#!/bin/bash
# Slice GDS merge
set -eo pipefail
def=$1
gds=$2
design=$3
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
util=${FLOW_HOME:-/opt/orfs/flow}/util
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Write the technology file with LEF paths counted from the DEF's folder
python3 "$util/generate_klayout_tech.py" --template "$kit/KLayout/asap7.lyt" --output "$work/slice.lyt" \
  --reference-dir "$(dirname "$(realpath "$def")")" \
  --lef-files "$kit/lef/asap7_tech_1x_201209.lef" "$kit/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
    "$kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef" "$kit/lef/fakeram_256x128.lef"

# Merge the cells' layouts under the routed slice; the SRAM has none
echo "gds: merging $def"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$design" -rd in_def="$(realpath "$def")" \
  -rd in_files="$kit/gds/asap7sc7p5t_28_L_220121a.gds $kit/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file="" -rd out_file="$gds" -rd tech_file="$work/slice.lyt" -rd layer_map="" \
  -r "$util/def2stream.py"
test -s "$gds"
echo "gds: wrote $gds $(stat -c %s "$gds") bytes"
