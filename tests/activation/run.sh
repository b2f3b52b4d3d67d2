#!/usr/bin/env bash
# Activation bound test
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/checks/activation
rtl_dir=${RTL:-$root/rtl}
threads=${THREADS:-3}
models=${MODELS:-build/models/models.v}
mkdir -p "$out"
cd "$root"

# Build the kit models unless they are given
if [ -z "${MODELS:-}" ]; then
  echo "activation: building kit models"
  if ! make --no-print-directory models; then
    echo "activation: FAIL (models)"
    exit 1
  fi
fi

# Compile the bench with the RTL
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
rtl=${rtl//rtl\//$rtl_dir/}
echo "activation: compiling with Verilator from $rtl_dir into $out"
start=$(date +%s)
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module ecs_activation_tb -Mdir "$out" \
    tests/activation/ecs_activation_tb.sv $rtl "$models" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "activation: FAIL (build, see $out/build.log)"
  exit 1
fi
echo "activation: compiled in $(( $(date +%s) - start )) s"

# Run, passing any plusargs through
echo "activation: simulating"
start=$(date +%s)
"$out/Vecs_activation_tb" "$@" 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
echo "activation: simulated in $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ] || ! grep -qx "activation: PASS" "$out/run.log"; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
