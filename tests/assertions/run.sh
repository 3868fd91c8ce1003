#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh  Assertions against the surviving mutants
# ----------------------------------------------------------------------------

# Usage: tests/assertions/run.sh OUT_DIR "KIT_MODELS"
# Each case applies an edit to a copy of the RTL, builds the bench with
# Verilator, with a bound checker where the case names one, and runs it.
# 'stop' cases must stop on an assertion; 'pass' cases must end BENCH PASS
# with no assertion in every run.
#
# The queue-write assertions in the RTL stop the two mutants that no port
# shows (ingress index_write, merge push_valid). The select mutant of
# load_right ('!current_pair' stuck at 1) loads the right half at the first
# capture of a pair job whose sibling is on the left, and no such job exists
# while indices strictly increase. The pair-shape checker shows that no
# bench run takes one, and that it stops when the merge gives one.
set -u
out=$1
kit_model=$2
root=$(pwd)
failures=0
all_runs=$(python3 -c 'import json; print("|".join(json.load(open("design.json"))["bench"]["plusargs"]))')

# name, expectation, file, original text, edited text, bench arguments
# (all: every run of the bench), bound checker
cases=(
  "none|pass||||+test=directed|"
  "index_write|stop|rtl/mpv_ingress.sv|(drain_left != 4'd0) \&\& !batch_failed;|(drain_left != 4'd0) \&\& !1'b0;|+test=faults +seed=11|"
  "push_valid|stop|rtl/mpv_merge.sv|push_valid <= decide \&\& !last_level;|push_valid <= decide \&\& !1'b0;|+test=directed|"
  "pair_shape|pass||||all|tests/assertions/pair_shape.sv"
  "pair_shape_fault|stop|rtl/mpv_merge.sv|pair, head_index\[0\]\[0\],|pair, 1'b1,|+test=directed|tests/assertions/pair_shape.sv"
)

# Build and run
for entry in "${cases[@]}"; do
  IFS='|' read -r name expect file original edited arguments checker <<< "$entry"
  copy=$out/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  if [ -n "$file" ]; then
    sed -i "s/$original/$edited/" "$copy/$file"
    if cmp -s "$file" "$copy/$file"; then
      echo "FAIL $name: the edit matched nothing in $file"
      failures=$((failures + 1))
      continue
    fi
  fi

  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s|rtl/|$copy/rtl/|g")
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --Mdir "$copy/obj" --top-module mpv_tb -o bench -j 4 \
      models/*.v $kit_model $files $checker tb/mpv_tb.sv > "$copy/build.log" 2>&1; then
    echo "FAIL $name: the bench did not build (see $copy/build.log)"
    failures=$((failures + 1))
    continue
  fi

  if [ "$arguments" = all ]; then
    IFS='|' read -r -a runs <<< "$all_runs"
  else
    runs=("$arguments")
  fi
  number=0
  for run in "${runs[@]}"; do
    number=$((number + 1))
    log=$copy/run_$number.log
    timeout 120 "$copy/obj/bench" $run +period_ns=0.9375 > "$log" 2>&1
    assertion=$(grep -m1 'Assertion failed\|%Error' "$log")
    if [ "$expect" = pass ]; then
      if [ -z "$assertion" ] && grep -q '^BENCH PASS' "$log"; then
        echo "PASS $name: $run passes"
      else
        echo "FAIL $name: $run does not pass (see $log)"
        failures=$((failures + 1))
      fi
    elif [ -n "$assertion" ]; then
      echo "PASS $name: $run stops on $assertion"
    else
      echo "FAIL $name: $run raises no assertion"
      failures=$((failures + 1))
    fi
  done

  # A checker that saw no pair job proves nothing
  if [ -n "$checker" ] && [ "$expect" = pass ]; then
    pairs=$(cat "$copy"/run_*.log | sed -n 's/^pair_shape: \([0-9]*\) pair jobs taken$/\1/p' | awk '{n += $1} END {print n + 0}')
    reported=$(cat "$copy"/run_*.log | grep -c '^pair_shape: [0-9]* pair jobs taken$')
    if [ "$reported" -ne "${#runs[@]}" ] || [ "$pairs" -eq 0 ]; then
      echo "FAIL $name: $reported of ${#runs[@]} runs report pair jobs, $pairs taken in all"
      failures=$((failures + 1))
    else
      echo "PASS $name: $pairs pair jobs taken over ${#runs[@]} runs, none with its sibling on the left"
    fi
  fi
done

if [ $failures -ne 0 ]; then
  echo "assertions: $failures failed"
  exit 1
fi
echo "assertions: all caught"
