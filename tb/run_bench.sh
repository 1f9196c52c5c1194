#!/usr/bin/env bash
# ======================================================================
# run_bench.sh    build the testbench once and run every run
# ======================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${BENCH_OUT:-build/bench}
mkdir -p "$out/runs"

# Sources and runs come from design.json
read_design() {
    python3 -c "import json, sys; d = json.load(open('design.json')); print('\n'.join($1))"
}
top=$(read_design "[d['bench']['top']]")
sources=$(read_design "d['files'] + d['bench']['files']")

# The unit checks are bound into the RTL, so they stay out of design.json:
# the sign-off bench must not reach inside the design, and its netlists
# have no units to bind to.
sources="$sources tb/hdr_deinterleaver_checks.sv"
period=$(read_design "[str(d['clocks'][0]['period_ns'])]")
mapfile -t runs < <(read_design "d['bench']['plusargs']")

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------
# shellcheck disable=SC2086
if ! verilator --binary --timing -j 2 --threads 1 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
        --top-module "$top" -Mdir "$out/obj" $sources > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "build failed, see $out/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
fi

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------
passed=0
failed=0
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$out/runs/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$out/obj/V$top" $plusargs "+period_ns=$period" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | tail -1)
    printf '%-48s %6.2f s  %s\n' "$name" "$seconds" "$last"
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
