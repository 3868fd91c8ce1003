#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh  Pair job proof on the reduced queues
# ----------------------------------------------------------------------------

# Usage: tests/formal/pair_job_small/run.sh [OUT_DIR], from the repository root.
# The control, order and shape tasks are one proof in three steps, each
# assuming what the earlier ones proved, so all three must pass. The cover
# task must reach every cover, to show that the proven properties are not
# vacuous. Any other status fails the run.
set -u
out=${1:-build/formal}
sby_file=tests/formal/pair_job_small/pair_job_small.sby
limit=1800

for tool in sby yosys yosys-smtbmc z3 yices-smt2 timeout; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "FAIL pair_job_small: $tool not found"
    exit 1
  fi
done

if [ ! -f "$sby_file" ]; then
  echo "FAIL pair_job_small: run from the repository root"
  exit 1
fi

mkdir -p "$out"
failures=0

for task in control order shape cover; do
  work=$out/pair_job_small_$task
  log=$out/pair_job_small_$task.log
  timeout "$limit" sby -f -d "$work" "$sby_file" "$task" > "$log" 2>&1
  code=$?
  grep -E 'summary: (Elapsed clock|engine_0|successful|counterexample|  failed|  reached)|Assert failed|DONE' "$log" \
    | sed 's/^SBY *[0-9:]* \[[^]]*\] //'

  status=$(head -n 1 "$work/status" 2>/dev/null)
  if [ "$code" -eq 0 ] && [ "${status%% *}" = PASS ]; then
    echo "PASS pair_job_small $task"
  elif [ "$code" -eq 124 ]; then
    echo "FAIL pair_job_small $task: no result within $limit s (see $log)"
    failures=$((failures + 1))
  else
    echo "FAIL pair_job_small $task: sby exit $code, status '${status:-none}' (see $log)"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  exit 1
fi
