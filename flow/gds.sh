#!/bin/bash
# stream the final DEF with the cells' layouts; the memories have an abstract only
set -euo pipefail
block=$1
out=$2
platform=$FLOW_HOME/platforms/asap7
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for vt in L R SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
done
gds=()
for vt in L R SL; do
  gds+=("$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds")
done
for macro in $(tclsh <(echo "source flow/$block/setup.tcl; puts [concat \$macros \$block_macros]")); do
  lefs+=("$platform/lef/$macro.lef")
done
if [ "$block" = hpt_top ]; then
  lefs+=("$PWD/build/hpt_lane/hpt_lane.lef")
  gds+=("$PWD/build/hpt_lane/final.gds")
fi

# the technology file lists its LEFs relative to the DEF's folder
lef_xml=""
for lef in "${lefs[@]}"; do
  lef_xml+="<lef-files>$(realpath --relative-to="$out" "$lef")</lef-files>"
done
sed -e "s|<lef-files>.*</lef-files>|$lef_xml|" $platform/KLayout/asap7.lyt > "$out/klayout.lyt"

GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$block -rd in_def="$out/final.def" -rd in_files="${gds[*]}" \
  -rd seal_file="" -rd out_file="$out/final.partial.gds" -rd tech_file="$out/klayout.lyt" -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py
mv "$out/final.partial.gds" "$out/final.gds"
