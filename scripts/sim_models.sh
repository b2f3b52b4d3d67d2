#!/usr/bin/env bash
# Simulation models of kit cells
set -euo pipefail
out=${1:?output folder}
mkdir -p "$out"
kit=$FLOW_HOME/platforms/asap7/verilog

# copy the memory models with plain writes and no timing checks
{
  echo '`timescale 1ns/1ps'
  for ram in fakeram7_256x32 fakeram_256x64; do
    sed -E -e 's/<= *\(wd_in\) *\| *\(mem\[addr_in\]\) *;/<= wd_in;/' -e '/^ *specify/,/^ *endspecify/d' "$kit/$ram.v"
  done

  # write the clock gate as a latch and an AND
  cat <<'MODEL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic open_latch;
  always_latch if (!CLK) open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule
MODEL
} > "$out/models.v.tmp"

# check that the write fix took
if grep -q 'wd_in) | (mem' "$out/models.v.tmp"; then
  echo "sim_models: memory write pattern not replaced" >&2
  exit 1
fi
mv "$out/models.v.tmp" "$out/models.v"
echo "sim_models: wrote $out/models.v"
