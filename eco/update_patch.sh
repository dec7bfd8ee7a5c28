#!/bin/bash
# Rewrite the revision 2.1 patch from a changed copy
# Usage: eco/update_patch.sh CHANGED_DIR
# CHANGED_DIR holds rtl/, model/, tb/ and tests/unit/ as they should stand
# after the change; the patch is their difference from the repository's own
# files, which stay those of release 2.0.
set -euo pipefail
cd "$(dirname "$0")/.."
changed=${1:?usage: eco/update_patch.sh CHANGED_DIR}
changed=${changed%/}
patch_file=eco/revision_2_1.patch

# Write one unified difference per changed file
status=0
{
  for folder in rtl model tb tests/unit; do
    [ -d "$changed/$folder" ] || { echo "update_patch: $changed/$folder is missing" >&2; exit 1; }
    diff -ruN "$folder" "$changed/$folder" \
      | sed -E "s#^(---|\+\+\+) ($folder|$changed/$folder)/([^\t]*)\t.*#\1 \3#" \
      | sed -E "s#^--- (.*)#--- a/$folder/\1#; s#^\+\+\+ (.*)#+++ b/$folder/\1#" \
      | sed -E "/^diff -ruN /d" || status=$?
  done
} > "$patch_file.new"
[ "$status" -le 1 ] || { echo "update_patch: diff failed"; rm -f "$patch_file.new"; exit 1; }
[ -s "$patch_file.new" ] || { echo "update_patch: $changed holds no change"; rm -f "$patch_file.new"; exit 1; }
mv "$patch_file.new" "$patch_file"
echo "update_patch: wrote $patch_file ($(grep -c '^+++ ' "$patch_file") files)"
