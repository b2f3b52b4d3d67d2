#!/usr/bin/env bash
# Port timing and ordering test
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/checks/ports}
rtl_dir=${RTL:-$root/rtl}
threads=${THREADS:-2}
models=${MODELS:-$root/build/models/models.v}
cases=${CASES:-first loss lossfrac order setup stop stopread}
mkdir -p "$out"
cd "$root"

# Build the kit models unless they are given
if [ -z "${MODELS:-}" ]; then
  echo "ports: building kit models"
  if ! make --no-print-directory models; then
    echo "ports: FAIL (models)"
    exit 1
  fi
fi

# Compile the bench with the RTL, unless the binary was built from sources of the same content
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
rtl=${rtl//rtl\//$rtl_dir/}
binary=$out/Vecs_ports_tb
sources=$(cat tests/ports/ecs_ports_tb.sv $rtl "$models" | sha256sum | cut -d' ' -f1)
stale=1
if [ -x "$binary" ] && [ "$(cat "$out/sources" 2>/dev/null)" = "$sources" ]; then
  stale=0
fi
if [ "$stale" -eq 1 ]; then
  echo "ports: compiling with Verilator from $rtl_dir into $out"
  start=$(date +%s)
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ns/1ps --top-module ecs_ports_tb -Mdir "$out" \
      tests/ports/ecs_ports_tb.sv $rtl "$models" > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "ports: FAIL (build, see $out/build.log)"
    exit 1
  fi
  echo "$sources" > "$out/sources"
  echo "ports: compiled in $(( $(date +%s) - start )) s"
else
  echo "ports: reusing $binary"
fi

# Run every case, passing any plusargs through
failed=""
for name in $cases; do
  echo "ports: simulating case $name"
  start=$(date +%s)
  "$binary" +case="$name" "$@" 2>&1 | tee "$out/$name.log"
  status=${PIPESTATUS[0]}
  echo "ports: case $name simulated in $(( $(date +%s) - start )) s"
  if [ "$status" -ne 0 ] || ! grep -qx "ports: $name: PASS" "$out/$name.log"; then
    failed="$failed $name"
  fi
done
if [ -n "$failed" ]; then
  echo "ports: failed:$failed"
  echo "FAIL"
  exit 1
fi
echo "PASS"
