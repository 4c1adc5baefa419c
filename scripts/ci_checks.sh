#!/bin/bash
# checks run on every landing; each step is counted, and a step that cannot run fails
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

count() {
    local name=$1
    local status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "--- $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name: FAIL"
    fi
}

step() {
    local name=$1
    shift
    echo "=== $name"
    "$@"
    count "$name" $?
}

verdict() {
    local report=$1
    [ -f "$report" ] || { echo "no report $report"; return 1; }
    python3 - "$report" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
verdict = report.get("verdict", "")
print("verdict:", verdict)
sys.exit(0 if verdict in ("PARTIAL", "OPEN", "PASS") else 1)
PY
}

signoff_checks() {
    local level=$1
    local out=$2
    shift 2
    signoff run signoff/$level.toml -j 2 --out "$out" "$@" > "$out.log" 2>&1
    local status=$?
    tail -n 25 "$out.log"
    [ "$status" -eq 0 ] || return 1
    verdict "$out/report.json"
}

early_checks() {
    local level=$1
    local input=$2
    [ -f "$input" ] || { echo "missing $input"; return 1; }
    signoff_checks "$level" "build/ci/$level.early" --early "$input"
}

# run-time copies of the ram views that the configurations name
step "ram views" make libs

# function checks run beside the flow, on two cores each
signoff_checks srq_pf build/ci/srq_pf.function --only lock,design,bench,coverage,mutants > build/ci/srq_pf.function.out 2>&1 &
pf_function=$!
signoff_checks srq_top build/ci/srq_top.function --only lock,design,bench,coverage,mutants > build/ci/srq_top.function.out 2>&1 &
top_function=$!

step "srq_pf flow to global placement" make ci-flow
step "srq_pf detailed placement" make pf-place
step "srq_pf early" early_checks srq_pf build/srq_pf/5_1_gpl.odb
step "srq_top synthesis" make top-synth
step "srq_top early" early_checks srq_top build/srq_top/synth.v
step "srq_top floorplan on the partition's placed views" make ci-top-floorplan
step "floorplan and scan targets" make ci-check-floorplan
step "floorplan check fails on planted faults" make ci-check-floorplan-faults

wait $pf_function
status=$?
echo "=== srq_pf function"
cat build/ci/srq_pf.function.out
count "srq_pf function" $status

wait $top_function
status=$?
echo "=== srq_top function"
cat build/ci/srq_top.function.out
count "srq_top function" $status

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
