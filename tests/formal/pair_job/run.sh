#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh  Pair job proof at the select unit
# ----------------------------------------------------------------------------

# Usage: tests/formal/pair_job/run.sh [OUT_DIR], from the repository root.
# The control invariants are proven first and the value proof takes them as
# assumptions, so both tasks must pass. Any other status fails the run.
set -u
out=${1:-build/formal}
sby_file=tests/formal/pair_job/pair_job.sby
limit=1800

for tool in sby yosys yosys-smtbmc z3 timeout; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "FAIL pair_job: $tool not found"
    exit 1
  fi
done

if [ ! -f "$sby_file" ]; then
  echo "FAIL pair_job: run from the repository root"
  exit 1
fi

mkdir -p "$out"
failures=0

for task in control prove; do
  work=$out/pair_job_$task
  log=$out/pair_job_$task.log
  timeout "$limit" sby -f -d "$work" "$sby_file" "$task" > "$log" 2>&1
  code=$?
  grep -E 'summary: (Elapsed clock|engine_0|successful)|DONE' "$log" | sed 's/^SBY *[0-9:]* //'

  status=$(head -n 1 "$work/status" 2>/dev/null)
  if [ "$code" -eq 0 ] && [ "${status%% *}" = PASS ]; then
    echo "PASS pair_job $task"
  elif [ "$code" -eq 124 ]; then
    echo "FAIL pair_job $task: no result within $limit s (see $log)"
    failures=$((failures + 1))
  else
    echo "FAIL pair_job $task: sby exit $code, status '${status:-none}' (see $log)"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  exit 1
fi
