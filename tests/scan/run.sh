#!/usr/bin/env bash
# Scan shift simulation through every chain
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
database=${1:-build/ecs/detail_place.odb}
chain_file=${2:-build/ecs/scan_chains.txt}
out=$root/build/checks/scan
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out"
begin=$(date +%s)

fail() {
  echo "scan: $1"
  echo "FAIL"
  exit 1
}

for input in "$database" "$chain_file"; do
  [ -f "$input" ] || fail "$input not found"
done
echo "scan: database $database, chain order $chain_file"

# Write the netlist from the database
echo "scan: writing the netlist"
SCAN_DB=$database SCAN_NETLIST=$out/ecs_top.v openroad -no_init -no_splash -threads 3 -exit \
  tests/scan/write_netlist.tcl > "$out/netlist.log" 2>&1 || { tail -20 "$out/netlist.log"; fail "netlist not written"; }
grep "^scan:" "$out/netlist.log"

# Build cell models from the kit's Liberty files
echo "scan: reading cell functions from the kit's Liberty files"
libraries=""
for group in AO INVBUF OA SIMPLE SEQ; do
  for flavour in LVT RVT SLVT; do
    library=$(ls "$kit"/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib* 2>/dev/null | head -1)
    [ -n "$library" ] || fail "no $group $flavour library in $kit"
    libraries="$libraries read_liberty -ignore_miss_func -ignore_miss_dir $library;"
  done
done
yosys -q -p "$libraries write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || { tail -20 "$out/cells.log"; fail "cell models not written"; }
echo "scan: $(grep -c '^module' "$out/cells.v") cell models"

# Model the clock gate and the macros by hand
# The kit's memory models corrupt the array on an unknown address, which every shift cycle gives.
cat > "$out/hand_models.v" <<'MODEL'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open_latch;
  always @(CLK or ENA or SE) if (!CLK) open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule
module fakeram_256x64 (output reg [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in,
                       input clk, input ce_in);
  reg [63:0] mem [0:255];
  always @(posedge clk) if (ce_in) begin
    if (we_in) mem[addr_in] <= wd_in;
    rd_out <= mem[addr_in];
  end
endmodule
module fakeram7_256x32 (output reg [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in,
                        input clk, input ce_in);
  reg [31:0] mem [0:255];
  always @(posedge clk) if (ce_in) begin
    if (we_in) mem[addr_in] <= wd_in;
    rd_out <= mem[addr_in];
  end
endmodule
MODEL

# Probe every flop of the chain file
echo "scan: reading the chain order"
tclsh tests/scan/chain_probes.tcl "$chain_file" "$out/scan_chains.vh" || fail "chain order not readable"

# Compile and run in Icarus
echo "scan: compiling with Icarus"
start=$(date +%s)
iverilog -g2012 -I "$out" -o "$out/ecs_scan" -s ecs_scan_tb tests/scan/ecs_scan_tb.sv \
  "$out/ecs_top.v" "$out/cells.v" "$out/hand_models.v" > "$out/build.log" 2>&1 \
  || { grep -v "^$" "$out/build.log" | tail -20; fail "bench not built"; }
echo "scan: compiled in $(( $(date +%s) - start )) s"
echo "scan: simulating"
start=$(date +%s)
vvp -n "$out/ecs_scan" 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
echo "scan: simulated in $(( $(date +%s) - start )) s, $(( $(date +%s) - begin )) s in all"
if [ "$status" -ne 0 ] || ! grep -qx "scan: PASS" "$out/run.log"; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
