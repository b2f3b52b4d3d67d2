#!/usr/bin/env bash
# Tag rule test of the finish-time pipeline
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/checks/tags}
rtl=${RTL:-$root/rtl}
models=${MODELS:-$root/build/models/models.v}
mkdir -p "$out"
cd "$root"

# Build the kit models unless a copy is given
if [ -z "${MODELS:-}" ]; then
  echo "tags: building kit models"
  if ! make --no-print-directory models; then
    echo "tags: FAIL (models)"
    exit 1
  fi
fi

# Compile the pipeline, its flow banks and the bench
echo "tags: compiling with Icarus from $rtl"
if ! iverilog -g2012 -o "$out/ecs_tags" -s ecs_tags_tb tests/tags/ecs_tags_tb.sv \
    "$rtl/ecs_finish_pipe.sv" "$rtl/ecs_flow_bank.sv" "$rtl/ecs_sram_256x32.sv" \
    "$rtl/ecs_sram_256x64.sv" "$rtl/ecs_clock_gate.sv" "$models" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "tags: FAIL (build, see $out/build.log)"
  exit 1
fi

# Run, passing any plusargs through
echo "tags: simulating"
start=$(date +%s)
vvp -n "$out/ecs_tags" "$@" 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
echo "tags: simulated in $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ] || ! grep -qx "tags: PASS" "$out/run.log"; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
