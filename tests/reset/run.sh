#!/bin/bash
# Four-state reset run of the top
set -euo pipefail
cd "$(dirname "$0")/../.."

# RESET_RTL names another RTL folder, such as the patched copy of revision 2.1
rtl=${RESET_RTL:-rtl}
build=${RESET_BUILD:-build/work_reset}
top=ludhiana_rxa_reset_tb
[ -f "$rtl/rxa_pkg.sv" ] || { echo "FAIL reset: no RTL in $rtl"; exit 1; }
mkdir -p "$build"

# List the RTL of a folder, package first, with the models and the bench
file_list() {
  local rtl=$1
  echo "$rtl/rxa_pkg.sv"
  for file in "$rtl"/*.sv; do
    [ "$file" = "$rtl/rxa_pkg.sv" ] || echo "$file"
  done
  echo tb/models/ICGx2_ASAP7_75t_R.sv
  echo tb/models/fakeregfile_128x64.sv
  echo tests/reset/ludhiana_rxa_reset_tb.sv
}

passed=0
failed=0

# Run the RTL
echo "reset: running the RTL from X"
file_list "$rtl" > "$build/files.f"
start=$(date +%s)
if tools/bench_sim.sh "$build/files.f" "$top" "" > "$build/rtl.log" 2>&1 \
     && grep -q -E "^[0-9]+ passed, 0 failed$" "$build/rtl.log"; then
  echo "PASS control outputs known after reset ($(( $(date +%s) - start )) s)"
  passed=$((passed + 1))
else
  grep "^FAIL" "$build/rtl.log" || true
  echo "FAIL control outputs after reset (see $build/rtl.log)"
  failed=$((failed + 1))
fi

# Run a copy whose core reset never reaches the core domain
# The run must then find unknown control outputs.
mutant=$build/no_core_reset
rm -rf "$mutant"
cp -r "$rtl" "$mutant"
sed -i 's/\.d(core_rst_n)/.d(1'"'"'b1)/' "$mutant/rxa_clock_control.sv"
if cmp -s "$rtl/rxa_clock_control.sv" "$mutant/rxa_clock_control.sv"; then
  echo "FAIL copy without the core reset: the core reset synchronizer was not found"
  failed=$((failed + 1))
else
  echo "reset: running a copy without the core reset"
  file_list "$mutant" > "$build/no_core_reset.f"
  if tools/bench_sim.sh "$build/no_core_reset.f" "$top" "" > "$build/no_core_reset.log" 2>&1; then
    echo "FAIL copy without the core reset: the run passed"
    failed=$((failed + 1))
  elif grep -q "^FAIL " "$build/no_core_reset.log"; then
    echo "PASS copy without the core reset: $(grep -c '^FAIL' "$build/no_core_reset.log") control output bits found unknown"
    passed=$((passed + 1))
  else
    echo "FAIL copy without the core reset: the run stopped without a verdict (see $build/no_core_reset.log)"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
