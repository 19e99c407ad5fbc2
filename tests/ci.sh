#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS  $name"
        passed=$((passed + 1))
    else
        echo "FAIL  $name (log $out/$name.log)"
        tail -20 "$out/$name.log"
        failed=$((failed + 1))
    fi
}

# ----------------------------------------------------------------------------
# Vectors and model checks
# ----------------------------------------------------------------------------

# The generator must give the committed vectors byte for byte. Its property
# checks may fail only where signoff/pending lists them.
vectors() {
    rm -rf "$out/cases"
    python3 model/make_cases.py --out "$out/cases" > "$out/cases.txt" 2>&1
    local status=0
    python3 model/make_bench_cases.py --out "$out/cases" > "$out/bench_cases.txt" 2>&1 || status=1
    for file in "$out"/cases/*.hex; do
        cmp "$file" "tests/cases/$(basename "$file")" || status=1
    done
    [ "$(ls "$out"/cases/*.hex | wc -l)" -gt 0 ] || status=1
    [ "$(ls "$out"/cases/*.hex | wc -l)" -eq "$(ls tests/cases/*.hex | wc -l)" ] || status=1
    grep -E '^(PASS|FAIL)  ' "$out/cases.txt"
    for check in $(awk '$1 == "FAIL" {print $2}' "$out/cases.txt"); do
        if grep -q "^model-$check " signoff/pending; then
            echo "listed miss: $check"
        else
            echo "unlisted model check failure: $check"
            status=1
        fi
    done
    grep -q "passed, " "$out/cases.txt" || status=1
    return $status
}

# ----------------------------------------------------------------------------
# Sign-off command, function group
# ----------------------------------------------------------------------------

function_checks() {
    signoff run signoff/pallene.toml --only lock,design,bench,coverage,mutants --out "$out/function"
}

# ----------------------------------------------------------------------------
# Unit bench of the receive port
# ----------------------------------------------------------------------------

# The wrappers instantiate kit cells, so the kit's cell models are read at
# run time. The run passes only with exit 0, BENCH PASS and no FAIL line.
rx_port_bench() {
    local folder=$out/rx_port
    rm -rf "$folder"
    mkdir -p "$folder"
    local models
    models=$(python3 -c "import sys; sys.path.insert(0, 'signoff/checks'); import kit_models; \
print(' '.join(str(path) for path in kit_models.cell_models('$folder')))") || return 1
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module rx_port_tb -Mdir "$folder/obj" \
        tb/rx_port_tb.sv rtl/sync_2ff.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/rx_port.sv $models || return 1
    local status=0
    timeout 60 "$folder/obj/Vrx_port_tb" > "$folder/run.log" 2>&1 || status=1
    grep -E '^(PASS|FAIL) ' "$folder/run.log"
    grep -qx 'BENCH PASS' "$folder/run.log" || status=1
    ! grep -q '^FAIL' "$folder/run.log" || status=1
    return $status
}

# ----------------------------------------------------------------------------
# Flow through placement, early sign-off, floorplan check
# ----------------------------------------------------------------------------

flow() {
    make place
}

early() {
    signoff run signoff/pallene.toml --early build/pallene/4_place.odb --out "$out/early"
}

floorplan() {
    make check
}

own_cases() {
    make check-cases
}

reset_xcheck() {
    make check-xcheck
}

step vectors vectors
step function function_checks
step rx_port rx_port_bench
step flow flow
step early early
step floorplan floorplan
step own_cases own_cases
step xcheck reset_xcheck

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
