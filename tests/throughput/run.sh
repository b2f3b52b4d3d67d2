#!/usr/bin/env bash
# Sustained throughput runs of the testbench
#
# Usage: tests/throughput/run.sh [build folder]
#   RTL      folder holding the design sources (default rtl/ of this checkout)
#   MODELS   kit models to use instead of building build/models/models.v
#   BENCH    a bench binary built from tb/ecs_tb.sv, to use instead of building one
#   THREADS  build threads (default 2)
#   ARGS     plusargs added to every run, such as +cases= for a patched copy's figures
# Prints the FIGURE lines of each run, then PASS or FAIL, and exits nonzero on any failure.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/checks/throughput}
rtl_dir=${RTL:-$root/rtl}
threads=${THREADS:-2}
mkdir -p "$out"
cd "$root"

# Build the bench unless one is given
bench=${BENCH:-}
if [ -z "$bench" ]; then
  models=${MODELS:-build/models/models.v}
  if [ -z "${MODELS:-}" ]; then
    echo "throughput: building kit models"
    if ! make --no-print-directory models; then
      echo "throughput: FAIL (models)"
      exit 1
    fi
  fi
  rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
  rtl=${rtl//rtl\//$rtl_dir/}
  echo "throughput: compiling the bench with Verilator from $rtl_dir into $out"
  start=$(date +%s)
  if ! verilator --binary --timing -j "$threads" -Wno-fatal --timescale 1ns/1ps --top-module ecs_tb \
      -Mdir "$out/obj" $rtl tb/ecs_tb.sv "$models" > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "throughput: FAIL (build, see $out/build.log)"
    exit 1
  fi
  echo "throughput: compiled in $(( $(date +%s) - start )) s"
  bench=$out/obj/Vecs_tb
fi

# Run each case, with its progress on the screen
failed=0
for run in "blocked:+test=blocked" "retries:+test=retries" "bank_order:+test=workload +order=bank"; do
  name=${run%%:*}
  args=${run#*:}
  echo "throughput: $name ($args)"
  start=$(date +%s)
  "$bench" $args ${ARGS:-} +period_ns=1.176 2>&1 | grep -v "^- " | tee "$out/$name.log"
  echo "throughput: $name simulated in $(( $(date +%s) - start )) s"
  if ! grep -qx "BENCH PASS" "$out/$name.log"; then
    echo "throughput: $name failed"
    failed=1
  fi
done

# Collect the figures
echo "throughput: figures"
grep -h "^FIGURE" "$out/blocked.log" "$out/retries.log" "$out/bank_order.log"
if [ "$failed" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
