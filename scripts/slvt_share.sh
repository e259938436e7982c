#!/usr/bin/env bash
# SLVT share of placed cells
set -eu
def=$1
limit=$2

# Count standard cells by threshold, leaving out taps, fill and macros
read -r cells slvt < <(awk '
    /^COMPONENTS/ {inside = 1; next}
    /^END COMPONENTS/ {inside = 0}
    inside && /^ *- / && $3 ~ /_ASAP7_75t_(R|L|SL)$/ && $3 !~ /^(TAPCELL|FILLER|DECAP)/ {
        cells++
        if ($3 ~ /_SL$/) slvt++
    }
    END {print cells + 0, slvt + 0}' "$def")
if [ "$cells" -eq 0 ]; then
    echo "slvt share: no standard cells in $def"
    exit 1
fi
share=$(awk -v s="$slvt" -v c="$cells" 'BEGIN {printf "%.1f", 100 * s / c}')
echo "slvt share: $slvt of $cells cells, $share%, limit $limit%"

# Compare
awk -v share="$share" -v limit="$limit" 'BEGIN {exit !(share <= limit)}' || {
    echo "slvt share: FAILED"
    exit 1
}
