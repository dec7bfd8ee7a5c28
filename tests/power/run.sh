#!/bin/bash
# Hunt share of the workload run
set -euo pipefail
cd "$(dirname "$0")/../.."

design=designs/rxa_lane.json
run=${RUN:-+test=workload +seed=1}
period_ns=0.709
threads=2
build=build/power
mkdir -p "$build"

# List the bench's files from the design file, then the cell models and the probe
python3 - "$design" > "$build/hunt_share.f" <<'PY'
import glob
import json
import os
import sys

design = json.load(open(sys.argv[1]))
bench = design["bench"]
for folder in design.get("inc", []) + bench.get("inc", []):
    print("+incdir+" + folder)
for name in design["files"] + bench["files"] + sorted(glob.glob("tb/models/*.sv")) + ["tests/power/hunt_share.sv"]:
    if not os.path.exists(name):
        sys.exit("hunt share: %s is missing" % name)
    print(name)
PY
mapfile -t sources < <(grep -v '^+' "$build/hunt_share.f")
mapfile -t includes < <(grep '^+incdir+' "$build/hunt_share.f")
echo "hunt share: ${#sources[@]} files, run $run"

# Judge one run's log and print its counts
report() {
  local name=$1 log=$2 status=$3
  grep -q "^BENCH PASS" "$log" || { tail -20 "$log"; echo "hunt share: $name: the bench did not pass"; exit 1; }
  [ "$status" -eq 0 ] || { echo "hunt share: $name: simulator exit $status"; exit 1; }
  grep -q "^HUNT  all" "$log" || { echo "hunt share: $name: the probe printed no counts"; exit 1; }
  echo "hunt share: $name"
  grep -E "^\[.*(aligned|run complete)" "$log" | sed 's/^/  /'
  grep "^HUNT" "$log" | sed 's/^HUNT /  /'
}

# Run the four-state simulator through the bench hook, on two CPUs
log=$build/hunt_share.four_state.log
echo "hunt share: four-state simulator, log in $log"
status=0
taskset -c "${CPUS:-0,1}" tools/bench_sim.sh "$build/hunt_share.f" ludhiana_rxa_tb "$run +period_ns=$period_ns" \
  > "$log" 2>&1 || status=$?
report "four-state simulator" "$log" "$status"

# Build and run Verilator as the sign-off activity run does
# Sign-off takes the workload's activity from Verilator, whose random draws
# differ from the four-state simulator's, so only this run repeats the
# stimulus that the power figures come from.
log=$build/hunt_share.verilator.log
echo "hunt share: Verilator, log in $log"
verilator --cc --main --exe --build --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module ludhiana_rxa_tb \
  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --Mdir "$build/obj" -o bench -j "$threads" "${includes[@]}" "${sources[@]}" \
  > "$build/verilator_build.log" 2>&1 || { grep -m5 "%Error" "$build/verilator_build.log"; echo "hunt share: build failed"; exit 1; }
status=0
# shellcheck disable=SC2086
"$build/obj/bench" +verilator+seed+1 $run +period_ns=$period_ns > "$log" 2>&1 || status=$?
report "Verilator" "$log" "$status"
