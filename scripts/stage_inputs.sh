#!/bin/sh
# Stage input stamp

set -eu

if [ $# -lt 1 ]; then
    echo "stage_inputs: usage: $0 STAMP [--set NAME=VALUE]... FILE..." >&2
    exit 2
fi
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
fresh="$stamp.new.$$"
trap 'rm -f "$fresh"' EXIT

# Hash the settings and files
: > "$fresh"
count=0
while [ $# -gt 0 ]; do
    case $1 in
        --set)
            [ $# -ge 2 ] || { echo "stage_inputs: --set needs NAME=VALUE" >&2; exit 2; }
            printf 'set %s\n' "$2" >> "$fresh"
            shift 2
            ;;
        *)
            if [ ! -f "$1" ]; then
                echo "stage_inputs: $stamp: input $1 is missing" >&2
                exit 1
            fi
            sha256sum "$1" >> "$fresh"
            count=$((count + 1))
            shift
            ;;
    esac
done

# Replace the stamp only when it changed
# Its date then moves with the content of the inputs, never with their dates alone.
if [ -f "$stamp" ] && cmp -s "$fresh" "$stamp"; then
    exit 0
fi
mv "$fresh" "$stamp"
echo "stage_inputs: $stamp changed ($count files)"
