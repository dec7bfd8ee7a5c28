#!/bin/bash
# Netlist against RTL equivalence
set -euo pipefail

repo=$(pwd)
read -r -a rtl <<< "$EQUIV_RTL"
read -r -a libs <<< "$EQUIV_LIBS"
read -r -a clocks <<< "$EQUIV_CLOCKS"
read -r -a scan_outputs <<< "$EQUIV_SCAN_OUTPUTS"
report=$(realpath -m "$EQUIV_REPORT")
mkdir -p "$(dirname "$report")"
rm -f "$report"

# Set up the working folder
# eqcheck refuses a path through a symbolic link and inputs in its own
# working folder, so it runs in the real folder with its inputs one below.
mkdir -p "$EQUIV_WORK"
work=$(realpath "$EQUIV_WORK")
rm -rf "$work/inputs" "$work/job.yaml" "$work/equiv.json" "$work/equiv.log"
mkdir -p "$work/inputs"
echo "equiv: working in $work"

# Write the reference
# The RTL ties the scan outputs low, and the netlist drives them from the
# chains, so they are compared in neither design.
ref_options=()
for lib in "${libs[@]}"; do
  ref_options+=(--lib "$lib")
done
for port in "${scan_outputs[@]}"; do
  ref_options+=(--remove-port "$port")
done
echo "equiv: writing the reference of $EQUIV_TOP"
gatesyn ref --top "$EQUIV_TOP" "${ref_options[@]}" --threads "$THREADS" \
  --findings "$work/inputs/ref.findings" -o "$work/inputs/ref.v" "${rtl[@]}"
if grep -q "^stop" "$work/inputs/ref.findings"; then
  echo "equiv: the reference was not written"
  exit 1
fi

# Copy the netlist without the scan outputs
python3 "$repo/tools/remove_ports.py" "$EQUIV_NETLIST" "$work/inputs/net.v" "${scan_outputs[@]}"

# Give spare flops that carry a change their register's name
# eqcheck pairs no register with a spare flop of another name (INCONCLUSIVE,
# no relation between the registers), so the copy takes the RTL's name for
# each instance that EQUIV_RENAME lists, one "INSTANCE REGISTER" a line.
if [ -n "${EQUIV_RENAME:-}" ]; then
  python3 "$repo/tools/rename_instances.py" "$work/inputs/net.v" "$EQUIV_RENAME"
fi

# Copy the synthesis stages
cp -r "$(realpath "$EQUIV_STAGES")" "$work/inputs/stages"
echo "equiv: copied the synthesis stages of $EQUIV_STAGES"

# Fill in the job
quoted_list() {
  local item list=""
  for item in "$@"; do
    list+="${list:+, }'$item'"
  done
  echo "$list"
}
lib_paths=()
for lib in "${libs[@]}"; do
  lib_paths+=("$(realpath "$lib")")
done
sed -e "s|@TOP@|$EQUIV_TOP|" \
  -e "s|@LIBS@|$(quoted_list "${lib_paths[@]}")|" \
  -e "s|@CLOCKS@|$(quoted_list "${clocks[@]}")|" \
  -e "s|@SCAN_ENABLE@|$EQUIV_SCAN_ENABLE|" \
  -e "s|@THREADS@|$THREADS|" \
  -e "s|@WALL@|$EQUIV_WALL|" \
  "$repo/tools/equiv.yaml" > "$work/job.yaml"

# Run the check
# The outer time limit stops a run that overstays its own budget by a minute.
echo "equiv: checking $EQUIV_NETLIST, ${EQUIV_WALL} s budget, $THREADS threads"
cd "$work"
start=$(date +%s)
status=0
timeout $((EQUIV_WALL + 60)) eqcheck --config job.yaml 2>&1 | tee "$report" || status=$?
finish=$(date +%s)
echo "equiv: eqcheck exit $status after $((finish - start)) s" | tee -a "$report"
exit "$status"
