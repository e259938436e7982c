#!/usr/bin/env bash
# Placed setup slack against its target
set -eu
report=$1
target=$2

# Read the worst setup slack
wns=$(awk '$1 == "wns" && $2 == "max" {print $3}' "$report")
if [ -z "$wns" ]; then
    echo "placed slack: no 'wns max' line in $report"
    exit 1
fi
echo "placed slack: worst setup $wns ps, target $target ps"

# Compare
awk -v wns="$wns" -v target="$target" 'BEGIN {exit !(wns >= target)}' || {
    echo "placed slack: FAILED"
    exit 1
}
