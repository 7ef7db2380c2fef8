#!/usr/bin/env bash
# each step runs to the end; the summary line counts steps
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ok   $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -n 40 "build/ci/$name.log"
    fi
}

config=signoff/parity_delta_engine.toml

# flow in the background while the function checks run
make ci-place > build/ci/flow.log 2>&1 &
flow_pid=$!

step model-test make model-test
step tech-check make tech-check
step own-checks-selftest make own-checks-selftest
step signoff-function signoff run $config -j 6 --out build/signoff/ci-function --only lock,design,bench,coverage,mutants

echo "=== flow (waiting)"
if wait $flow_pid; then
    passed=$((passed + 1))
    echo "ok   flow-to-global-placement"
else
    failed=$((failed + 1))
    failures+=("flow-to-global-placement")
    echo "FAIL flow-to-global-placement"
    tail -n 60 build/ci/flow.log
fi

step signoff-early signoff run $config -j 6 --out build/signoff/ci-early --early "$(make -s placed-odb)"
step floorplan-check make floorplan-check

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
