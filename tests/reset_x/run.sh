#!/usr/bin/env bash
# Four-state reset simulation in Icarus
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/reset_x
mkdir -p "$out"
models=${MODELS:-build/models/models.v}
[ -n "${MODELS:-}" ] || make -s models
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# take the RTL from another folder, to try the check on a changed copy
if [ -n "${RTL:-}" ]; then
  rtl=$(echo "$rtl" | sed "s|rtl/|$RTL/|g")
fi

echo "reset_x: compiling RTL with Icarus"
iverilog -g2012 -o "$out/ecs_reset_x" -s ecs_reset_x_tb tests/reset_x/ecs_reset_x_tb.sv $rtl "$models"

echo "reset_x: simulating"
vvp -n "$out/ecs_reset_x" | tee "$out/reset_x.log"
grep -q '^reset_x: PASS$' "$out/reset_x.log"
