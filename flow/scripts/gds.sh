#!/usr/bin/env bash
# Streams build/LEVEL/final.def to final.gds with the kit's cell layouts and, at the top,
# the partitions' own GDS. The DEF is streamed from a folder of its own, with the lyt beside
# it, because the lyt's LEF paths count from the DEF's folder and KLayout also reads every
# LEF that lies there (the abstracts would clash with the design).
set -euo pipefail
level=$1
build=$2
shift 2
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
python=${PYTHON_EXE:-python3}

lefs=("$platform/lef/asap7_tech_1x_201209.lef" "$platform"/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef)
case $level in
  zsic_basis) lefs+=("$platform/lef/fakeram_256x64.lef") ;;
  zsic_lane) lefs+=("$platform/lef/fakeram7_128x64.lef") ;;
  zsic) lefs+=("$platform/lef/fakeram7_2048x39.lef" "$PLL_VIEWS/zsic_pll.lef" "$@") ;;
esac
stream=$build/stream
rm -rf "$stream"
mkdir -p "$stream"
cp "$build/final.def" "$stream/final.def"
"$python" "$flow_home/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$stream/final.lyt" --lef-files "${lefs[@]}" --reference-dir "$stream"

gds=("$platform"/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds)
if [ "$level" = zsic ]; then
  gds+=("$build/../zsic_basis/final.gds" "$build/../zsic_lane/final.gds")
fi

# the kit's memories and the PLL are black boxes with no layout
GDS_ALLOW_EMPTY='fakeram.*|zsic_pll' klayout -zz -rd design_name="$level" -rd in_def="$stream/final.def" \
  -rd in_files="${gds[*]}" -rd seal_file= -rd out_file="$build/final.gds" \
  -rd tech_file="$stream/final.lyt" -rd layer_map= -r "$flow_home/util/def2stream.py"
