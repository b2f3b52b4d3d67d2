#!/usr/bin/env bash
# Routing passes of the ECO round
#
# Usage: flow/eco_passes.sh PLACED.odb FINAL.odb PASSES LOG_FOLDER
# Each pass is an OpenROAD session of its own (flow/eco_route.tcl), which ends with
# done, or with markers, a move of new cells or an antenna repair for the next pass.
set -uo pipefail
placed=$1
final=$2
passes=$3
logs=$4
base=${placed%.odb}

# Take the placed round as it is when it had nothing to route
if [ "$(cat "$base.state")" = done ]; then
  cp "$placed" "$final"
  echo "eco: nothing to route, $final written"
  exit 0
fi

input=$placed
for pass in $(seq 1 "$passes"); do
  output=${base}_pass$pass.odb
  echo "eco: routing pass $pass from $input"
  start=$(date +%s)
  if ! STAGE_IN=$input STAGE_OUT=$output ECO_PASS=$pass ECO_CELLS=$base.cells \
      openroad -no_init -no_splash -threads "$BACKEND_THREADS" -exit flow/eco_route.tcl > "$logs/eco_route_$pass.log" 2>&1; then
    tail -20 "$logs/eco_route_$pass.log"
    echo "eco: routing pass $pass failed, see $logs/eco_route_$pass.log"
    exit 1
  fi
  grep -h "^eco:" "$logs/eco_route_$pass.log"
  echo "eco: routing pass $pass done in $(( $(date +%s) - start )) s"
  if [ "$(cat "${output%.odb}.state")" = done ]; then
    cp "$output" "$final"
    exit 0
  fi
  input=$output
done
echo "eco: $(cat "${input%.odb}.state") after $passes routing passes"
exit 1
