#!/bin/sh
# Mutants of the grade's incrementer

root=$(cd "$(dirname "$0")/../.." && pwd)
source=${1:-$root/build/grade1333/source}
folder=${2:-$root/build/unit_1333_mutants}
bench=${3:-$root/tests/unit/bin_update_tb.sv}
original=$source/rtl/bin_update.sv
started=$(date +%s)

for file in "$original" "$source/rtl/bin_memory.sv" "$source/macros/fakeregfile_32x46.v" \
        "$source/tests/unit/bin_update.f" "$bench"; do
    if [ ! -f "$file" ]; then
        echo "grade mutants: $file is missing (make grade1333-source makes the grade's copy)"
        echo "grade mutants: 0 variants, 1 error"
        exit 1
    fi
done
mkdir -p "$folder"
folder=$(cd "$folder" && pwd)

and_line='group_ones\[index\] = group_ones\[index\] & group_ones\[index - 1\];'
memory_call='assign memory_next = increment('
bypass_call='assign bypass_next = increment('
for text in "$and_line" "$memory_call" "$bypass_call"; do
    if [ "$(grep -c "$text" "$original")" -ne 1 ]; then
        echo "grade mutants: '$text' is not found once in $original"
        echo "grade mutants: 0 variants, 1 error"
        exit 1
    fi
done

# Make a tree that holds the unit bench alone, with bin_update.sv from stdin
make_tree() {
    rm -rf "$folder/$1"
    mkdir -p "$folder/$1/rtl" "$folder/$1/macros" "$folder/$1/tests/unit"
    cat > "$folder/$1/rtl/bin_update.sv"
    cp "$source/rtl/bin_memory.sv" "$folder/$1/rtl/"
    cp "$source/macros/fakeregfile_32x46.v" "$folder/$1/macros/"
    cp "$source/tests/unit/bin_update.f" "$folder/$1/tests/unit/"
    cp "$bench" "$folder/$1/tests/unit/bin_update_tb.sv"
}

# Run the bench on a tree and print its verdict
run_tree() {
    if "$root/tools/unit_tests.sh" "$folder/$1" "$folder/$1/logs" > "$folder/$1/run.log" 2>&1; then
        echo passed
    elif tail -n 1 "$folder/$1/logs/bin_update.log" 2>/dev/null | grep -Eqx '[0-9]+ passed, [1-9][0-9]* failed'; then
        echo failed
    else
        echo broken
    fi
}

# Copy the incrementer as increment_mutated, with its AND line replaced by $1
mutated_function() {
    sed -n '/function automatic logic \[23:0\] increment(/,/endfunction/p' "$original" |
        sed -e 's/ increment(/ increment_mutated(/' -e "s/$and_line/$1/" > "$folder/function.sv"
    sed -e "/endfunction/r $folder/function.sv" "$original"
}

# Survivors that no port can show in a window, with the reason
equivalent() {
    case $1 in
        *_3_2_* | *_3_3_* | *_3_4_*)
            echo "equivalent: changes count bits 23:21 alone, and the read port carries bits 20:0" ;;
        *_3_5_*)
            echo "equivalent: changes the carry out of the top group alone, which is dropped" ;;
        bypass_input_21_* | bypass_input_22_* | bypass_input_23_*)
            echo "equivalent: changes count bits 23:21 alone, and the read port carries bits 20:0" ;;
        bypass_input_20_stuck0)
            echo "out of range: changes only an increment from a count of 2^20 or more, which no window makes" ;;
    esac
}

variants=0
killed=0
survived=0
listed=0
errors=0

# Judge one variant from its verdict
judge() {
    variants=$((variants + 1))
    reason=$(equivalent "$1")
    case $2 in
        failed)
            killed=$((killed + 1))
            if [ -n "$reason" ]; then
                echo "$1: killed, but listed as $reason"
                errors=$((errors + 1))
            else
                echo "$1: killed"
            fi ;;
        passed)
            survived=$((survived + 1))
            if [ -n "$reason" ]; then
                listed=$((listed + 1))
                echo "$1: SURVIVED, $reason"
            else
                echo "$1: SURVIVED"
            fi ;;
        *)
            errors=$((errors + 1))
            echo "$1: no verdict ($2), see $folder/$1/run.log" ;;
    esac
}

# Check the bench on the unmutated copy first
echo "grade mutants: the unmutated incrementer"
make_tree control < "$original"
verdict=$(run_tree control)
if [ "$verdict" != passed ]; then
    echo "grade mutants: the bench does not pass the unmutated copy ($verdict), see $folder/control/run.log"
    echo "grade mutants: 0 variants, 1 error"
    exit 1
fi
echo "control: passed"

# Stick each AND of the incrementer, and each operand at 1, in one path
for path in memory bypass; do
    echo "grade mutants: incrementer of the $path path"
    eval call=\$${path}_call
    for group in 0 1 2 3; do
        for index in 1 2 3 4 5; do
            here="(group == $group \&\& index == $index)"
            for change in and_stuck0 and_stuck1 left_stuck1 right_stuck1; do
                case $change in
                    and_stuck0) line="group_ones[index] = $here ? 1'b0 : group_ones[index] \& group_ones[index - 1];" ;;
                    and_stuck1) line="group_ones[index] = $here ? 1'b1 : group_ones[index] \& group_ones[index - 1];" ;;
                    left_stuck1) line="group_ones[index] = ($here | group_ones[index]) \& group_ones[index - 1];" ;;
                    right_stuck1) line="group_ones[index] = group_ones[index] \& ($here | group_ones[index - 1]);" ;;
                esac
                name=${path}_${change%_*}_${group}_${index}_${change#*_}
                mutated_function "$line" | sed "s/$call/assign ${path}_next = increment_mutated(/" | make_tree "$name"
                if [ "$(grep -c 'increment_mutated(' "$folder/$name/rtl/bin_update.sv")" -ne 2 ]; then
                    judge "$name" unchanged
                    continue
                fi
                judge "$name" "$(run_tree "$name")"
            done
        done
    done
done

# Stick each bit of the bypassed word at the incrementer's input
echo "grade mutants: input of the bypass path's incrementer"
for bit in $(seq 0 23); do
    for value in 0 1; do
        if [ "$value" -eq 1 ]; then
            input="(bypass_data[23:0] | (24'd1 << $bit))"
        else
            input="(bypass_data[23:0] \& ~(24'd1 << $bit))"
        fi
        name=bypass_input_${bit}_stuck$value
        sed "s/increment(bypass_data\[23:0\])/increment($input)/" "$original" | make_tree "$name"
        if cmp -s "$original" "$folder/$name/rtl/bin_update.sv"; then
            judge "$name" unchanged
            continue
        fi
        judge "$name" "$(run_tree "$name")"
    done
done
rm -f "$folder/function.sv"

echo "grade mutants: $variants variants, $killed killed, $survived survived ($listed with a written reason), $errors errors, $(($(date +%s) - started)) s"
[ "$errors" -eq 0 ] && [ "$survived" -eq "$listed" ] && [ "$variants" -gt 0 ]
