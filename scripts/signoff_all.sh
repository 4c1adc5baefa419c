#!/bin/bash
# every level from its sources to GDS, then signoff and the project's own checks; each step is
# counted, a step that cannot run fails, and failures are listed at the end
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name ($(date +%T))"
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name: FAIL"
    fi
}

# signoff's verdict: SIGNOFF PASS signs a level off, OPEN lists what is pending
level_signoff() {
    local level=$1
    mkdir -p build/signoff
    signoff run signoff/$level.toml -j "${SIGNOFF_JOBS:-4}" --record > build/signoff/$level.log 2>&1
    local status=$?
    tail -n 3 build/signoff/$level.log
    [ "$status" -eq 0 ] && grep -q "^SIGNOFF PASS" build/signoff/$level.log
}

# the partition's sign-off runs beside the top's layout, which reads only the partition's views
pf_signoff() {
    level_signoff srq_pf > build/signoff/srq_pf.status 2>&1
}

step "ram views" make libs
step "layout of the partition and its views" make pf-gds pf-views
mkdir -p build/signoff
rm -f build/signoff/srq_pf.status
pf_signoff &
pf_signoff_pid=$!
step "layout of the top and hand-off views" make handoff
pf_signoff_wait() {
    wait "$pf_signoff_pid"
    local status=$?
    cat build/signoff/srq_pf.status
    return "$status"
}
step "srq_pf signoff" pf_signoff_wait
step "srq_top signoff" level_signoff srq_top
step "check-flat-clock at the clock-tree stage" make check-flat-clock CHECK_STAGE=6_1_cts
for target in check-floorplan check-scan check-reset check-power-down check-bist \
    check-flat-timing check-flat-clock check-area check-clock-rule check-ram-power check-ir-sum ir-maps \
    handoff-readback layout-picture; do
    step "$target" make "$target"
done

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
