#!/bin/bash
# Top-level testbench runs
set -euo pipefail
cd "$(dirname "$0")/../.."

# Design file: the release's top by default, or another such as the changed top
design=${DESIGN:-designs/ludhiana_rxa.json}
[ -f "$design" ] || { echo "bench: design file $design is missing"; exit 1; }
build=build/work_tb/bench
[ "$design" = designs/ludhiana_rxa.json ] || build=build/work_tb/bench_$(basename "$design" .json)
threads=${THREADS:-3}
period_ns=0.709
budget_s=40
mkdir -p "$build"

# Take the runs from the arguments, one plusargs entry each, else from the design file
runs=()
if [ "$#" -gt 0 ]; then
  runs=("$@")
else
  while IFS= read -r entry; do runs+=("$entry"); done < <(python3 -c '
import json
import sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(entry)' "$design")
fi
[ "${#runs[@]}" -gt 0 ] || { echo "bench: no runs listed"; exit 1; }

# Take the RTL, model, bench files and include folders from the design file;
# every file named there must exist
listed=$(python3 -c '
import json, os, sys
design = json.load(open(sys.argv[1]))
groups = {"rtl": design["files"], "model": [design["model"]], "bench": design["bench"]["files"],
          "inc": design.get("inc", []) + design["bench"].get("inc", [])}
for group, names in groups.items():
    for name in names:
        if not os.path.exists(name):
            sys.exit("bench: %s names %s, which is missing" % (sys.argv[1], name))
        print(group, name)' "$design") || exit 1
rtl_files=()
bench_files=()
include_options=()
model=""
while read -r group name; do
  case $group in
    rtl) rtl_files+=("$name") ;;
    model) model=$name ;;
    bench) bench_files+=("$name") ;;
    inc) include_options+=("+incdir+$name") ;;
  esac
done <<< "$listed"

# Check the reference model, and that its check catches a wrong vector
echo "bench: building the model check"
verilator --binary -Wno-fatal -Wno-lint -Wno-style --top-module rxa_model_check \
  "$model" tests/cases/rxa_model_check.sv --Mdir "$build/model" -o model_check -j "$threads" \
  > "$build/model_build.log" 2>&1 || { tail -20 "$build/model_build.log"; echo "bench: model check does not build"; exit 1; }
"$build/model/model_check" > "$build/model.log" 2>&1
grep -E "^MODEL (PASS|FAIL)" "$build/model.log"
grep -q "^MODEL PASS" "$build/model.log" || { grep "MODEL FAIL" "$build/model.log" | head; exit 1; }
"$build/model/model_check" +inject_fault > "$build/model_fault.log" 2>&1
grep -q "^MODEL FAIL" "$build/model_fault.log" || { echo "bench: the model check missed a wrong vector"; exit 1; }
echo "model check: a wrong vector is caught"

# Build the bench as the sign-off build does
# The bench files come from the design file, and the functions are split
# as there: one large function per module ran the runs at half the speed,
# which the time budget below would then count.
sources=("${rtl_files[@]}" tb/models/*.sv "${bench_files[@]}")
echo "bench: building ${#sources[@]} files"
start=$(date +%s)
verilator --cc --main --exe --build --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module ludhiana_rxa_tb \
  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --Mdir "$build/obj" -o bench -j "$threads" "${include_options[@]}" "${sources[@]}" \
  > "$build/build.log" 2>&1 || { grep -m5 "%Error" "$build/build.log"; echo "bench: build failed"; exit 1; }
echo "bench: built in $(( $(date +%s) - start )) s"

# Run each entry, up to the thread count side by side
names=()
for index in "${!runs[@]}"; do
  name=$(echo "${runs[$index]}" | sed 's/^+//; s/ +/,/g')
  names+=("$name")
  echo "bench: running $name"
  # shellcheck disable=SC2086
  "$build/obj/bench" +verilator+seed+1 ${runs[$index]} +period_ns=$period_ns > "$build/run.$name.log" 2>&1 &
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do wait -n || true; done
done
wait

# Verdicts
passed=0
failed=0
total=0
for name in "${names[@]}"; do
  log="$build/run.$name.log"
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  cpu=${cpu:-0}
  total=$(awk -v a="$total" -v b="$cpu" 'BEGIN { print a + b }')
  last=$(grep -v -E '^(- |FIGURE )' "$log" | grep -v '^\s*$' | tail -1)
  if grep -q "BENCH FAIL" "$log" || [ "$last" != "BENCH PASS" ]; then
    failed=$((failed + 1))
    printf 'FAIL  %-40s %6.2f s  %s\n' "$name" "$cpu" "$(grep -m1 'BENCH FAIL' "$log" || echo "last line: $last")"
  else
    passed=$((passed + 1))
    printf 'PASS  %-40s %6.2f s\n' "$name" "$cpu"
  fi
  grep "^FIGURE" "$log" | sed 's/^/      /' || true
done
printf 'bench: %s s of simulation for all runs, budget %s s\n' "$total" "$budget_s"
if awk -v total="$total" -v budget="$budget_s" 'BEGIN { exit !(total > budget) }'; then
  echo "FAIL  time budget"
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi

# Second simulator, through the hook in tools/
if [ -x tools/bench_sim.sh ]; then
  printf '%s\n' "${include_options[@]}" "${sources[@]}" > "$build/files.f"
  if tools/bench_sim.sh "$build/files.f" ludhiana_rxa_tb "+test=locktime +seed=8 +period_ns=$period_ns" \
       > "$build/second.log" 2>&1 && grep -q "^BENCH PASS" "$build/second.log"; then
    echo "PASS  second simulator, test=locktime,seed=8"
    passed=$((passed + 1))
  else
    echo "FAIL  second simulator, test=locktime,seed=8 (see $build/second.log)"
    failed=$((failed + 1))
  fi
else
  echo "FAIL  second simulator: tools/bench_sim.sh is missing"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
