#!/bin/sh
# ECO patch from a released and an edited copy
# Usage: eco_patch.sh WORK OUT, where WORK/a holds rtl/, model/ and tb/ as
# released and WORK/b the edited copy. File dates are left out of the patch.

set -eu
work=$1
out=$2

# Diff each source folder
: > "$out.new"
for folder in rtl model tb; do
    (cd "$work" && diff -ruN "a/$folder" "b/$folder") >> "$out.new" || [ $? -eq 1 ]
done
sed -E -i 's/^(---|\+\+\+) ([^\t]+)\t.*/\1 \2/' "$out.new"
mv "$out.new" "$out"
echo "eco_patch: wrote $out, $(grep -c '^+++ ' "$out") files"
