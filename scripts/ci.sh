#!/usr/bin/env bash
# Continuous integration steps

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step, log it and count the result
step() {
    local name=$1
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    echo "ci: $name: running"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name: FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

step unit-tests make unit
SIGNOFF_FUNCTION=${SIGNOFF_FUNCTION:-lock,design,bench}

step signoff-top-function signoff run signoff/tdc_top.toml --only "$SIGNOFF_FUNCTION" --out build/ci/signoff_top
step signoff-partition-function signoff run signoff/tdc_partition.toml --only "$SIGNOFF_FUNCTION" --out build/ci/signoff_partition
step partition-place make ci-partition-place
step top-place make ci-top-place

[ "$failed" -eq 0 ] || echo "ci: failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
