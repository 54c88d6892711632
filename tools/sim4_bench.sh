#!/bin/bash
# Top-level bench in Poppy
# Usage: tools/sim4_bench.sh [SEED] [rtl|netlist]
# SIM4_DESIGN, SIM4_SOURCES, SIM4_XPART_NETLIST, SIM4_XENG_NETLIST and SIM4_OUT point it at
# another copy of the design, such as the release 1.1 patched one or the 135 MHz grade
set -u
cd "$(dirname "$0")/.."

seed=${1:-1}
view=${2:-rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
xpart_netlist=${SIM4_XPART_NETLIST:-build/xpart/orfs/results/ihp-sg13g2/xpart/base/6_final.v}
design=${SIM4_DESIGN:-designs/xeng.json}
sources=${SIM4_SOURCES:-.}
xeng_netlist=${SIM4_XENG_NETLIST:-build/xeng/orfs/results/ihp-sg13g2/xeng/base/6_final.v}
case $view in
  rtl) out=${SIM4_OUT:-build/sim4} ;;
  netlist) out=${SIM4_OUT:-build/sim4_netlist} ;;
  *) echo "four-state: unknown view $view"; exit 1 ;;
esac
mkdir -p "$out"

# File list: kit SRAM models, the design as RTL or as both final netlists with the kit's cell
# models, then the bench with its probes
{
  echo "+define+FUNCTIONAL"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  if [ "$view" = rtl ]; then
    echo "$sources/tb/cells/sg13g2_slgcp_1.sv"
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design"
  else
    for netlist in "$xpart_netlist" "$xeng_netlist"; do
      [ -s "$netlist" ] || { echo "four-state: FAIL, no netlist $netlist"; exit 1; }
    done
    echo "-nospecify"
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    echo "$xpart_netlist"
    echo "$xeng_netlist"
  fi
  sed "s#^tb/#$sources/tb/#" "$sources/tb/xeng_tb.f"
} > "$out/xeng_tb.f"

mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")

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
  run "$(echo $plusargs | tr -d '+' | tr ' =/' ',-_')" --seed "$seed" $plusargs
done

# Random two-state start of the design, with resets at their minimum length. The netlist view
# leaves it out: from a random start it ran over half an hour.
total=${#runs[@]}
if [ "$view" = rtl ]; then
  run "random_start" --seed "$seed" --two-state=random:$((seed + 6)) --two-state-module xeng +test=reset_first
  total=$((total + 1))
fi

# The probes must have run in every log, and the strobe-to-apply count must stand in some
for log in "$out"/test-*.log; do
  if ! grep -q 'applied strobes checked at the partition ports' "$log"; then
    echo "FAIL  $(basename "$log" .log): the probes did not run"
    failed=$((failed + 1))
  fi
done
worst=$(grep -h '^FIGURE apply_cycles' "$out"/test-*.log | sort -k3 -n | tail -1)
if [ -z "$worst" ]; then
  echo "FAIL  no run gave a FIGURE apply_cycles line"
  failed=$((failed + 1))
else
  echo "four-state $view: worst $worst"
fi

echo "four-state $view: $((total - failed)) passed, $failed failed"
[ $failed -eq 0 ]
