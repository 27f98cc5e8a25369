#!/bin/bash
# Installs the Debian packages that the checks use where the machine lacks them.
set -euo pipefail

missing=()
command -v make >/dev/null || missing+=(make)
command -v tclsh >/dev/null || missing+=(tcl)
command -v patch >/dev/null || missing+=(patch)
python3 -c "import numpy" 2>/dev/null || missing+=(python3-numpy)

if [ ${#missing[@]} -gt 0 ]; then
    apt-get update
    DEBIAN_FRONTEND=noninteractive apt-get install -y "${missing[@]}"
fi

for tool in signoff verilator yosys openroad iverilog klayout; do
    if ! command -v "$tool" >/dev/null; then
        echo "install_tools: $tool is not on PATH; it comes with the chip machine image" >&2
        exit 1
    fi
done
