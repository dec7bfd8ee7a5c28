#!/bin/bash
# Build and run the unit tests of the lane partition at the package's search
# width and at 16 offsets, then make sure each test fails on a corrupted
# expectation
set -uo pipefail

cd "$(dirname "$0")/../.."
build=${BUILD:-build/work_rtl_lane/unit}
jobs=${JOBS:-2}
mkdir -p "$build"

rtl=${RTL:-rtl}
models=tb/models
unit=tests/unit
gate_sources=("$rtl/clock_gate.sv" "$models/ICGx2_ASAP7_75t_R.sv")
lane_sources=(
  "${gate_sources[@]}"
  "$rtl/sync_cell.sv" "$rtl/rxa_shadow_sync.sv" "$rtl/rxa_config_sync.sv"
  "$rtl/rxa_capture_fifo.sv" "$rtl/rxa_slip_window.sv" "$rtl/rxa_marker_search.sv"
  "$rtl/rxa_lock_machine.sv" "$rtl/rxa_lane_counters.sv" "$rtl/rxa_lane_ring_node.sv"
  "$rtl/rxa_lane.sv"
)

declare -A sources
sources[rxa_marker_search_tb]="${gate_sources[*]} $rtl/rxa_marker_search.sv"
sources[rxa_lock_machine_tb]="$rtl/rxa_lock_machine.sv"
sources[rxa_lane_tb]="${lane_sources[*]}"

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(rxa_marker_search_tb rxa_lock_machine_tb rxa_lane_tb)
fi

# Derive a package with 16 offsets from the real one
narrow="$build/offsets16"
mkdir -p "$narrow"
sed 's/SEARCH_OFFSETS = [0-9]*;/SEARCH_OFFSETS = 16;/' "$rtl/rxa_pkg.sv" > "$narrow/rxa_pkg.sv"
if ! grep -q "SEARCH_OFFSETS = 16;" "$narrow/rxa_pkg.sv"; then
  echo "FAIL could not set SEARCH_OFFSETS to 16"
  exit 1
fi

failed=0
for test in "${tests[@]}"; do
  if [ -z "${sources[$test]+set}" ]; then
    echo "FAIL $test: no such test"
    failed=1
    continue
  fi

  for width in package 16; do
    package="$rtl/rxa_pkg.sv"
    if [ "$width" = 16 ]; then
      package="$narrow/rxa_pkg.sv"
    fi
    name="${test}_$width"

    echo "== $test, $width offsets: build"
    if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ps/100fs --top-module "$test" --Mdir "$build/$name" -o "$test" \
        "$package" ${sources[$test]} "$unit/$test.sv" > "$build/$name.build.log" 2>&1; then
      echo "FAIL $test: build failed, see $build/$name.build.log"
      failed=1
      continue
    fi

    echo "== $test, $width offsets: run"
    if ! "$build/$name/$test" +verilator+seed+1 | tee "$build/$name.log" | grep -E "^(PASS|FAIL|  )|^[a-z]"; then
      failed=1
    fi
    if ! grep -q "^PASS" "$build/$name.log"; then
      failed=1
    fi

    echo "== $test, $width offsets: run with a corrupted expectation, which must fail"
    "$build/$name/$test" +verilator+seed+1 +corrupt > "$build/$name.corrupt.log" 2>&1
    if grep -q "^FAIL" "$build/$name.corrupt.log"; then
      echo "ok: $test failed as it should"
    elif grep -q "^PASS" "$build/$name.corrupt.log"; then
      echo "FAIL $test: passed a corrupted expectation"
      failed=1
    else
      echo "FAIL $test: no verdict on a corrupted expectation"
      failed=1
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "FAIL lane unit tests"
  exit 1
fi
echo "PASS lane unit tests"
