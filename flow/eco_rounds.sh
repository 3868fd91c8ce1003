#!/bin/bash
# ----------------------------------------------------------------------------
# eco_rounds.sh  Routed ECO rounds until extracted timing is met
# ----------------------------------------------------------------------------

# Round 1 is the 6_4_eco stage. Each later round repairs the previous
# round's route on its own extraction, in a folder of its own, while that
# route misses setup or hold in either mode, up to ECO_MAX_ROUNDS in all.
# The later rounds' clock report is left empty and ECO_ROUND tells eco.tcl
# the round, so that they move no clock driver and no leaf. The flow stops when the last round still misses.
set -o pipefail
build=$BUILD_DIR
logs=$build/logs
openroad_run="openroad -no_init -no_splash -exit -threads $NUM_THREADS"

cp "$build/6_4_eco.odb"  "$build/6_4_eco1.odb"
cp "$build/6_4_eco.spef" "$build/6_4_eco1.spef"

round=1
while :; do
  bash flow/timing_gate.sh "6_4_eco$round"
  status=$?
  if [ $status -eq 0 ]; then
    break
  elif [ $status -ne 1 ]; then
    exit 1
  elif [ "$round" -ge "$ECO_MAX_ROUNDS" ]; then
    echo "route: extracted timing still missed after $round ECO rounds"
    exit 1
  fi

  previous=$round
  round=$(( round + 1 ))
  folder=$build/eco$round
  rm -rf "$folder"
  mkdir -p "$folder/reports"
  cp "$build/6_4_eco$previous.odb"  "$folder/6_2_droute.odb"
  cp "$build/6_4_eco$previous.spef" "$folder/6_2_droute.spef"
  : > "$folder/reports/6_2_droute.clock.txt"

  for step in "eco 6_4_eco${round}_func" "eco_route 6_4_eco$round"; do
    set -- $step
    ECO_ROUND=$round BUILD_DIR=$folder $openroad_run flow/$1.tcl > "$logs/$2.log" 2>&1 || { tail -30 "$logs/$2.log"; exit 1; }
    grep -E '^slack:|^route:' "$logs/$2.log"
  done
  BUILD_DIR=$folder bash flow/eco_reroute.sh "$folder" "$logs/6_4_eco$round" || exit 1
  cp "$folder/6_4_eco.odb"  "$build/6_4_eco$round.odb"
  cp "$folder/6_4_eco.spef" "$build/6_4_eco$round.spef"
done

echo "route: extracted timing met after $round ECO rounds"
cp "$build/6_4_eco$round.odb"  "$build/6_4_eco_last.odb"
cp "$build/6_4_eco$round.spef" "$build/6_4_eco_last.spef"
