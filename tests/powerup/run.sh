#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh  Bench runs from random power-up states
# ----------------------------------------------------------------------------

# Usage: tests/powerup/run.sh OUT_DIR "KIT_MODELS"
set -u
out=$1
kit_model=$2
failed=0
passed=0

# Bench runs and power-up states
runs=(
  "+test=directed"
  "+test=stall +seed=41"
  "+test=core_reset +seed=51"
  "+test=core_reset +seed=52"
  "+test=both_resets +seed=71"
)
starts=(
  "random_1|+verilator+rand+reset+2 +verilator+seed+1"
  "random_2|+verilator+rand+reset+2 +verilator+seed+2"
  "random_3|+verilator+rand+reset+2 +verilator+seed+3"
  "ones|+verilator+rand+reset+1 +verilator+seed+1"
)

# Build
rm -rf "$out"
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ -z "$files" ]; then
  echo "powerup: FAIL, no RTL files in design.json"
  exit 1
fi

# Unique X values leave every variable without an initializer to the
# run-time reset option, so the start is chosen per run without a rebuild
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --Mdir "$out/obj" --top-module mpv_tb -o bench -j 4 \
    models/*.v $kit_model $files tb/mpv_tb.sv tests/powerup/assert_hold.sv > "$out/build.log" 2>&1; then
  echo "powerup: FAIL, the bench did not build (see $out/build.log)"
  exit 1
fi

# Runs
for start in "${starts[@]}"; do
  IFS='|' read -r name options <<< "$start"
  number=0
  for run in "${runs[@]}"; do
    number=$((number + 1))
    log=$out/${name}_$number.log
    echo "$run $options" > "$log.args"
    timeout 120 "$out/obj/bench" $options $run +period_ns=0.9375 > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$log"; then
      echo "PASS $name: $run"
      passed=$((passed + 1))
    else
      echo "FAIL $name: $run, exit status $status (see $log)"
      grep -m 3 '^ERROR\|%Error' "$log" | sed 's/^/  /'
      failed=$((failed + 1))
    fi
  done
done

echo "powerup: $passed passed, $failed failed"
test $failed -eq 0
