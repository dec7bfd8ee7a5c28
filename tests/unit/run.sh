#!/bin/bash
# Build and run the unit tests of the top level, then make sure each test
# fails on a corrupted expectation
set -uo pipefail

cd "$(dirname "$0")/../.."
build=${BUILD:-build/work_rtl_top/unit}
jobs=${JOBS:-2}
mkdir -p "$build"

rtl=rtl
models=tb/models
unit=tests/unit
common=("$rtl/rxa_pkg.sv" "$rtl/sync_cell.sv" "$rtl/sram_2p_128x64.sv" "$models/fakeregfile_128x64.sv" "$unit/rxa_unit_pkg.sv"
  model/rxa_model_pkg.sv)

declare -A sources
sources[rxa_transcode_tb]="$rtl/rxa_transcode.sv"
sources[rxa_primitive_check_tb]="$rtl/rxa_primitive_check.sv"
sources[rxa_deskew_tb]="$rtl/rxa_deskew.sv"
sources[rxa_config_sync_tb]="$rtl/rxa_config_sync.sv $rtl/rxa_shadow_sync.sv $rtl/rxa_lane_ring_node.sv"
sources[rxa_clock_control_tb]="$rtl/clock_gate.sv $models/ICGx2_ASAP7_75t_R.sv $rtl/rxa_config_sync.sv $rtl/rxa_shadow_sync.sv $rtl/rxa_clock_node.sv $rtl/rxa_clock_control.sv"

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(rxa_transcode_tb rxa_primitive_check_tb rxa_deskew_tb rxa_config_sync_tb rxa_clock_control_tb)
fi

failed=0
for test in "${tests[@]}"; do
  if [ -z "${sources[$test]+set}" ]; then
    echo "FAIL $test: no such test"
    failed=1
    continue
  fi

  echo "== $test: build"
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$test" --Mdir "$build/$test" -o "$test" \
      "${common[@]}" ${sources[$test]} "$unit/$test.sv" > "$build/$test.build.log" 2>&1; then
    echo "FAIL $test: build failed, see $build/$test.build.log"
    failed=1
    continue
  fi

  echo "== $test: run"
  if ! "$build/$test/$test" +verilator+seed+1 | tee "$build/$test.log" | grep -E "^(PASS|FAIL|  )|^[a-z]"; then
    failed=1
  fi
  if ! grep -q "^PASS" "$build/$test.log"; then
    failed=1
  fi

  echo "== $test: run with a corrupted expectation, which must fail"
  if "$build/$test/$test" +verilator+seed+1 +corrupt > "$build/$test.corrupt.log" 2>&1; then
    echo "FAIL $test: passed a corrupted expectation"
    failed=1
  elif grep -q "^FAIL" "$build/$test.corrupt.log"; then
    echo "ok: $test failed as it should"
  else
    echo "FAIL $test: no verdict on a corrupted expectation"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "FAIL unit tests"
  exit 1
fi
echo "PASS unit tests"
