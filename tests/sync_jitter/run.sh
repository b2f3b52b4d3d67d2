#!/usr/bin/env bash
# Reset tests with late-settling synchronisers
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/checks/sync_jitter}
rtl_dir=${RTL:-$root/rtl}
threads=${THREADS:-2}
mkdir -p "$out"
cd "$root"

# Build the kit models unless they are given
models=${MODELS:-build/models/models.v}
if [ -z "${MODELS:-}" ]; then
  echo "sync_jitter: building kit models"
  if ! make --no-print-directory models; then
    echo "sync_jitter: FAIL (models)"
    exit 1
  fi
fi

# Compile the bench with the jitter model in place of the synchroniser
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
rtl=${rtl//rtl\/ecs_sync.sv/tb\/ecs_sync_jitter.sv}
rtl=${rtl//rtl\//$rtl_dir/}
echo "sync_jitter: compiling the bench with Verilator from $rtl_dir into $out"
start=$(date +%s)
if ! verilator --binary --timing -j "$threads" -Wno-fatal --timescale 1ns/1ps --top-module ecs_tb \
    -Mdir "$out/obj" $rtl $bench_files "$models" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "sync_jitter: FAIL (build, see $out/build.log)"
  exit 1
fi
echo "sync_jitter: compiled in $(( $(date +%s) - start )) s"

# Run both reset tests for each seed, as many at a time as there are threads
run_one() {
  local test=$1 seed=$2
  local log=$out/$test.seed$seed.log
  "$out/obj/Vecs_tb" +test=$test +jitter_seed=$seed +period_ns=1.176 > "$log" 2>&1
  if grep -qx "BENCH PASS" "$log"; then
    echo "sync_jitter: $test seed $seed passed"
  else
    grep -h "^ERROR\|^%Error" "$log" | head -5
    echo "sync_jitter: $test seed $seed failed, see $log"
  fi
}
seeds=${SEEDS:-$(seq 1 60)}
sim_start=$(date +%s)
for seed in $seeds; do
  for test in apb_reset core_reset; do
    rm -f "$out/$test.seed$seed.log"
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do wait -n; done
    run_one $test $seed &
  done
done
wait

# Count the failed runs by their logs
runs=0
failed=0
for seed in $seeds; do
  for test in apb_reset core_reset; do
    runs=$(( runs + 1 ))
    grep -qx "BENCH PASS" "$out/$test.seed$seed.log" 2>/dev/null || failed=$(( failed + 1 ))
  done
done

echo "sync_jitter: $failed of $runs runs failed, simulated in $(( $(date +%s) - sim_start )) s"
if [ "$failed" -ne 0 ] || [ "$runs" -eq 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
