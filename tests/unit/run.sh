#!/usr/bin/env bash
# Datapath unit tests: lint, simulation and deliberately broken inputs
#
# Usage: tests/unit/run.sh [seed ...]   (default seeds 1 2)

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/datapath/unit
rtl=$root/rtl
models=$root/tb/models
unit=$root/tests/unit
quot=$root/tests/cases/quot/quot.hex
seeds=${*:-1 2}
failures=0

mkdir -p "$build"
cd "$root" || exit 1

# check the tools and the vectors
for tool in verilator timeout awk; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
if [ ! -s "$quot" ]; then
  echo "FAIL: $quot not found"
  exit 1
fi

# sources of each unit, kit cells from the simulation models
declare -A sources
sources[rzf_clock_gate]="$rtl/rzf_clock_gate.sv $models/ICGx1_ASAP7_75t_L.v"
sources[rzf_sram_256x64]="$rtl/rzf_sram_256x64.sv $models/fakeram_256x64.v"
sources[rzf_sram_256x32]="$rtl/rzf_sram_256x32.sv $models/fakeram7_256x32.v"
sources[rzf_lane]="${sources[rzf_clock_gate]} ${sources[rzf_sram_256x64]} $rtl/rzf_lane.sv"
sources[rzf_tree]="${sources[rzf_clock_gate]} $rtl/rzf_tree.sv"
sources[rzf_recip]="${sources[rzf_clock_gate]} $rtl/rzf_recip.sv"

# lint every datapath module
for module in rzf_clock_gate rzf_sram_256x64 rzf_sram_256x32 rzf_lane rzf_tree rzf_recip; do
  log=$build/lint_$module.log
  echo "lint $module"
  if ! verilator --lint-only -Wall "$unit/lint.vlt" "$rtl/rzf_pkg.sv" ${sources[$module]} \
       --top-module "$module" > "$log" 2>&1 || grep -q '%Warning\|%Error' "$log"; then
    echo "  FAIL: see $log"
    failures=$((failures + 1))
  fi
done

# build a testbench with Verilator
build_test() {
  local module=$1
  local log=$build/build_$module.log
  echo "build tb_$module"
  if ! timeout 300 verilator --binary --timing -j 4 --unroll-count 4 -Wno-fatal -Wno-lint -Wno-style \
       --top-module "tb_$module" -Mdir "$build/obj_$module" -o "tb_$module" \
       "$rtl/rzf_pkg.sv" ${sources[$module]} "$unit/tb_$module.sv" > "$log" 2>&1; then
    echo "  FAIL: see $log"
    failures=$((failures + 1))
    return 1
  fi
}

# run one simulation; expect is PASS or FAIL
run_test() {
  local module=$1 expect=$2 tag=$3
  shift 3
  local log=$build/run_${module}_$tag.log
  local verdict start elapsed
  start=$(date +%s%N)
  timeout 60 "$build/obj_$module/tb_$module" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q '^PASS' "$log" && ! grep -q 'ERROR\|%Error\|%Fatal' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  elapsed=$(( ($(date +%s%N) - start) / 100000000 ))
  printf '  %-6s %-24s %3d.%d s  %s\n' "$verdict" "$module $tag" \
    $((elapsed / 10)) $((elapsed % 10)) "$log"
  if [ "$verdict" != "$expect" ]; then
    echo "  FAIL: tb_$module $tag gave $verdict, expected $expect"
    grep -m 5 'ERROR\|%Error\|%Fatal' "$log" | sed 's/^/    /'
    failures=$((failures + 1))
  fi
}

for module in rzf_lane rzf_tree rzf_recip; do
  build_test "$module" || continue
  echo "run tb_$module"
  for seed in $seeds; do
    run_test "$module" PASS "seed$seed" "+seed=$seed"
  done
done

# broken inputs, each must be caught
echo "run broken inputs"
awk 'NR == 1000 { $0 = substr($0, 1, 25) (substr($0, 26, 1) == "0" ? "1" : "0") } { print }' \
  "$quot" > "$build/quot_broken.hex"
run_test rzf_lane FAIL bad_channel +seed=1 +corrupt
run_test rzf_lane FAIL bad_write_limit +seed=1 +overflow
run_test rzf_tree FAIL bad_sum +seed=1 +corrupt
run_test rzf_recip FAIL bad_quotient +seed=1 "+cases=$build/quot_broken.hex"

if [ $failures -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL: $failures checks"
  exit 1
fi
