#!/bin/bash
# Bench run in the four-state simulator: FILELIST TOP "PLUSARGS"
set -euo pipefail
files=$1
top=$2
read -r -a plusargs <<< "$3"
poppy sim -f "$files" --top "$top" "${plusargs[@]}"
