#!/bin/bash
# Boundary antenna check of a GDS
#
# The kit's antenna deck counts a driver that only a higher metal joins as a diode, so it
# passes most wires into and out of a partition whose abstract states no antenna areas.
# This runs a stricter copy, written at run time into the output folder, that counts only
# real diodes. A ratio up to 220 against the limit of 200 may stand.
# Usage: scripts/boundary_antenna.sh GDS TOP_CELL OUT_DIR
set -euo pipefail
gds=$(realpath "$1")
top=$2
out=$(realpath -m "$3")
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
rm -f "$out/antenna.lyrdb"

echo "boundary antenna: stricter deck from $deck_dir/antenna.drc"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict_antenna.drc"
changes=$(diff "$deck_dir/antenna.drc" "$out/strict_antenna.drc" | grep -c '^>' || true)
if [ "$changes" -ne 4 ]; then
    echo "FAIL  boundary antenna: the deck took $changes of the 4 edits; the kit's deck has changed"
    exit 1
fi

echo "boundary antenna: $gds, top cell $top"
klayout -b -r "$out/strict_antenna.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    > "$out/antenna.log" 2>&1 || { echo "FAIL  boundary antenna: the deck stopped, see $out/antenna.log"; exit 1; }
python3 "$(dirname "$0")/antenna_report.py" "$out/antenna.lyrdb" --allow 220
