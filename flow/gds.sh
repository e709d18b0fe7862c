#!/usr/bin/env bash
# DEF to GDS in KLayout, with the kit's cells and any hardened blocks merged in
# usage: gds.sh BUILD TOP [BLOCK_LEF BLOCK_GDS]...
set -euo pipefail
build=$1
top=$2
shift 2
if [ $(($# % 2)) -ne 0 ]; then
    echo "gds.sh: each hardened block needs its LEF and its GDS" >&2
    exit 2
fi

kit=$FLOW_HOME/platforms/asap7
lefs=("$kit/lef/asap7_tech_1x_201209.lef")
gds=()
for vt in L R SL; do
    lefs+=("$kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
    gds+=("$kit/gds/asap7sc7p5t_28_${vt}_220121a.gds")
done
while [ $# -gt 0 ]; do
    for file in "$1" "$2"; do
        [ -f "$file" ] || { echo "gds.sh: $file is missing" >&2; exit 2; }
    done
    lefs+=("$(realpath "$1")")
    gds+=("$(realpath "$2")")
    shift 2
done

# KLayout reads every LEF in the DEF's folder, and the technology file finds its LEFs
# relative to that folder, so the DEF is streamed from a folder of its own. The DEF is
# copied there: through a link, KLayout counted the paths from the link's target, missed
# the tile's LEF ("Macro not found in LEF file: tre_tile - creating dummy macro") and
# placed the mirrored tiles one tile height too low.
stream=$build/gds
rm -rf "$stream"
mkdir -p "$stream"
cp "$build/6_final.def" "$stream/6_final.def"
"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$kit/KLayout/asap7.lyt" --output "$stream/klayout.lyt" \
    --lef-files "${lefs[@]}" --reference-dir "$stream"
klayout -zz -rd design_name="$top" -rd in_def="$stream/6_final.def" -rd in_files="${gds[*]}" \
    -rd seal_file="" -rd out_file="$build/6_final.gds" -rd tech_file="$stream/klayout.lyt" \
    -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$stream/def2stream.log"
# a macro that the LEFs did not give is a dummy in the GDS
if grep -q "Macro not found in LEF" "$stream/def2stream.log"; then
    echo "gds.sh: a macro of the DEF is in none of the LEFs" >&2
    exit 1
fi
