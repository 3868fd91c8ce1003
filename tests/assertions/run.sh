#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh  Queue-write assertions against the two surviving mutants
# ----------------------------------------------------------------------------

# Usage: tests/assertions/run.sh OUT_DIR KIT_SEQ_MODEL
# Each mutant is applied to a copy of the RTL, the bench is built with
# Verilator, and the named run must stop on an assertion. The unchanged RTL
# must pass the same runs.
set -u
out=$1
kit_model=$2
root=$(pwd)
failures=0

# name, file, original text, mutated text, bench arguments
mutants=(
  "none||||+test=directed"
  "index_write|rtl/mpv_ingress.sv|(drain_left != 4'd0) \&\& !batch_failed;|(drain_left != 4'd0) \&\& !1'b0;|+test=faults +seed=11"
  "push_valid|rtl/mpv_merge.sv|push_valid <= decide \&\& !last_level;|push_valid <= decide \&\& !1'b0;|+test=directed"
)

# Build and run
for entry in "${mutants[@]}"; do
  IFS='|' read -r name file original mutated arguments <<< "$entry"
  copy=$out/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  if [ -n "$file" ]; then
    sed -i "s/$original/$mutated/" "$copy/$file"
    if cmp -s "$file" "$copy/$file"; then
      echo "FAIL $name: the mutation matched nothing in $file"
      failures=$((failures + 1))
      continue
    fi
  fi

  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s|rtl/|$copy/rtl/|g")
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --Mdir "$copy/obj" --top-module mpv_tb -o bench -j 4 \
      models/*.v "$kit_model" $files tb/mpv_tb.sv > "$copy/build.log" 2>&1; then
    echo "FAIL $name: the bench did not build (see $copy/build.log)"
    failures=$((failures + 1))
    continue
  fi
  timeout 120 "$copy/obj/bench" $arguments +period_ns=0.9375 > "$copy/run.log" 2>&1
  assertion=$(grep -m1 'Assertion failed' "$copy/run.log")
  if [ "$name" = none ]; then
    if [ -z "$assertion" ] && grep -q '^BENCH PASS' "$copy/run.log"; then
      echo "PASS $name: $arguments passes"
    else
      echo "FAIL $name: $arguments does not pass on the unchanged RTL"
      failures=$((failures + 1))
    fi
  elif [ -n "$assertion" ]; then
    echo "PASS $name: $arguments stops on $assertion"
  else
    echo "FAIL $name: $arguments raises no assertion"
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "assertions: $failures failed"
  exit 1
fi
echo "assertions: all caught"
