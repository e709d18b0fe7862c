#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

level=""
netlists=()
lengths=()
case_name=""
timeout_seconds=${SCAN_SHIFT_TIMEOUT:-5400}

# exit 1 is a failing chain, exit 2 a check that could not run
fail() {
    echo "scan_shift: FAIL, $*"
    exit 2
}

usage() {
    echo "usage: $0 --level LEVEL --netlist FILE [--netlist FILE] [--lengths \"L0 L1 ...\"] | --case NAME"
    exit 2
}

while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || usage
    case $1 in
        --level)
            level=$2
            ;;
        --netlist)
            netlists+=("$2")
            ;;
        --lengths)
            read -r -a words <<< "$2"
            lengths+=("${words[@]}")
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
for tool in iverilog vvp timeout sed awk; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

# Icarus Verilog 12 leaves the delayed signals of the kit's timing checks undriven,
# so no flop of the kit would ever clock.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p' | head -n 1)
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later needed, $(command -v iverilog) is version ${version:-unknown}"

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$kit" ] || fail "kit cell models not found in $kit"

# a case is a hand-written netlist named after its level
if [ -n "$case_name" ]; then
    [ ${#netlists[@]} -eq 0 ] || fail "a case brings its own netlist"
    case_dir=tests/cases/$case_name
    [ -d "$case_dir" ] || fail "$case_dir not found"
    netlists=("$case_dir"/*.v)
    [ ${#netlists[@]} -eq 1 ] && [ -f "${netlists[0]}" ] || fail "$case_dir holds no single netlist"
    level=$(basename "${netlists[0]}" .v)
fi

case $level in
    tre_tile)
        chains=2
        ;;
    tre_cluster)
        chains=9
        ;;
    *)
        usage
        ;;
esac
[ ${#netlists[@]} -gt 0 ] || usage
if [ ${#lengths[@]} -gt 0 ] && [ ${#lengths[@]} -ne $chains ]; then
    fail "--lengths gives ${#lengths[@]} lengths for $chains chains"
fi
for expected in "${lengths[@]}"; do
    [[ $expected =~ ^[0-9]+$ ]] || fail "--lengths holds $expected, not a length"
done

work=build/scan_shift/${case_name:-$level}
rm -rf "$work"
mkdir -p "$work/netlist" "$work/cells" || fail "cannot create $work"

# The kit models every cell under its RVT name only, and the Vt flavours share their
# function, so a copy of each netlist is simulated with RVT cell names.
sources=()
index=0
for file in "${netlists[@]}"; do
    [ -f "$file" ] || fail "netlist $file not found"
    index=$((index + 1))
    renamed=$work/netlist/${index}_$(basename "$file")
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$file" > "$renamed" || fail "cannot read $file"
    sources+=("$renamed")
done
echo "scan_shift: $level, ${chains} chains${case_name:+, case $case_name}, netlist ${netlists[*]}"

# The kit's flop models switch QN with no delay. A zero-delay clock tree or clock gate
# then reaches some flops a few simulation steps later than their neighbours, which
# would sample the new QN and drop a bit, so the run-time copy gives each flop 100 ps.
# The gates that feed only the timing checks' conditions are left out of the copy,
# since they are evaluated on every edge and take half of the run time.
models=()
for file in "$kit"/asap7sc7p5t_*_RVT_*.v "$kit/empty.v"; do
    [ -f "$file" ] || fail "cell model $file not found"
    copy=$work/cells/$(basename "$file")
    sed -E -e 's/^(\s*)buf \((QN?), /\1buf #0.1 (\2, /' \
        -e '/^\s*(and|or|not) \((adacond[0-9]+|int_twire_[0-9]+|[A-Za-z]+__bar),/d' "$file" > "$copy" \
        || fail "cannot copy $file"
    models+=(-l "$copy")
done
delayed=$(cat "$work/cells/"asap7sc7p5t_SEQ_RVT_*.v | grep -c 'buf #0.1')
[ "$delayed" -gt 0 ] || fail "no flop output found in the kit's sequential models"

# Flops in the hierarchy below the level's top, which the chain lengths must add up
# to. A module's instances are counted by master name, and those of a module that
# a netlist defines are expanded.
flops=$(awk -v top="$level" '
    $1 == "module" {
        module = $2
        sub(/\(.*/, "", module)
        defined[module] = 1
        next
    }
    $1 == "endmodule" {
        module = ""
        next
    }
    module != "" && $1 ~ /^[A-Za-z_][A-Za-z0-9_]*$/ && $2 ~ /^[\\A-Za-z_]/ && $0 ~ /\(/ {
        if (!((module, $1) in count)) {
            masters[module] = masters[module] " " $1
        }
        count[module, $1]++
    }
    function total(module,    result, names, i) {
        result = 0
        split(masters[module], names, " ")
        for (i in names) {
            if (names[i] ~ /^(SDF|DFF)/) {
                result += count[module, names[i]]
            } else if (names[i] in defined) {
                result += count[module, names[i]] * total(names[i])
            }
        }
        return result
    }
    END {
        if (!(top in defined)) exit 1
        print total(top)
    }' "${sources[@]}") || fail "module $level is not defined in ${netlists[*]}"
[ "$flops" -gt 0 ] || fail "no flop found below $level"

# build
start=$SECONDS
iverilog -g2012 -s scan_shift_tb -P "scan_shift_tb.LEVEL=\"$level\"" -P "scan_shift_tb.CHAINS=$chains" \
    -o "$work/scan_shift.vvp" tests/scan_shift_tb.sv "${sources[@]}" "${models[@]}" > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" | tail -n 20
    fail "compile error, see $work/compile.log"
fi

# shift
plusargs=(+flops="$flops")
for chain in "${!lengths[@]}"; do
    plusargs+=(+length"$chain"="${lengths[$chain]}")
done
compiled=$SECONDS
timeout "$timeout_seconds" vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" > "$work/simulation.log" 2>&1
status=$?
if [ $status -eq 124 ]; then
    fail "simulation timed out after $timeout_seconds s"
fi
grep '^scan_shift:' "$work/simulation.log"
echo "scan_shift: compile $((compiled - start)) s, simulation $((SECONDS - compiled)) s"
if [ $status -ne 0 ]; then
    tail -n 20 "$work/simulation.log"
    fail "simulation exited with status $status"
fi

verdict=$(grep '^scan_shift:' "$work/simulation.log" | tail -n 1)
case $verdict in
    "scan_shift: PASS"*)
        exit 0
        ;;
    "scan_shift: FAIL"*)
        exit 1
        ;;
    *)
        tail -n 20 "$work/simulation.log"
        fail "no verdict in $work/simulation.log"
        ;;
esac
