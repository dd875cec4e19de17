#!/usr/bin/env bash
# Port unit tests: lint, simulation and deliberately broken inputs
#
# Usage: tests/unit/run_ports.sh [seed ...]   (default seeds 1 2)

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/ports
rtl=$root/rtl
unit=$root/tests/unit
seeds=${*:-1 2}
failures=0

mkdir -p "$build"

# check the tools
for tool in verilator iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

common="$rtl/rzf_pkg.sv $rtl/rzf_sync.sv $rtl/rzf_reset_sync.sv"

# lint every port module
for module in rzf_sync rzf_reset_sync rzf_chin rzf_wout rzf_regs; do
  log=$build/lint_$module.log
  echo "lint $module"
  sources="$common"
  case $module in rzf_chin | rzf_wout | rzf_regs) sources="$common $rtl/$module.sv" ;; esac
  if ! verilator --lint-only -Wall "$unit/ports_lint.vlt" $sources \
       --top-module "$module" > "$log" 2>&1 || grep -q '%Warning\|%Error' "$log"; then
    echo "  FAIL: see $log"
    failures=$((failures + 1))
  fi
done

# build a testbench with Icarus
build_test() {
  local name=$1
  echo "build tb_rzf_$name"
  if ! iverilog -g2012 -o "$build/tb_rzf_$name.vvp" -s "tb_rzf_$name" $common \
       "$rtl/rzf_$name.sv" "$unit/tb_rzf_$name.sv" > "$build/build_$name.log" 2>&1; then
    echo "  FAIL: see $build/build_$name.log"
    failures=$((failures + 1))
    return 1
  fi
}

# run one simulation; expect is PASS or FAIL
run_test() {
  local name=$1 expect=$2 tag=$3
  shift 3
  local log=$build/run_${name}_$tag.log
  local verdict start elapsed
  start=$(date +%s%N)
  timeout 120 vvp -n "$build/tb_rzf_$name.vvp" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && tail -n 3 "$log" | grep -q '^PASS' && ! grep -q 'ERROR\|error:' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  elapsed=$(( ($(date +%s%N) - start) / 100000000 ))
  printf '  %-6s %-20s %3d.%d s  %s\n' "$verdict" "$name $tag" \
    $((elapsed / 10)) $((elapsed % 10)) "$log"
  if [ "$verdict" != "$expect" ]; then
    echo "  FAIL: tb_rzf_$name $tag gave $verdict, expected $expect"
    grep -m 5 'ERROR\|error:' "$log" | sed 's/^/    /'
    failures=$((failures + 1))
  fi
}

for name in regs wout chin; do
  build_test "$name" || continue
  echo "run tb_rzf_$name"
  for seed in $seeds; do
    run_test "$name" PASS "seed$seed" "+seed=$seed"
  done
done

# broken inputs, each must be caught
echo "run broken inputs"
run_test regs FAIL bad_wdata +seed=1 +bad=1
run_test wout FAIL bad_weight +seed=1 +bad=1
run_test wout FAIL bad_rate +seed=1 +bad=2
run_test chin FAIL bad_beat +seed=1 +bad=1

if [ $failures -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL: $failures checks"
  exit 1
fi
