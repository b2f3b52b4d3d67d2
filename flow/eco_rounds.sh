#!/usr/bin/env bash
# ECO rounds on the routed design
#
# Usage: flow/eco_rounds.sh ROUTED.odb ROUTED.spef FINAL.odb ROUNDS
# Environment: the ECO settings of flow/backend.mk, FLOW_VARS, ECS_BUILD, BACKEND_THREADS and
# SET_RC_TCL and RCX_RULES (from FLOW_VARS, for the extraction).
#
# The detailed router routes every net again from its guides, not only the nets that a round
# touched, so a round's repairs are judged on the extraction of the database that it routed.
# Each round starts from the last routed database and its extraction: when the design meets
# ECO_ACCEPT_SETUP and ECO_ACCEPT_HOLD (ps) with no slew, capacitance or fanout violation, that
# database is the result; otherwise the round repairs with the margins of flow/eco.tcl and routes.
# After ROUNDS rounds without an accepted database, the one with the fewest electrical violations
# and then the best worst slack is the result, and the script says so.
set -uo pipefail
routed=$1
spef=$2
final=$3
rounds=$4
work=$(dirname "$final")/eco
logs=$ECS_BUILD/logs
mkdir -p "$work" "$logs"
rm -f "$work"/*

# Read a database's state into the file STATE; fail when it cannot be read
check() {
  local db=$1 parasitics=$2 state=$3 log=$4
  if ! STAGE_IN=$db ECO_SPEF=$parasitics ECO_CHECK_OUT=$state \
      openroad -no_init -no_splash -threads "$BACKEND_THREADS" -exit flow/eco_check.tcl > "$log" 2>&1; then
    tail -20 "$log"
    echo "eco: the check of $db failed, see $log"
    exit 1
  fi
  echo "eco: $db: $(cat "$state")"
}

# Say whether a state meets the acceptance limits
accepted() {
  read -r _ setup _ hold _ slew _ capacitance _ fanout < "$1"
  awk -v s="$setup" -v h="$hold" -v n=$((slew + capacitance + fanout)) \
    -v ms="$ECO_ACCEPT_SETUP" -v mh="$ECO_ACCEPT_HOLD" 'BEGIN { exit !(s >= ms && h >= mh && n == 0) }'
}

# Sort key of a state: electrical violations, then the worse of setup and hold below their limits
score() {
  read -r _ setup _ hold _ slew _ capacitance _ fanout < "$1"
  awk -v s="$setup" -v h="$hold" -v n=$((slew + capacitance + fanout)) \
    -v ms="$ECO_ACCEPT_SETUP" -v mh="$ECO_ACCEPT_HOLD" \
    'BEGIN { a = s - ms; b = h - mh; printf "%d %.1f\n", n, -(a < b ? a : b) }'
}

db=$routed
parasitics=$spef
check "$db" "$parasitics" "$work/round0.state" "$logs/eco_check_0.log"
candidates=("0 $db")
for round in $(seq 1 "$rounds"); do
  if accepted "$work/round$((round - 1)).state"; then
    cp "$db" "$final"
    echo "eco: $db meets setup >= $ECO_ACCEPT_SETUP ps and hold >= $ECO_ACCEPT_HOLD ps with no electrical violation after $((round - 1)) rounds"
    exit 0
  fi
  echo "eco: round $round from $db"
  start=$(date +%s)
  placed=$work/round${round}_placed.odb
  mkdir -p "$logs/eco_round$round"
  if ! STAGE_IN=$db STAGE_OUT=$placed ECO_SPEF=$parasitics \
      openroad -no_init -no_splash -threads "$BACKEND_THREADS" -exit flow/eco.tcl > "$logs/eco_round$round/eco.log" 2>&1; then
    tail -20 "$logs/eco_round$round/eco.log"
    echo "eco: round $round failed, see $logs/eco_round$round/eco.log"
    exit 1
  fi
  grep -h "^eco:" "$logs/eco_round$round/eco.log"
  if [ "$(cat "${placed%.odb}.state")" = done ]; then
    echo "eco: round $round changed nothing"
    break
  fi
  db=$work/round$round.odb
  flow/eco_passes.sh "$placed" "$db" $((ECO_MARKER_ROUNDS + 1)) "$logs/eco_round$round" || exit 1
  parasitics=$work/round$round.spef
  if ! STAGE_IN=$db STAGE_OUT=$parasitics \
      openroad -no_init -no_splash -threads "$BACKEND_THREADS" -exit flow/extract.tcl > "$logs/eco_round$round/extract.log" 2>&1; then
    tail -20 "$logs/eco_round$round/extract.log"
    echo "eco: extraction of round $round failed"
    exit 1
  fi
  check "$db" "$parasitics" "$work/round$round.state" "$logs/eco_check_$round.log"
  candidates+=("$round $db")
  echo "eco: round $round done in $(( $(date +%s) - start )) s"
done

last=${candidates[-1]%% *}
if accepted "$work/round$last.state"; then
  cp "$db" "$final"
  echo "eco: $db meets setup >= $ECO_ACCEPT_SETUP ps and hold >= $ECO_ACCEPT_HOLD ps with no electrical violation after $last rounds"
  exit 0
fi

# Keep the best database that the rounds routed
for entry in "${candidates[@]}"; do
  read -r round path <<< "$entry"
  echo "$(score "$work/round$round.state") $round $path"
done | sort -k1,1n -k2,2n | head -1 > "$work/best"
read -r _ _ round best < "$work/best"
cp "$best" "$final"
echo "eco: no round met setup >= $ECO_ACCEPT_SETUP ps and hold >= $ECO_ACCEPT_HOLD ps with no electrical violation; kept $best ($(cat "$work/round$round.state"))"
