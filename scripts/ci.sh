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
# sign-off judges them. A partition's bench is its top's, with the same
# sources, tests and clock, so the partitions get lock and design only.
# The base's RTL is that of its release, so its coverage and mutants run in
# the whole sign-off, and revision 3's, which every other product's tree
# holds, stay here.
function_checks() {
    step signoff-top-function signoff run signoff/tdc_top.toml \
        --only lock,design,bench -j 6 --out build/ci/signoff_top
    step signoff-partition-function signoff run signoff/tdc_partition.toml \
        --only lock,design --out build/ci/signoff_partition
    # The 1.2 GHz grade runs revision 3's RTL at its own period
    step signoff-fast-function signoff run signoff/tdc_top_fast.toml \
        --only lock,design,bench --out build/ci/signoff_fast
}

# The 1.333 GHz grade, from its own RTL: its top bench at 750 ps, since the
# bench's verdict depends on the period; its partition placed with its
# floorplan checks and their failing cases, the share cap's among them, and
# the proofs of its RTL against revision 3's; its top placed on that partition's abstract; and both
# levels' early checks
grade1333_checks() {
    step signoff-1333-function signoff run signoff/tdc_top_1333.toml \
        --only lock,design,bench --out build/ci/signoff_1333
    step 1333-partition-place make GRADE=1333 ci-partition-place grade-proof test-grade-proof
    step 1333-top-place make GRADE=1333 top-place top-early TOP_PARTITION_VIEWS=abstract
    step signoff-1333-partition-function signoff run signoff/tdc_partition_1333.toml \
        --only lock,design --out build/ci/signoff_1333_partition
}

# The revisions run on their patched copies of the sources. Revision 3's
# top, with the handshake repair, gets the base top's function checks.
# Revision 2's change is contained in revision 3, whose bench covers it, so
# revision 2 gets lock and design, and the whole sign-off runs its bench,
# coverage and mutants.
revision_checks() {
    step signoff-revision3-function signoff run signoff/tdc_top_rev3.toml \
        --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff_revision3
    step signoff-revision2-function signoff run signoff/tdc_top_rev2.toml \
        --only lock,design --out build/ci/signoff_revision2
    step signoff-revision3-partition-function signoff run signoff/tdc_partition_rev3.toml \
        --only lock,design --out build/ci/signoff_revision3_partition
}

layout_checks() {
    step partition-place make ci-partition-place
    # Place the top on the partition's placed abstract, as CI routes nothing
    step top-place make ci-top-place TOP_PARTITION_VIEWS=abstract
    # Map revision 3's partition change onto the placed partition and prove it
    step revision3-proofs make revision3-proof test-revision3-proof TOP_PARTITION_VIEWS=abstract
    # The 1.2 GHz grade: its partition placed, checked and proved, its top
    # placed on that partition's abstract, and both levels' early checks
    step fast-partition-place make GRADE=fast ci-partition-place
    step fast-top-place make GRADE=fast top-place top-early TOP_PARTITION_VIEWS=abstract
    step signoff-fast-partition-function signoff run signoff/tdc_partition_fast.toml \
        --only lock,design --out build/ci/signoff_fast_partition
    # The FIFO-depth-4 derivative, from its own RTL: both levels placed and
    # checked as the grade's, and its bench once, on the top; its coverage
    # and mutants run in the whole sign-off
    step depth4-partition-place make GRADE=depth4 ci-partition-place
    # The clock stage's proof and its failing case on the derivative's
    # partition, whose chains once ended behind an inverter that drove logic
    step clock-proof make GRADE=depth4 clock-proof test-clock-proof
    step depth4-top-place make GRADE=depth4 top-place check-top-floorplan check-top-sources top-early \
        TOP_PARTITION_VIEWS=abstract
    step signoff-depth4-partition-function signoff run signoff/tdc_partition_depth4.toml \
        --only lock,design --out build/ci/signoff_depth4_partition
    step signoff-depth4-function signoff run signoff/tdc_top_depth4.toml \
        --only lock,design,bench --out build/ci/signoff_depth4
}

# Patch the revisions' copies of the sources once, ahead of the steps that read them
step revision-sources make revision2-source revision3-source depth4-source grade1333-source handshake-sources
step unit-tests make unit unit-revision3 unit-depth4 unit-1333 unit-handshake test-handshake-bench
function_checks &
revision_checks &
grade1333_checks &
layout_checks
wait

passed=$(grep -lx passed "$results"/* 2>/dev/null | wc -l)
failed=$(grep -lx failed "$results"/* 2>/dev/null | wc -l)
[ "$failed" -eq 0 ] || echo "ci: failed steps: $(grep -lx failed "$results"/* | xargs -n 1 basename | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 23 ]
