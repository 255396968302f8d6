#!/usr/bin/env bash
# GDS of the final layout: the DEF with the kit's cell layouts, through the platform's layer map
set -euo pipefail
def=$1
gds=$2
platform=$FLOW_HOME/platforms/asap7
folder=$(dirname "$def")

# The technology file names its LEFs relative to the DEF's folder, or the vias are lost.
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" --output "$folder/klayout.lyt" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
    "$platform"/lef/{fakeram7_2048x39,fakeregfile_64x64,fakeram_256x128}.lef \
  --reference-dir "$folder"

# The SRAMs have no layout in the kit, so their cells stay empty.
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=seg_top -rd in_def="$def" \
  -rd in_files="$(echo "$platform"/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)" \
  -rd seal_file= -rd out_file="$gds" -rd tech_file="$folder/klayout.lyt" -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py"
