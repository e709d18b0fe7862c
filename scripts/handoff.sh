#!/usr/bin/env bash
# usage: handoff.sh LEVEL[=BUILD]...
# A level's package goes to HANDOFF_DIR/LEVEL (default build/handoff); a level that
# holds hardened blocks needs their packages there first.
set -euo pipefail
cd "$(dirname "$0")/.."

openroad=${OPENROAD:-openroad}
sta=${STA:-sta}
threads=${THREADS:-2}
handoff=${HANDOFF_DIR:-build/handoff}
corners=(ss tt ff)
modes=(func shift)

fail() {
    echo "handoff: FAIL, $*" >&2
    exit 1
}

# a tool session, its output in the level's log folder
run() {
    local name=$1
    shift
    if ! "$@" > "$logs/$name.log" 2>&1; then
        tail -n 20 "$logs/$name.log"
        return 1
    fi
}

# every file of a package against its MANIFEST
verify() {
    local folder=$1 file size sum
    if [ ! -s "$folder/MANIFEST" ]; then
        echo "$folder/MANIFEST is missing"
        return 1
    fi
    while read -r file size sum; do
        if [ ! -f "$folder/$file" ] || [ "$(stat -c %s "$folder/$file")" != "$size" ] ||
            [ "$(sha256sum < "$folder/$file" | cut -c1-64)" != "$sum" ]; then
            echo "$folder/$file differs from its MANIFEST"
            return 1
        fi
    done < "$folder/MANIFEST"
}

holds() {
    grep -E -q -- "$2" "$1" || fail "$1 holds no '$2'"
}

