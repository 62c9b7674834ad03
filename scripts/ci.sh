#!/usr/bin/env bash
# Continuous integration steps

cd "$(dirname "$0")/.."
results=build/ci/results
rm -rf build/ci
mkdir -p build/ci "$results"

# Run one step, log it and record the result
step() {
    local name=$1
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    echo "ci: $name: running"
    if "$@" >"$log" 2>&1; then
        echo passed >"$results/$name"
        echo "ci: $name: passed in $((SECONDS - start)) s"
    else
        echo failed >"$results/$name"
        echo "ci: $name: FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# Run the function checks beside the layout, which use other cores. The goals
# include the die area, which only the routed layout gives, so the whole
# sign-off judges them.
function_checks() {
    step signoff-top-function signoff run signoff/tdc_top.toml \
        --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff_top
    step signoff-partition-function signoff run signoff/tdc_partition.toml \
        --only lock,design,bench --out build/ci/signoff_partition
}

# Revision 2 of the top gets the same function checks as the base top, on
# its patched copy of the sources
revision2_checks() {
    step signoff-revision2-function bash -c "make revision2-source && signoff run signoff/tdc_top_rev2.toml \
        --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff_revision2"
}

layout_checks() {
    step partition-place make ci-partition-place
    # Place the top on the partition's placed abstract, as CI routes nothing
    step top-place make ci-top-place TOP_PARTITION_VIEWS=abstract
}

step unit-tests make unit
function_checks &
revision2_checks &
layout_checks
wait

passed=$(grep -lx passed "$results"/* 2>/dev/null | wc -l)
failed=$(grep -lx failed "$results"/* 2>/dev/null | wc -l)
[ "$failed" -eq 0 ] || echo "ci: failed steps: $(grep -lx failed "$results"/* | xargs -n 1 basename | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 6 ]
