#!/bin/bash
# Top-level bench in Poppy
# Usage: tools/sim4_bench.sh [SEED]
set -u
cd "$(dirname "$0")/.."

seed=${1:-1}
out=build/poppy
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# File list: kit SRAM models, clock-gate cell model, design RTL, bench
{
  echo "+define+FUNCTIONAL"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  echo "tb/cells/sg13g2_slgcp_1.sv"
  python3 -c 'import json; print("\n".join(json.load(open("designs/xeng.json"))["files"]))'
  cat tb/xeng_tb.f
} > "$out/xeng_tb.f"

mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/xeng.json"))["bench"]["plusargs"]))')

failed=0

# One run: NAME, then simulator arguments
run() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  poppy sim -f "$out/xeng_tb.f" --top xeng_tb --build-threads 4 "$@" > "$log" 2>&1
  local code=$?
  local last
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$(tail -n 20 "$log" | grep -c 'BENCH FAIL')" -eq 0 ]; then
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    echo "FAIL  $name (exit $code, ${last:-no result line}), see $log"
    failed=$((failed + 1))
  fi
}

for plusargs in "${runs[@]}"; do
  # shellcheck disable=SC2086
  run "$(echo $plusargs | tr -d '+' | tr ' =' ',-')" --seed "$seed" $plusargs
done

# Random two-state start of the design, with resets at their minimum length
run "random_start" --seed "$seed" --two-state=random:$((seed + 6)) --two-state-module xeng +test=reset_first

echo "four-state: $((${#runs[@]} + 1 - failed)) passed, $failed failed"
[ $failed -eq 0 ]
