#!/bin/sh
# Reset check on bad inputs

# Each case copies the netlist with one control output made unknown or high
# in reset, and the check must fail on it naming that output.
level=$1
netlist=$2
work=build/gatesim/reset_x_cases
mkdir -p "$work"
passed=0
failed=0
for entry in "unreset_register:UNKNOWN axi_bvalid:" "floating_output:UNKNOWN ring_out_valid:" \
             "ready_in_reset:NOT LOW IN RESET axi_arready:"; do
    name=${entry%%:*}
    expect=${entry#*:}
    echo "case $name: expecting '$expect'"
    if ! python3 tests/cases/reset_x/output_fault.py --top "$level" --work "$work/cells" \
        "$name" "$netlist" "$work/$name.v"; then
        echo "FAIL $name: the fault could not be made"
        failed=$((failed + 1))
        continue
    fi
    python3 scripts/reset_x.py "$work/$name.v" --top "$level" --work "$work/$name" > "$work/$name.log" 2>&1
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
