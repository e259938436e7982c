#!/usr/bin/env bash
# Flat reports against their source
#
# Usage: handoff_same_reports.sh RUN SOURCE. Every report that the
# hand-off's own run wrote into RUN must be in SOURCE with the same
# content. An empty run, a missing or a different report fails.
set -u
run=$1
source=$2
status=0
count=0
for path in "$run"/*; do
    [ -f "$path" ] || continue
    count=$((count + 1))
    name=$(basename "$path")
    if [ ! -f "$source/$name" ]; then
        echo "same reports: $source/$name is missing"
        status=1
    elif ! cmp -s "$path" "$source/$name"; then
        echo "same reports: $source/$name differs from the hand-off's run ($path)"
        status=1
    fi
done
if [ $count -eq 0 ]; then
    echo "same reports: $run holds no report"
    exit 1
fi
if [ $status -ne 0 ]; then
    echo "same reports: $source is not the flat check of this layout"
    exit 1
fi
echo "same reports: $count reports in $source equal the hand-off's run"
