#!/usr/bin/env bash
# Check run against the pending list
#
# Runs a check. A failure passes only where signoff/pending lists KEY, and a
# listed check that passes fails, since its row must then be removed. For
# sign-off runs, SIGNOFF OPEN counts as listed by sign-off itself.
set -u
key=$1
shift
pending=signoff/pending

# Look up the key
listed=0
if [ -f "$pending" ] && grep -Eq "^${key}[[:space:]]" "$pending"; then
    listed=1
fi

# Run the check
echo "check $key: $*"
log=$(mktemp)
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
verdict=$(grep -Eo "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$log" | tail -1)
rm -f "$log"

# Judge it
if [ "$status" -ne 0 ]; then
    if [ "$listed" -eq 1 ]; then
        echo "check $key: failed, listed in $pending: $(grep -E "^${key}[[:space:]]" "$pending" | head -1)"
        exit 0
    fi
    echo "check $key: FAILED (exit $status)"
    exit 1
fi
if [ "$listed" -eq 1 ] && [ "$verdict" != "SIGNOFF OPEN" ]; then
    echo "check $key: passed but listed in $pending; remove its row"
    exit 1
fi
echo "check $key: passed${verdict:+ ($verdict)}"
