#!/bin/bash
# ----------------------------------------------------------------------------
# timing_gate.sh  Extracted timing of a stage in both modes
# ----------------------------------------------------------------------------

# Usage: timing_gate.sh STAGE. Exits 0 when setup and hold are met at every
# corner in func and shift, 1 when any is missed, 2 when a session fails.
stage=$1
logs=$BUILD_DIR/logs
mkdir -p "$logs"

for mode in func shift; do
  GATE_STAGE=$stage GATE_MODE=$mode \
    openroad -no_init -no_splash -exit -threads "$NUM_THREADS" flow/timing_gate.tcl \
    > "$logs/${stage}_gate_$mode.log" 2>&1 &
done
wait

status=0
for mode in func shift; do
  log=$logs/${stage}_gate_$mode.log
  grep -h '^gate:' "$log"
  if grep -q "^gate: $stage $mode met\$" "$log"; then
    continue
  elif grep -q "^gate: $stage $mode misses" "$log"; then
    status=$(( status > 1 ? status : 1 ))
  else
    echo "gate: $stage $mode session failed"
    tail -20 "$log"
    status=2
  fi
done
exit $status
