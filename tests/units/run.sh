#!/usr/bin/env bash
# =============================================================================
# run.sh    Unit testbenches in Verilator
# =============================================================================
# Usage: tests/units/run.sh [UNIT ...], from anywhere in the repository.

set -euo pipefail
cd "$(dirname "$0")/../.."

flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
build=build/units
seeds="1 2 3"
units=${*:-rate_cost pbuf rate_select cs_out}

passed=0
failed=0
mkdir -p "$build"

run() {
    local unit=$1
    local name=$2
    shift 2
    verilator --binary --timing -Wno-fatal -Wno-TIMESCALEMOD -Wno-lint -Wno-style -j 4 \
        --Mdir "$build/$name" -f "tests/units/$unit.f" -v "$cells" \
        --top-module "${unit}_tb" -o tb "$@" > "$build/$name.build.log" 2>&1
    for seed in $seeds; do
        if "$build/$name/tb" "+seed=$seed" > "$build/$name.$seed.log" 2>&1 &&
           grep -q "_tb: PASS" "$build/$name.$seed.log"; then
            passed=$((passed + 1))
            echo "pass  $name seed $seed: $(grep '_tb: PASS' "$build/$name.$seed.log" | head -1)"
        else
            failed=$((failed + 1))
            echo "FAIL  $name seed $seed, see $build/$name.$seed.log"
        fi
    done
}

for unit in $units; do
    case $unit in
        rate_cost | rate_select)
            for candidates in 8 12 16; do
                run "$unit" "${unit}_k$candidates" "-GCANDIDATES=$candidates"
            done
            ;;
        *)
            run "$unit" "$unit"
            ;;
    esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
