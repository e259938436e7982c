#!/usr/bin/env bash
# Own checks on their test cases
set -u
cd "$(dirname "$0")/.."
passed=0
failed=0

# Compare one case with its expected exit status
expect() {
    local want=$1
    shift
    "$@" > /dev/null 2>&1
    local got=$?
    if { [ "$want" = pass ] && [ $got -eq 0 ]; } || { [ "$want" = fail ] && [ $got -ne 0 ]; }; then
        echo "case ok ($want): $*"
        passed=$((passed + 1))
    else
        echo "case WRONG (wanted $want, exit $got): $*"
        failed=$((failed + 1))
    fi
}

# Placed slack against its target
expect fail scripts/placed_slack.sh tests/cases/placed_slack/missed.rpt -47
expect fail scripts/placed_slack.sh tests/cases/placed_slack/no_wns.rpt -47
expect pass scripts/placed_slack.sh tests/cases/placed_slack/met.rpt -47

# SLVT share against its limit
expect fail scripts/slvt_share.sh tests/cases/slvt_share/mostly_slvt.def 28
expect fail scripts/slvt_share.sh tests/cases/slvt_share/no_cells.def 28
expect pass scripts/slvt_share.sh tests/cases/slvt_share/within.def 28

# Pending list: an unlisted failure fails, a listed pass fails
expect fail scripts/listed.sh no_such_key false
expect pass scripts/listed.sh no_such_key true

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
