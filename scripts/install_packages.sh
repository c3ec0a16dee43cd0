#!/usr/bin/env bash
# Package setup
set -euo pipefail

# Install the Debian packages that the checks use
packages="python3 make rsync"
missing=""
for package in $packages; do
    if ! dpkg -s "$package" >/dev/null 2>&1; then
        missing="$missing $package"
    fi
done

if [ -n "$missing" ]; then
    echo "Installing:$missing"
    apt-get update -qq
    apt-get install -y -qq $missing
fi

# Check the tools that come with the machine
for tool in verilator openroad signoff; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "missing tool: $tool" >&2
        exit 1
    fi
done
echo "packages and tools present"
