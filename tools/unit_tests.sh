#!/bin/sh
# Unit tests

root=$(cd "$(dirname "$0")/.." && pwd)
# A revision's patched copy of the sources may be given, with its log folder
if [ -n "$1" ]; then root=$(cd "$1" && pwd); fi
logs=${2:-$root/build/unit}
mkdir -p "$logs"
logs=$(cd "$logs" && pwd)
passed=0
failed=0

if ! command -v poppy >/dev/null 2>&1; then
    echo "poppy is not on PATH"
    echo "0 passed, 1 failed"
    exit 1
fi

# Run each bench NAME_tb.sv on the sources listed in NAME.f
for list in "$root"/tests/unit/*.f; do
    name=$(basename "$list" .f)
    log="$logs/$name.log"
    printf '%s: running\n' "$name"
    if (cd "$root" && poppy sim -f "tests/unit/$name.f" "tests/unit/${name}_tb.sv" --top "${name}_tb" --seed 1) \
            >"$log" 2>&1 \
            && tail -n 1 "$log" | grep -Eqx '[1-9][0-9]* passed, 0 failed'; then
        passed=$((passed + 1))
        printf '%s: %s\n' "$name" "$(tail -n 1 "$log")"
    else
        failed=$((failed + 1))
        printf '%s: FAIL, see %s\n' "$name" "$log"
        grep -m 5 'ERROR\|FAIL' "$log"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
