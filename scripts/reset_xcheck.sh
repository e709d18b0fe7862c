#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

netlists=()
cell_models=()
case_name=""
timeout_seconds=${RESET_XCHECK_TIMEOUT:-600}

# exit 1 is an unknown output, exit 2 a check that could not run
fail() {
    echo "reset_xcheck: FAIL, $*"
    exit 2
}

usage() {
    echo "usage: $0 [--case NAME | --netlist FILES [--cell-models FILES]]"
    exit 2
}

while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || usage
    case $1 in
        --netlist)
            read -r -a words <<< "$2"
            netlists+=("${words[@]}")
            ;;
        --cell-models)
            read -r -a words <<< "$2"
            cell_models+=("${words[@]}")
            ;;
        --case)
            case_name=$2
            ;;
        *)
            usage
            ;;
    esac
    shift 2
done

# tools and kit
for tool in iverilog vvp jq timeout patch; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$kit" ] || fail "kit cell models not found in $kit"

if [ -n "$case_name" ] && [ ${#netlists[@]} -gt 0 ]; then
    fail "a case applies to the RTL only"
fi
case_dir=tests/cases/$case_name
if [ -n "$case_name" ] && [ ! -d "$case_dir" ]; then
    fail "$case_dir not found"
fi
if [ ${#cell_models[@]} -gt 0 ] && [ ${#netlists[@]} -eq 0 ]; then
    fail "--cell-models needs --netlist"
fi

work=build/reset_xcheck/${case_name:-rtl}
if [ ${#netlists[@]} -gt 0 ]; then
    work=build/reset_xcheck/netlist
fi
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

sources=()
libraries=()

if [ ${#netlists[@]} -eq 0 ]; then
    # rtl in the order of the design description
    mapfile -t files < <(jq -r '.files[]' designs/tre_cluster.json)
    [ ${#files[@]} -gt 0 ] || fail "no RTL files listed in designs/tre_cluster.json"
    for file in "${files[@]}"; do
        [ -f "$file" ] || fail "$file not found"
    done
    rtl_root=.

    # a case is a set of patches on a copy of the RTL
    if [ -n "$case_name" ]; then
        patches=("$case_dir"/*.patch)
        [ -f "${patches[0]}" ] || fail "no patch in $case_dir"
        cp -r rtl "$work/rtl" || fail "cannot copy the RTL to $work"
        for patch_file in "${patches[@]}"; do
            patch -s -p1 -d "$work" < "$patch_file" || fail "$patch_file does not apply"
        done
        rtl_root=$work
    fi

    for file in "${files[@]}"; do
        sources+=("$rtl_root/$file")
    done
    sources+=(tests/models/icg_lvt.v)
    libraries+=("$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    echo "reset_xcheck: tre_cluster RTL${case_name:+ with case $case_name}"
else
    if [ ${#cell_models[@]} -eq 0 ]; then
        cell_models=("$kit"/asap7sc7p5t_*_RVT_*.v "$kit/empty.v")
    fi
    for file in "${cell_models[@]}"; do
        [ -f "$file" ] || fail "cell model $file not found"
    done
    libraries+=("${cell_models[@]}")

    # The kit models every cell under its RVT name only, and the Vt flavours share their
    # function, so a copy of each netlist is simulated with RVT cell names.
    # Both levels' final netlists are named 6_final.v, so each copy is numbered.
    mkdir -p "$work/netlist"
    rm -f "$work"/netlist/*.v
    index=0
    for file in "${netlists[@]}"; do
        [ -f "$file" ] || fail "netlist $file not found"
        index=$((index + 1))
        renamed=$work/netlist/${index}_$(basename "$file")
        sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$file" > "$renamed" || fail "cannot read $file"
        sources+=("$renamed")
    done
    echo "reset_xcheck: tre_cluster netlist ${netlists[*]}"
fi

# build
library_options=()
for file in "${libraries[@]}"; do
    library_options+=(-l "$file")
done

iverilog -g2012 -s reset_xcheck_tb -o "$work/reset_xcheck.vvp" \
    tests/reset_xcheck_tb.sv "${sources[@]}" "${library_options[@]}" > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" | tail -n 20
    fail "compile error, see $work/compile.log"
fi

# simulate
timeout "$timeout_seconds" vvp -n "$work/reset_xcheck.vvp" > "$work/simulation.log" 2>&1
status=$?
if [ $status -eq 124 ]; then
    fail "simulation timed out after $timeout_seconds s"
fi
grep '^reset_xcheck:' "$work/simulation.log"
if [ $status -ne 0 ]; then
    tail -n 20 "$work/simulation.log"
    fail "simulation exited with status $status"
fi

verdict=$(grep '^reset_xcheck:' "$work/simulation.log" | tail -n 1)
case $verdict in
    "reset_xcheck: PASS"*)
        exit 0
        ;;
    "reset_xcheck: FAIL"*)
        exit 1
        ;;
    *)
        tail -n 20 "$work/simulation.log"
        fail "no verdict in $work/simulation.log"
        ;;
esac
