#!/usr/bin/env bash
# Debian packages that the checks call, beyond the tools of the machine image.
set -euo pipefail

packages=(make git python3 python3-docutils rsync)
missing=()
for package in "${packages[@]}"; do
    if ! dpkg -s "$package" >/dev/null 2>&1; then
        missing+=("$package")
    fi
done

if [ "${#missing[@]}" -gt 0 ]; then
    apt-get update -qq
    DEBIAN_FRONTEND=noninteractive apt-get install -y -qq --no-install-recommends "${missing[@]}"
fi

for tool in signoff verilator yosys openroad klayout; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
