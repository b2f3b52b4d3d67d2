#!/usr/bin/env bash
# Build and run the slot map unit test with Verilator
#
# Usage: tests/unit/run_slot_map.sh [build folder]
#   SLOTS    wheel sizes to test (default "1024 768 1536")
#   THREADS  build threads (default 4)
#   RTL      folder holding the wheel sources (default rtl/ of this checkout)
#   MODELS   kit models to use instead of building build/models/models.v
# Prints PASS or FAIL last and exits nonzero on any failure.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit/slot_map}
sizes=${SLOTS:-"1024 768 1536"}
threads=${THREADS:-4}
rtl=${RTL:-$root/rtl}
models=${MODELS:-$root/build/models/models.v}
failed=0

if [ -z "${MODELS:-}" ]; then
  echo "run_slot_map: building kit models"
  if ! make -C "$root" --no-print-directory models; then
    echo "run_slot_map: FAIL (models)"
    exit 1
  fi
fi

for slots in $sizes; do
  dir="$out/slots_$slots"
  mkdir -p "$dir"
  echo "run_slot_map: building the testbench for SLOTS=$slots in $dir"
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ns/1ps --top-module ecs_slot_map_tb -GSLOTS="$slots" -Mdir "$dir" \
      "$root/tests/unit/ecs_slot_map_tb.sv" \
      "$rtl/ecs_wheel.sv" \
      "$rtl/ecs_slot_map.sv" \
      "$rtl/ecs_sram_256x64.sv" \
      "$rtl/ecs_clock_gate.sv" \
      "$models" > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "run_slot_map: SLOTS=$slots build failed"
    failed=1
    continue
  fi

  echo "run_slot_map: running SLOTS=$slots"
  start=$(date +%s)
  "$dir/Vecs_slot_map_tb" 2>&1 | tee "$dir/run.log" | grep -v "^- "
  status=${PIPESTATUS[0]}
  echo "run_slot_map: SLOTS=$slots simulated in $(( $(date +%s) - start )) s"
  if [ "$status" -ne 0 ] || ! grep -qx "PASS" "$dir/run.log" || grep -q "^FAIL" "$dir/run.log"; then
    echo "run_slot_map: SLOTS=$slots failed"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
