#!/bin/bash
# A report's failures against its listed misses
# Usage: listed_misses.sh REPORT DONE_LINES MISS...
# Passes when every line in DONE_LINES (separated by '|') stands in the report and each FAIL
# line matches one of the listed misses; prints the misses that stand.
set -uo pipefail
report=$1
done_lines=$2
shift 2
test -s "$report" || { echo "listed misses: FAIL, no report $report"; exit 1; }
IFS='|' read -ra wanted <<< "$done_lines"
for line in "${wanted[@]}"; do
    grep -qF "$line" "$report" || { echo "listed misses: FAIL, '$line' not in $report"; exit 1; }
done
unlisted=0
while IFS= read -r fail; do
    listed=0
    for miss in "$@"; do
        [[ "$fail" == *"$miss"* ]] && listed=1
    done
    if [ $listed -eq 1 ]; then
        echo "listed miss: $fail"
    else
        echo "listed misses: FAIL, not listed: $fail"
        unlisted=1
    fi
done < <(grep '^FAIL' "$report")
exit $unlisted
