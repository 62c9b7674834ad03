#!/bin/bash
# Wiring comparison of an ECO on good and spoiled DEFs
set -euo pipefail
def=$1
cases=$2
mkdir -p "$cases"

# Pick three routed nets to stand for the changed ones, a fourth routed net
# to spoil, and a placed component
awk '/^NETS /{inside=1} inside && /^ *- /{name=$2} inside && /\+ ROUTED/ && name!=""{print name; name=""; if (++count == 4) exit}' "$def" \
    | tr -d '\\' > "$cases/picked_nets.txt"
head -3 "$cases/picked_nets.txt" > "$cases/changed_nets.txt"
spoiled_net=$(sed -n 4p "$cases/picked_nets.txt")
component=$(awk '/^COMPONENTS /{inside=1} inside && /\+ PLACED/{print $2; exit}' "$def" | tr -d '\\')

# Run the comparison on $2 and expect exit code $3 and a line matching $4
compare_case() {
    local title=$1 candidate=$2 expected_code=$3 expected_line=$4 code=0
    echo "case $title: comparing $candidate"
    python3 eco/compare_wiring.py "$def" "$candidate" --changed "$cases/changed_nets.txt" \
        > "$cases/$title.log" 2>&1 || code=$?
    if [ "$code" -ne "$expected_code" ]; then
        cat "$cases/$title.log"
        echo "case $title: exit code $code, expected $expected_code"
        exit 1
    fi
    grep -qF "$expected_line" "$cases/$title.log"
    echo "case $title: $(grep -m1 -F "$expected_line" "$cases/$title.log")"
}

compare_case same "$def" 0 "compare: PASS"

python3 tests/cases/spoil_def.py strip "$def" "$cases/stripped.def" --nets "$cases/changed_nets.txt"
compare_case stripped "$cases/stripped.def" 0 "3 listed nets changed, 0 unlisted nets differ"

python3 tests/cases/spoil_def.py shift-wire "$def" "$cases/shifted_wire.def" --name "$spoiled_net"
compare_case shifted_wire "$cases/shifted_wire.def" 1 "FAIL net $spoiled_net has other wiring"

python3 tests/cases/spoil_def.py move-component "$def" "$cases/moved_component.def" --name "$component"
compare_case moved_component "$cases/moved_component.def" 1 "FAIL COMPONENTS: $component differs"

echo "case wiring comparison: 4 passed, 0 failed"
