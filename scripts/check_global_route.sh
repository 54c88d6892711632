#!/bin/bash
# Global route gate

# The last congestion table of a global route log is the route that detailed routing takes.
# Its total overflow must be zero.
set -o pipefail
log=$1
if [ ! -s "$log" ]; then
    echo "global route gate: FAIL, no log $log"
    exit 1
fi
line=$(grep -E '^Total +[0-9]+ +[0-9]+ +[0-9.]+% +[0-9]+ +/ +[0-9]+ +/ +[0-9]+ *$' "$log" | tail -1)
if [ -z "$line" ]; then
    echo "global route gate: FAIL, no congestion table in $log"
    exit 1
fi
# A later global route without a table of its own, such as an incremental one after a
# repair, leaves the table stale
table_line=$(grep -n -E '^Total +[0-9]+ +[0-9]+ +[0-9.]+% ' "$log" | tail -1 | cut -d: -f1)
later=$(tail -n +"$table_line" "$log" | grep -c -E '^global_route( |$)')
if [ "$later" -ne 0 ]; then
    echo "global route gate: FAIL, $later global routes after the last congestion table in $log"
    exit 1
fi
overflow=$(echo "$line" | awk '{print $9}')
echo "global route gate: last table of $log: $line"
# A flow may allow a few tracks of overflow where the router reports that every such gcell
# edge still has free tracks, which detailed routing can take (GRT_FREE_TRACK_ALLOWANCE)
allowance=${GRT_FREE_TRACK_ALLOWANCE:-0}
if [ "$overflow" -ne 0 ]; then
    if [ "$overflow" -le "$allowance" ] && grep 'GRT-9010' "$log" | tail -1 | grep -q 'all have free tracks'; then
        echo "global route gate: PASS, $overflow tracks of overflow within the allowance of $allowance, all on edges with free tracks"
        exit 0
    fi
    echo "global route gate: FAIL, $overflow tracks of overflow"
    exit 1
fi
echo "global route gate: PASS, no overflow"
