#!/bin/bash
# Netlist run in the four-state simulator: FILELIST TOP "PLUSARGS"
# Specify blocks of the cell models are left out, since a placed netlist
# carries no delays and the run judges function only.
set -euo pipefail
files=$1
top=$2
read -r -a plusargs <<< "$3"
poppy sim -f "$files" --top "$top" -nospecify "${plusargs[@]}"
