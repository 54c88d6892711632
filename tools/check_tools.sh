#!/usr/bin/env bash
# Tool presence check
set -euo pipefail

missing=0
for tool in make python3 signoff verilator openroad yosys gatesyn laypnr eqcheck poppy; do
    if command -v "$tool" >/dev/null; then
        echo "tool $tool: $(command -v "$tool")"
    else
        echo "tool $tool: MISSING" >&2
        missing=1
    fi
done
exit $missing
