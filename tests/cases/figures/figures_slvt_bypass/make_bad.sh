#!/bin/bash
# Bad input for the layout figures: every cell of the standard library turned
# to its SLVT twin, and the root clock gate renamed so that no flop traces to it.
set -euo pipefail
sed -e 's/_ASAP7_75t_R /_ASAP7_75t_SL /g' -e 's/u_root_gate/u_bypass_gate/g' "$1" > "$2"
