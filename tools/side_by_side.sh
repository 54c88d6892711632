#!/bin/bash
# Side-by-side RTL runs in Poppy
# Usage: tools/side_by_side.sh [--patch PATCH | --expect-fail PATCH] [TEST ...]
# REF_SRC (build/eco/src), LP_SRC (build/lp/src) and OUT (build/side_by_side) set the two
# source sets and the output folder. PATCH is applied to a copy of LP_SRC. With --expect-fail
# every run must end with its summary and at least one must report a mismatch.
set -u
cd "$(dirname "$0")/.."

ref_src=${REF_SRC:-build/eco/src}
lp_src=${LP_SRC:-build/lp/src}
out=${OUT:-build/side_by_side}
run_limit=${SIDE_BY_SIDE_TIMEOUT:-120}
print_limit=${SIDE_BY_SIDE_PRINTS:-20}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
wrapper=compare/xeng_side_by_side.sv
expect_fail=0
patch_file=
tests=()
start=$SECONDS

fail() {
  echo "side by side: FAIL, $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --expect-fail|--patch)
      [ $# -ge 2 ] || fail "$1 needs a patch file"
      [ "$1" = --expect-fail ] && expect_fail=1
      patch_file=$2
      shift 2
      ;;
    -*) fail "unknown option $1" ;;
    *) tests+=("$1"); shift ;;
  esac
