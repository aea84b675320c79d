#!/bin/bash
# ----------------------------------------------------------------------
# edit.sh    Ties the core reset synchronizer's RESETN high
# ----------------------------------------------------------------------

set -euo pipefail
sed -E "/^\s*DFFASRHQN\w* \\\\u_core_reset\./,/\);/ s/\.RESETN\([^)]*\)/.RESETN(1'b1)/" "$1" > "$2"

# Both stages must have been found
[ "$(grep -c "\.RESETN(1'b1)" "$2")" -eq 2 ]