package() {
    local level=$1 build=$2
    local start=$SECONDS
    local design=designs/$level.json
    [ -f "$design" ] || fail "$design not found"
    local top blocks
    top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
    read -r -a blocks <<< "$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("macros", [])))' "$design")"
    out=$handoff/$level
    local staging=$handoff/$level.partial
    logs=$handoff/logs/$level

    # inputs
    local inputs=("$build/6_final.odb" "$build/6_final.gds" "$build/$top.lef" "$build/6_final.spef")
    local corner mode block
    for corner in "${corners[@]}"; do
        inputs+=("$build/${top}_$corner.lib")
    done
    for mode in "${modes[@]}"; do
        inputs+=("sdc/$level.$mode.sdc")
    done
    local file
    for file in "${inputs[@]}"; do
        [ -s "$file" ] || fail "$file is missing or empty"
    done
    for block in "${blocks[@]}"; do
        verify "$handoff/$block" || fail "$level holds $block, whose hand-off is missing or changed; run it first"
    done

    local stamp
    stamp=$({
        sha256sum "${inputs[@]}" "$design" scripts/handoff.sh flow/handoff*.tcl flow/lib/kit.tcl \
            flow/lib/openroad.tcl /opt/signoff/sdc.tcl
        cat "$build/6_final.hash" 2> /dev/null || true
        for block in "${blocks[@]}"; do
            cat "$handoff/$block/MANIFEST"
        done
        "$openroad" -version
        "$sta" -version
        echo "$FLOW_HOME"
    } | sha256sum | cut -c1-64)
    if [ "$(cat "$out.hash" 2> /dev/null)" = "$stamp" ] && verify "$out" > /dev/null; then
        echo "handoff $level: up to date"
        cat "$out/MANIFEST"
        return
    fi

    echo "handoff $level: from $build, logs in $logs"
    rm -rf "$staging" "$logs" "$out" "$out.hash"
    mkdir -p "$staging" "$logs"
    local session=(env LEVEL="$level" TOP="$top" BUILD_DIR="$build")

    # layout, timing views and parasitics, as the flow wrote them
    cp "$build/6_final.gds" "$staging/$top.gds"
    for corner in "${corners[@]}"; do
        cp "$build/${top}_$corner.lib" "$staging/${top}_$corner.lib"
    done
    cp "$build/6_final.spef" "$staging/$top.spef"

    # hardened blocks, each with its own package
    local block_views=()
    for block in "${blocks[@]}"; do
        cp -r "$handoff/$block" "$staging/$block"
        block_views+=("$staging/$block")
    done

    # netlists
    run netlists "${session[@]}" HANDOFF_DB="$build/6_final.odb" HANDOFF_PACKAGE="$staging" HANDOFF_NOTES="$logs" \
        "$openroad" -no_init -no_splash -exit -threads "$threads" flow/handoff.tcl ||
        fail "netlists of $level not written"

    # abstract
    # The flow's abstract ships when it holds the supply pins and obstructions on every
    # layer used; otherwise the one just written from the final database, if that does.
    local abstract=$build/$top.lef abstract_check=abstract
    if ! run abstract env HANDOFF_DESIGN="$build/6_final.odb" HANDOFF_LEF="$abstract" \
        "$openroad" -no_init -no_splash -exit flow/handoff_lef.tcl; then
        echo "handoff $level: $abstract falls short, the abstract is written afresh from the final database"
        abstract=$logs/$top.lef
        abstract_check=abstract_fresh
        run abstract_fresh env HANDOFF_DESIGN="$build/6_final.odb" HANDOFF_LEF="$abstract" \
            "$openroad" -no_init -no_splash -exit flow/handoff_lef.tcl ||
            fail "no abstract of $level holds its supply pins and obstructions"
    fi
    cp "$abstract" "$staging/$top.lef"
    local summary supplies obstructions
    summary=$(grep '^handoff: PASS' "$logs/$abstract_check.log")
    supplies=$(sed -n 's/.*supply pins \(.*\), obstructions.*/\1/p' <<< "$summary")
    obstructions=$(sed -n 's/.*obstructions on \(.*\)$/\1/p' <<< "$summary")

    # constraints of each mode, each read back on the plain netlist
    for mode in "${modes[@]}"; do
        run "sdc_$mode" "${session[@]}" HANDOFF_MODE="$mode" HANDOFF_DB="$build/6_final.odb" \
            HANDOFF_SPEF="$build/6_final.spef" HANDOFF_BLOCK_VIEWS="${block_views[*]}" \
            HANDOFF_SDC="$staging/$top.$mode.sdc" \
            "$openroad" -no_init -no_splash -exit -threads "$threads" flow/handoff_sdc.tcl ||
            fail "$top.$mode.sdc not written"
        run "sdc_${mode}_read" env TOP="$top" HANDOFF_NETLIST="$staging/$top.v" \
            HANDOFF_BLOCK_VIEWS="${block_views[*]}" HANDOFF_SDC="$staging/$top.$mode.sdc" \
            "$sta" -no_init -no_splash -exit flow/handoff_sdc_read.tcl ||
            fail "$top.$mode.sdc does not read on $top.v"
        if sed -n '/^handoff: reading/,$p' "$logs/sdc_${mode}_read.log" | grep -E '^(Warning|Error)'; then
            fail "$top.$mode.sdc does not read cleanly on $top.v"
        fi
        holds "$logs/sdc_${mode}_read.log" "^handoff: read "
    done

    # every view present and holding what it should
    local views=("$top.gds" "$top.lef" "$top.v" "$top.pg.v" "$top.spef")
    for corner in "${corners[@]}"; do
        views+=("${top}_$corner.lib")
    done
    for mode in "${modes[@]}"; do
        views+=("$top.$mode.sdc")
    done
    local view
    for view in "${views[@]}"; do
        [ -s "$staging/$view" ] || fail "$staging/$view is missing or empty"
    done
    [ "$(head -c 4 "$staging/$top.gds" | od -An -tx1 | tr -d ' \n')" = 00060002 ] ||
        fail "$staging/$top.gds does not start with a GDSII header"
    grep -a -q -F "$top" "$staging/$top.gds" || fail "$staging/$top.gds holds no cell $top"
    for corner in "${corners[@]}"; do
        holds "$staging/${top}_$corner.lib" "^ *cell *\\(\"?$top\"?\\)"
    done
    holds "$staging/$top.v" "^module $top "
    holds "$staging/$top.pg.v" "^module $top "
    local supply
    for supply in $supplies; do
        holds "$staging/$top.pg.v" "^ *inout $supply;"
    done
    holds "$staging/$top.spef" "^\\*DESIGN \"$top\""
    holds "$staging/$top.spef" "^\\*D_NET "
    for mode in "${modes[@]}"; do
        holds "$staging/$top.$mode.sdc" "^create_clock "
        holds "$staging/$top.$mode.sdc" "-reference_pin"
    done

    # README
    local origin=$build/6_final.odb
    if [ -s "$build/6_final.hash" ]; then
        origin+=" (final stage hash $(cut -c1-12 "$build/6_final.hash"))"
    fi
    local abstract_origin="the flow's own"
    if [ "$abstract_check" = abstract_fresh ]; then
        abstract_origin="written afresh from the final database, since the flow's own ($build/$top.lef) lacked supply pins or obstructions"
    fi
    local removed
    removed=$(LC_ALL=C sort "$logs/physical_cells" | awk '
        { family = $1; sub(/(x[0-9p]+)?_ASAP7.*/, "", family) }
        !(family in count) { order[++families] = family }
        { count[family] += $2; total += $2 }
        END {
            for (i = 1; i <= families; i++) list = list sprintf("%s%s %d", i > 1 ? ", " : "", order[i], count[order[i]])
            printf "%d instances (%s)", total, list
        }')
    local timing_views="" voltage temperature
    for corner in "${corners[@]}"; do
        voltage=$(sed -n 's/^ *nom_voltage *: *\([0-9.]*\);/\1/p' "$staging/${top}_$corner.lib")
        temperature=$(sed -n 's/^ *nom_temperature *: *\(-\{0,1\}[0-9]*\)[.0]*;/\1/p' "$staging/${top}_$corner.lib")
        timing_views+="| ${top}_$corner.lib | timing view at ${corner^^} ($voltage V, $temperature C), functional mode |"$'\n'
    done
    cat > "$staging/README" << EOF
# $top hand-off views

Views of the $top layout, written by \`make handoff\` from $origin.
MANIFEST gives each file's size in bytes and its SHA-256, which
\`awk '{print \$3 "  " \$1}' MANIFEST | sha256sum -c\` checks.

| file | view |
|---|---|
| $top.gds | layout, top cell $top |
| $top.lef | abstract with signal pins, supply pins ${supplies// / and }, and obstructions on $obstructions |
${timing_views}| $top.v | netlist without supply connections, with no fill, tap or decap cell |
| $top.pg.v | netlist with supply connections and every cell |
| $top.spef | parasitics of the routed nets, for every corner |
| $top.func.sdc | constraints in functional mode |
| $top.shift.sdc | constraints in scan shift |

The abstract is $abstract_origin, written with write_abstract_lef -bloat_occupied_layers.
The timing views are those of the flow's finish stage, written on the final parasitics.
The kit has one set of extraction rules, and sign-off extracts with it for SS, TT and FF
alike, so one parasitics file serves every corner.
$top.v leaves out the cells without signal pins, as the flow's own netlist does:
$removed. $top.pg.v keeps them, for LVS.

Each constraints file is the project's sdc/$level.MODE.sdc with the sign-off helper taken
out. Clocks are propagated, and every port budget counts from a named register clock pin
(-reference_pin), the one nearest the tree's mean arrival at SS, TT and FF. Pin names are
those of $top.v. Every exception keeps the reason written beside it.
EOF
    local instances
    for block in "${blocks[@]}"; do
        instances=$(awk -v block="$block" '$1 == block { gsub(/\\/, "", $2); printf "%s%s", count++ ? ", " : "", $2 }' "$logs/blocks")
        cat >> "$staging/README" << EOF

The netlists instantiate $block as a cell, $(grep -c "^$block " "$logs/blocks") times ($instances).
The views of $block are in $block/, a copy of its hand-off package with its own README
and MANIFEST. $top.gds holds its layout already. $top.spef holds the nets of $top
alone; for flat timing, read $block/$block.spef once for each instance of $block with
read_spef -path INSTANCE.
EOF
    done

    # MANIFEST
    (
        cd "$staging"
        find . -type f ! -path ./MANIFEST | sed 's|^\./||' | LC_ALL=C sort | while read -r file; do
            [ -s "$file" ] || { echo "handoff: FAIL, $level/$file is empty" >&2; exit 1; }
            echo "$file $(stat -c %s "$file") $(sha256sum < "$file" | cut -c1-64)"
        done > MANIFEST
    ) || fail "MANIFEST of $level not written"

    mv "$staging" "$out"
    echo "$stamp" > "$out.hash"
    echo "handoff $level: $out, $((SECONDS - start)) s"
    cat "$out/MANIFEST"
}

[ $# -gt 0 ] || { echo "usage: $0 LEVEL[=BUILD]..." >&2; exit 2; }
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# A level that fails keeps no package, so that none is taken for current.
out=""
trap '[ $? -eq 0 ] || [ -z "$out" ] || rm -rf "$out" "$out.hash"' EXIT
for argument in "$@"; do
    level=${argument%%=*}
    build=build/$level
    if [[ $argument == *=* ]]; then
        build=${argument#*=}
    fi
    package "$level" "$build"
done
