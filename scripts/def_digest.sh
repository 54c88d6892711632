#!/bin/bash
# DEF digest without its header
set -euo pipefail
def=$1
test -s "$def"
grep -v -E '^(#|VERSION |DIVIDERCHAR |BUSBITCHARS |DESIGN |UNITS )' "$def" | sha256sum | cut -d' ' -f1
