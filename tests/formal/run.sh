#!/bin/bash
# Proofs of the surviving mutants
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/mutant_proofs}
tree=${2:-$root}
proofs=(fifo_entry_reset bin_valid_reset core_reset_release apb_write_data)

# Take the modules under test from the given source tree
if [ ! -d "$tree/rtl" ]; then
    echo "mutant proofs: no rtl folder in $tree"
    exit 1
fi
tree=$(cd "$tree" && pwd)
export RTL_DIR=$tree/rtl
echo "mutant proofs: RTL of $RTL_DIR"

mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root"

# Run one task of a proof and write its verdict against the expected status
run_task() {
    local proof=$1 task=$2
    local expected mode
    expected=$(sed -n "s/^$task: expect //p" "tests/formal/$proof.sby" | tr a-z A-Z)
    mode=$(sed -n "s/^$task: mode //p" "tests/formal/$proof.sby")
    local start=$SECONDS
    MUTANT_DIR=$build/$proof sby -f -d "$build/$proof/$task" "tests/formal/$proof.sby" "$task" \
        > "$build/$proof/$task.log" 2>&1
    local status
    status=$(cut -d' ' -f1 "$build/$proof/$task/status" 2>/dev/null || echo ERROR)
    local where
    where=$(grep -o -E "(failed assertion|reached cover statement) .* step [0-9]+" "$build/$proof/$task.log" \
        | head -n 1 | sed -E 's/.* at ([^ ]+) step ([0-9]+)$/\1, step \2/')
    local detail=
    case $status in
        PASS)
            if [ "$mode" = cover ]; then
                detail="cover reached at ${where:-an unnamed step}"
            elif [ "$mode" = bmc ]; then
                detail="no counterexample within the depth"
            elif grep -q "successful proof by k-induction" "$build/$proof/$task.log"; then
                detail="proved by k-induction"
            else
                detail="proved by PDR"
            fi
            ;;
        FAIL) detail="counterexample at ${where:-an unnamed step}" ;;
        *) detail="undecided, see $build/$proof/$task.log" ;;
    esac
    local verdict=PASS
    [ "$status" = "$expected" ] || verdict=FAIL
    local outcome="as expected"
    [ "$verdict" = PASS ] || outcome="NOT AS EXPECTED ($expected)"
    echo "$proof $task: $status $outcome in $((SECONDS - start)) s, $detail"
    printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$proof" "$task" "$status" "$expected" "$verdict" "$((SECONDS - start))" \
        >> "$build/results.txt"
}

# Compare each package value that a proof is written for with the tree's.
# A proof is not applicable where one differs, and fails where one can't be
# read.
check_needs() {
    local proof=$1 file name value found
    while read -r file name value; do
        found=$(sed -n -E "s/^[[:space:]]*localparam[[:space:]]+int[[:space:]]+$name[[:space:]]*=[[:space:]]*([0-9]+)[[:space:]]*;.*/\1/p" \
            "$RTL_DIR/$file" 2>/dev/null)
        if [ "$(echo "$found" | grep -c .)" -ne 1 ]; then
            echo "$proof: cannot read $name from $RTL_DIR/$file"
            printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$proof" needs ERROR - FAIL 0 >> "$build/results.txt"
            return 1
        fi
        if [ "$found" != "$value" ]; then
            echo "$proof: not applicable, $name is $found in $RTL_DIR/$file and the proof is written for $value"
            printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$proof" needs "$name=$found" "$name=$value" N/A 0 \
                >> "$build/results.txt"
            return 1
        fi
    done < <(sed -n 's/^# needs //p' "tests/formal/$proof.sby")
}

rm -f "$build/results.txt"
echo "$tree" > "$build/tree.txt"
for proof in "${proofs[@]}"; do
    rm -rf "${build:?}/$proof"
    mkdir -p "$build/$proof"
    check_needs "$proof" || continue

    # Copy the module under test with the mutant's change
    patch_file=tests/formal/$proof.patch
    source=$tree/$(sed -n 's/^--- \(rtl\/[^[:space:]]*\).*/\1/p' "$patch_file")
    mutant=$(sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' "$patch_file")
    echo "$proof: mutant $mutant from $source"
    if ! patch --quiet --fuzz=0 -o "$build/$proof/$mutant" "$source" "$patch_file" > "$build/$proof/patch.log" 2>&1; then
        echo "$proof: the patch does not apply to $source"
        sed 's/^/    /' "$build/$proof/patch.log"
        printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$proof" patch ERROR - FAIL 0 >> "$build/results.txt"
        continue
    fi

    # Run the proof, the reach of its case and the run without its assumption
    tasks=$(sby --dumptasks "tests/formal/$proof.sby" 2> "$build/$proof/tasks.log")
    if ! echo "$tasks" | grep -qx proof; then
        echo "$proof: no proof task could be read, see $build/$proof/tasks.log"
        printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$proof" tasks ERROR - FAIL 0 >> "$build/results.txt"
        continue
    fi
    for task in $tasks; do
        run_task "$proof" "$task"
    done
done

# Summarize, and fail on any task that did not end as expected or on a run
# in which no proof applied
failed=$(awk -F'\t' '$5 != "PASS" && $5 != "N/A"' "$build/results.txt" | wc -l)
total=$(awk -F'\t' '$5 != "N/A"' "$build/results.txt" | wc -l)
skipped=$(awk -F'\t' '$5 == "N/A" { printf "%s%s", separator, $1; separator = ", " }' "$build/results.txt")
echo "mutant proofs: $((total - failed)) of $total tasks as expected on $RTL_DIR"
[ -z "$skipped" ] || echo "mutant proofs: not applicable to this tree: $skipped"
[ "$failed" -eq 0 ] && [ "$total" -gt 0 ]
