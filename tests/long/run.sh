#!/bin/bash
# Long calibration windows
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/long}
jobs=${2:-1}
limit=3600
runs=(
    "+test=window_17 +seed=17"
    "+test=window_18 +seed=18"
    "+test=window_19 +seed=19"
    "+test=window_20 +seed=20"
)
mkdir -p "$build"
cd "$root"

# Take the sources, include folders and clock period from the top's design file
design=${3:-designs/tdc_top.json}
read -r -a sources < <(python3 -c 'import json, sys
d = json.load(open(sys.argv[1]))
print(" ".join(d["files"] + d["bench"]["files"]))' "$design") || exit 1
read -r -a includes < <(python3 -c 'import json, sys
d = json.load(open(sys.argv[1]))
print(" ".join("-I" + path for path in d["inc"] + d["bench"]["inc"]))' "$design") || exit 1
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") || exit 1
models=(macros/ICGx2_ASAP7_75t_L.v macros/fakeregfile_32x46.v)
bench=$build/obj/bench

# Build the testbench unless it is newer than every source. The C++ is
# compiled at -O1, as the sign-off does, because higher levels spend many
# minutes on the largest generated file.
if [ -x "$bench" ] && [ -z "$(find "${models[@]}" "${sources[@]}" tb -newer "$bench" | head -n 1)" ]; then
    echo "long: testbench in $build is up to date"
else
    echo "long: building the testbench in $build"
    start=$SECONDS
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            --x-initial unique --x-assign unique --top-module tdc_tb -o bench --Mdir "$build/obj" \
            --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -j "$jobs" \
            "${includes[@]}" "${models[@]}" "${sources[@]}" > "$build/build.log" 2>&1; then
        echo "long: the build FAILED, last lines of $build/build.log:"
        tail -n 20 "$build/build.log" | sed 's/^/    /'
        exit 1
    fi
    echo "long: built in $((SECONDS - start)) s"
fi

# Run one test, pass its progress lines through and write its verdict
run_one() {
    local arguments=$1
    local name
    name=$(echo "$arguments" | sed 's/+//g; s/ /,/g')
    local log=$build/$name.log
    local start=$SECONDS
    echo "$name: running"
    timeout "$limit" stdbuf -oL "$bench" $arguments "+period_ns=$period" > "$log" 2>&1 &
    local pid=$!
    tail -n +1 -f --pid="$pid" "$log" | grep --line-buffered '^\[' | sed -u "s/^/$name: /"
    wait "$pid"
    local status=$?
    local last
    last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
    local verdict=PASS
    if [ "$status" -eq 124 ]; then
        verdict="FAIL (timed out after $limit s)"
    elif [ "$status" -ne 0 ]; then
        verdict="FAIL (exit status $status)"
    elif grep -q -E 'BENCH FAIL|%Error|%Fatal|[Aa]ssertion failed' "$log"; then
        verdict="FAIL (see $log)"
    elif [ "$last" != "BENCH PASS" ]; then
        verdict="FAIL (last line: $last)"
    fi
    echo "$name: $verdict in $((SECONDS - start)) s"
    printf '%s\t%s\t%s\n' "$name" "$verdict" "$((SECONDS - start))" > "$build/$name.result"
}

# Run the tests, up to JOBS at a time
rm -f "$build"/*.result
for arguments in "${runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run_one "$arguments" &
done
wait

# Summarize, and fail unless every test passed
failed=0
echo "long: results"
for arguments in "${runs[@]}"; do
    name=$(echo "$arguments" | sed 's/+//g; s/ /,/g')
    if [ -f "$build/$name.result" ]; then
        IFS=$'\t' read -r _ verdict seconds < "$build/$name.result"
    else
        verdict="FAIL (no result)"
        seconds=-
    fi
    printf '    %-24s %-40s %s s\n' "$name" "$verdict" "$seconds"
    [ "$verdict" = PASS ] || failed=$((failed + 1))
done
echo "long: $((${#runs[@]} - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
