#!/bin/bash
# Abstract LEF against a reference, comments aside
# Usage: compare_lef.sh REFERENCE.lef LEF [OUT_DIR]
# Pin antenna figures come from each layout's own routing; they are listed apart and do not
# fail the comparison. Every other line must be equal.
set -uo pipefail
reference=$1
lef=$2
out=${3:-$(mktemp -d)}
mkdir -p "$out"
for file in "$reference" "$lef"; do
    test -s "$file" || { echo "FAIL  no LEF at $file"; exit 1; }
done
grep -v '^#' "$reference" | grep -v 'ANTENNA' > "$out/reference.body"
grep -v '^#' "$lef" | grep -v 'ANTENNA' > "$out/lef.body"
grep -v '^#' "$reference" | grep 'ANTENNA' > "$out/reference.antenna"
grep -v '^#' "$lef" | grep 'ANTENNA' > "$out/lef.antenna"
if ! diff "$out/reference.body" "$out/lef.body" > "$out/body.diff"; then
    echo "FAIL  $lef differs from $reference in $(grep -c '^[<>]' "$out/body.diff") lines beside the antenna figures, see $out/body.diff"
    exit 1
fi
antenna=$(diff "$out/reference.antenna" "$out/lef.antenna" | grep -c '^>')
echo "PASS  $lef equals $reference in $(wc -l < "$out/lef.body") lines, antenna figures aside; $antenna of $(wc -l < "$out/lef.antenna") antenna lines differ"
