#!/bin/bash
# Partition power on each instance
# Usage: scripts/power_instances.sh CONFIG OUT
# Runs sign-off's power check of a partition configuration once for each of the four instances
# of the top's bench, from copies of the configuration and its design file that name that
# instance and keep only the workload run.
set -u -o pipefail
cd "$(dirname "$0")/.."

config=$1
out=$2
mkdir -p "$out"
[ -s "$config" ] || { echo "power instances: FAIL, no configuration $config"; exit 1; }
design=$(sed -n 's/^design = "\(.*\)"$/\1/p' "$config")
[ -s "$design" ] || { echo "power instances: FAIL, no design file named in $config"; exit 1; }
name=$(basename "$config" .toml)

# Write one configuration for each instance
for part in 0 1 2 3; do
    python3 - "$design" "$out/${name}_u_part$part.json" "dut.u_part$part" <<'PY' || exit 1
import json, sys
design = json.load(open(sys.argv[1]))
design["bench"]["instance"] = sys.argv[3]
design["bench"]["plusargs"] = [run for run in design["bench"]["plusargs"] if "+test=workload" in run]
if len(design["bench"]["plusargs"]) != 1:
    sys.exit("power instances: FAIL, no single workload run")
json.dump(design, open(sys.argv[2], "w"), indent=2)
PY
    sed "s#^design = \".*\"#design = \"$out/${name}_u_part$part.json\"#" "$config" > "$out/${name}_u_part$part.toml"
done

# Run the four in parallel, two threads each
for part in 0 1 2 3; do
    echo "power instances: u_part$part"
    signoff run "$out/${name}_u_part$part.toml" --only power -j 2 --out "$out/u_part$part" > "$out/u_part$part.log" 2>&1 &
done
wait

status=0
for part in 0 1 2 3; do
    figure=$(grep -o 'power_mw=[0-9.]*' "$out/u_part$part.log" | head -1 | cut -d= -f2)
    if [ -z "$figure" ] || ! grep -q '^PASS  power' "$out/u_part$part.log"; then
        echo "power instances: FAIL, u_part$part gave no power figure (see $out/u_part$part.log)"
        status=1
    else
        echo "power instances: u_part$part $figure mW"
    fi
done
exit $status
