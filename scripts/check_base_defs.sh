#!/bin/bash
# Routed DEFs of a release against their recorded digests
# Usage: check_base_defs.sh DIGESTS LEVEL=DEF...
# BASE_RELEASE names the release in the messages (release 1.0.1 unless set).
set -uo pipefail
digests=$1
shift
failed=0
release=${BASE_RELEASE:-release 1.0.1}
for pair in "$@"; do
    level=${pair%%=*}
    def=${pair#*=}
    recorded=$(awk -v level="$level" '$1 == level { print $2 }' "$digests")
    if [ -z "$recorded" ]; then
        echo "FAIL  $level: no digest in $digests"
        failed=1
        continue
    fi
    if ! digest=$(scripts/def_digest.sh "$def"); then
        echo "FAIL  $level: no DEF at $def"
        failed=1
        continue
    fi
    if [ "$digest" = "$recorded" ]; then
        echo "PASS  $level: $def is $release's ($digest)"
    else
        echo "FAIL  $level: $def has digest $digest, $release's is $recorded"
        failed=1
    fi
done
exit $failed
