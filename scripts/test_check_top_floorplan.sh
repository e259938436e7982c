#!/bin/sh
# Top floorplan check on bad inputs

# Each case edits the placed top DEF into a bad one, and the check must
# fail on it with the message that the case's first line expects.
def=$1
abstract=$2
config=$3
work=build/dcc_top/check_cases
mkdir -p "$work"
passed=0
failed=0
for case in tests/cases/check_top_floorplan/*.sed; do
    name=$(basename "$case" .sed)
    expect=$(sed -n '1s/^# expect: //p' "$case")
    sed -f "$case" "$def" > "$work/$name.def"
    if cmp -s "$def" "$work/$name.def"; then
        echo "FAIL $name: the case changed nothing"
        failed=$((failed + 1))
        continue
    fi
    echo "Case $name"
    CHECK_DEF=$work/$name.def CHECK_ABSTRACT=$abstract CHECK_CONFIG=$config \
        openroad -exit -no_init scripts/check_top_floorplan.tcl > "$work/$name.log" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -qF -- "$expect" "$work/$name.log"; then
        echo "ok   $name: check failed with '$expect'"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, expected '$expect' (see $work/$name.log)"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
