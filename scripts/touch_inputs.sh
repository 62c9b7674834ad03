#!/usr/bin/env bash
# Touched inputs of a built tree
# Usage: scripts/touch_inputs.sh BUILD MAKE_ARGUMENTS...

set -uo pipefail
build=$1
shift
log=$build/touch_inputs.log
before=$(mktemp)
after=$(mktemp)

# Hash the build folder
hash_build() {
    find "$build/" -type f ! -name '*.log' ! -name '*.inputs' ! -name '*.done' ! -path "$build/touch_inputs*" \
        ! -path "$build/ci/*" ! -path "$build/signoff/*" ! -path "$build/checks*" -print0 \
        | sort -z | xargs -0 sha1sum
}

echo "touched inputs: hashing $build"
hash_build > "$before"
files=$(wc -l < "$before")
if [ "$files" -eq 0 ]; then
    echo "touched inputs: FAIL, $build holds no built files"
    exit 1
fi

# Touch every input
sleep 1
start=$(mktemp)
git ls-files -z | xargs -0 touch
find "$build/asap7/" -type f -exec touch {} +
echo "touched inputs: touched $(git ls-files | wc -l) committed files and the kit's copy"

echo "touched inputs: make $*"
if ! make BUILD="$build" "$@" > "$log" 2>&1; then
    echo "touched inputs: FAIL, make stopped, see $log"
    exit 1
fi

failed=0
changed=$(grep -c "^inputs changed: " "$log")
if [ "$changed" -ne 0 ]; then
    grep "^inputs changed: " "$log" | sed 's/^/touched inputs: FAIL, /'
    failed=1
fi

# Every record taken again since the touch must have been kept
records=0
while read -r record; do
    records=$((records + 1))
    grep -qx "kept: ${record%.inputs}, inputs unchanged" "$log" || {
        echo "touched inputs: FAIL, ${record%.inputs} ran again"
        failed=1
    }
done < <(find "$build/" -name '*.inputs' -newer "$start" | sort)
echo "touched inputs: $records stages took their records again, $(grep -c '^kept: ' "$log") kept"
if [ "$records" -eq 0 ]; then
    echo "touched inputs: FAIL, no stage took its record again"
    failed=1
fi

hash_build > "$after"
if ! cmp -s "$before" "$after"; then
    diff "$before" "$after" | grep '^>' | sed 's/^> [0-9a-f]*  /touched inputs: FAIL, content changed: /'
    failed=1
else
    echo "touched inputs: $files files of $build unchanged in content"
fi

if ! make -q BUILD="$build" "$@"; then
    echo "touched inputs: FAIL, a question-mode make finds work left"
    failed=1
fi
rm -f "$before" "$after" "$start"

if [ "$failed" -ne 0 ]; then
    echo "touched inputs: FAIL"
    exit 1
fi
echo "touched inputs: PASS"