done
[ ${#tests[@]} -gt 0 ] || read -r -a tests <<< "${SIDE_BY_SIDE_TESTS:-workload reset_first reset_traffic coef_reset first_frame stall backpressure pause_sweep phase_step ahb model_case flag_register,flag_patterns,flag_restart,flag_race}"

# Check tools and inputs
for command in poppy python3 patch timeout; do
  command -v $command > /dev/null || fail "no $command on PATH"
done
for file in "$ref_src/rtl/xeng.sv" "$ref_src/tb/xeng_tb.sv" "$ref_src/tb/xeng_tb_pkg.sv" \
    "$ref_src/tb/cells/sg13g2_slgcp_1.sv" "$lp_src/rtl/xeng.sv" "$wrapper" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" ${patch_file:+"$patch_file"}; do
  [ -s "$file" ] || fail "no file $file"
done
[ -d "$ref_src/tests/cases" ] || fail "no folder $ref_src/tests/cases"

mkdir -p "$out"
rm -rf "$out/ref" "$out/lp" "$out/lp_src" "$out/logs"
rm -f "$out/side_by_side.f" "$out/elaborate.log"
mkdir -p "$out/logs"

# Apply the extra patch to a copy of the low-power sources
if [ -n "$patch_file" ]; then
  cp -r "$lp_src" "$out/lp_src"
  patch -d "$out/lp_src" -p1 --no-backup-if-mismatch --quiet --forward < "$patch_file" \
    || fail "$patch_file does not apply to $lp_src"
  echo "side by side: $patch_file applied to a copy of $lp_src"
  lp_src=$out/lp_src
fi

# Rename the modules of both copies
echo "side by side: release 1.2 from $ref_src, low-power RTL from $lp_src"
python3 scripts/prefix_modules.py --prefix ref_ --out "$out/ref" --label "$ref_src/rtl" "$ref_src"/rtl/*.sv \
  || fail "could not rename the modules of $ref_src"
python3 scripts/prefix_modules.py --prefix lp_ --out "$out/lp" --label "$lp_src/rtl" "$lp_src"/rtl/*.sv \
  || fail "could not rename the modules of $lp_src"

# Both copies and the wrapper must have the same ports
python3 scripts/prefix_modules.py --ports "$wrapper" > "$out/wrapper_ports.txt" || fail "no ports read from $wrapper"
for copy in ref lp; do
  if ! diff -u "$out/wrapper_ports.txt" "$out/$copy/ports.txt"; then
    fail "the ports of xeng in the $copy copy differ from those of $wrapper"
  fi
done

# File list: kit SRAM models, the clock gate cell model, both copies, the wrapper and the bench
{
  echo "+define+FUNCTIONAL"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  echo "$ref_src/tb/cells/sg13g2_slgcp_1.sv"
  ls "$out"/ref/*.sv "$out"/lp/*.sv
  echo "$wrapper"
  echo "$ref_src/tb/xeng_tb_pkg.sv"
  echo "$ref_src/tb/xeng_tb.sv"
} > "$out/side_by_side.f"

# Elaborate once, to stop on a source error before any run
poppy elab -f "$out/side_by_side.f" --top xeng_tb --build-threads 4 > "$out/elaborate.log" 2>&1 \
  || { grep -i -m 10 error "$out/elaborate.log"; fail "elaboration failed, see $out/elaborate.log"; }
echo "side by side: elaborated, ${#tests[@]} runs to go"

passed=0
failed=0
differ=0
equal=0
broken=0

# One run of the bench: result of the comparison and of the bench
for test in "${tests[@]}"; do
  log=$out/logs/$test.log
  begin=$SECONDS
  echo "run   $test"
  timeout --kill-after=10 "$run_limit" poppy sim -f "$out/side_by_side.f" --top xeng_tb --build-threads 4 \
    --threads 4 --seed 1 "+test=$test" +period_ns=7.407 "+cases=$ref_src/tests/cases" \
    "+compare_print_limit=$print_limit" > "$log" 2>&1
  code=$?
  seconds=$((SECONDS - begin))
  summary=$(grep -E '^SIDE BY SIDE (PASS|FAIL)' "$log")
  summaries=$(grep -c -E '^SIDE BY SIDE (PASS|FAIL)' "$log")
  bench=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  mismatches=$(sed -n -E 's/^SIDE BY SIDE FAIL: .*, ([0-9]+) mismatches.*/\1/p' "$log")

  # Sort the run into equal, differing or broken
  if [ $code -eq 124 ] || [ $code -eq 137 ]; then
    problem="time-out after $run_limit s"
  elif [ $code -gt 1 ]; then
    problem="simulator exit $code"
  elif [ "$summaries" -ne 1 ]; then
    problem="$summaries summary lines"
  elif [[ $summary == "SIDE BY SIDE PASS"* ]] && [ $code -ne 0 ]; then
    problem="summary passes but the simulator exit is $code"
  elif [[ $summary == "SIDE BY SIDE FAIL"* ]] && { [ $code -eq 0 ] || [ "${mismatches:-0}" -eq 0 ]; }; then
    problem="compared nothing or did not fail the run (exit $code)"
  else
    problem=
  fi

  if [ -n "$problem" ]; then
    broken=$((broken + 1))
    failed=$((failed + 1))
    echo "FAIL  $test: could not run, $problem ($seconds s), see $log"
    continue
  fi
  if [[ $summary == "SIDE BY SIDE PASS"* ]]; then
    equal=$((equal + 1))
  else
    differ=$((differ + 1))
  fi

  # In a normal run the bench must pass too
  result="${summary#SIDE BY SIDE * }, ${bench:-no bench result} ($seconds s)"
  if [ $expect_fail -eq 1 ]; then
    [[ $summary == "SIDE BY SIDE PASS"* ]] && echo "equal $test: $result" || echo "differ $test: $result"
  elif [[ $summary == "SIDE BY SIDE PASS"* ]] && [ "$bench" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "pass  $test: $result"
  else
    failed=$((failed + 1))
    echo "FAIL  $test: $result, see $log"
  fi
  grep -E -m 5 'side by side: .* differs' "$log" | sed 's/^/      /'
done

echo "side by side: $((SECONDS - start)) s in all, logs in $out/logs"
if [ $expect_fail -eq 1 ]; then
  echo "side by side, expecting a mismatch: $differ runs differ, $equal equal, $broken could not run"
  [ $broken -eq 0 ] || fail "$broken of ${#tests[@]} runs could not run, so the check of $patch_file is void"
  [ $differ -gt 0 ] || fail "no run found a mismatch with $patch_file"
  echo "side by side: $patch_file caught, as it must be"
  exit 0
fi
echo "side by side: $passed passed, $failed failed"
[ $failed -eq 0 ]
