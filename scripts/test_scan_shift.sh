#!/bin/sh
# Scan shift check on bad inputs

# Each case copies the netlist with one chain fault, and the check must fail
# on it with the message that the case expects.
level=$1
netlist=$2
work=build/gatesim/scan_shift_cases
mkdir -p "$work"
passed=0
failed=0
for entry in "moved_si:broken after" "held_scan_enable:mismatches on chain"; do
    name=${entry%%:*}
    expect=${entry#*:}
    echo "case $name: expecting '$expect'"
    if ! python3 tests/cases/scan_shift/chain_fault.py --top "$level" "$name" "$netlist" "$work/$name.v"; then
        echo "FAIL $name: the fault could not be made"
        failed=$((failed + 1))
        continue
    fi
    python3 scripts/scan_shift.py "$work/$name.v" --top "$level" --work "$work/$name" > "$work/$name.log" 2>&1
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
