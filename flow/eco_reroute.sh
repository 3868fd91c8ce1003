#!/bin/bash
# ----------------------------------------------------------------------------
# eco_reroute.sh  Routes an ECO round again, one session a route
# ----------------------------------------------------------------------------

# Usage: eco_reroute.sh BUILD LOG
# BUILD is the round's build folder and LOG the round's log path without
# .log. While the round's last route left nets to route again (its
# reports/6_4_eco_reroute.txt above 0), flow/eco_reroute.tcl routes them in a
# new session, up to four sessions; the stage fails if nets are still left.
set -o pipefail
build=$1
log=$2
state=$build/reports/6_4_eco_reroute.txt
openroad_run="openroad -no_init -no_splash -exit -threads $NUM_THREADS"

for try in 1 2 3 4; do
  if [ ! -f "$state" ]; then
    echo "route: $state is missing"
    exit 1
  fi
  pending=$(cat "$state")
  if [ "$pending" = "0" ]; then
    exit 0
  fi
  REROUTE_TRY=$try BUILD_DIR=$build $openroad_run flow/eco_reroute.tcl > "$log.reroute$try.log" 2>&1 \
    || { tail -30 "$log.reroute$try.log"; exit 1; }
  grep -E '^slack:|^route:' "$log.reroute$try.log"
done

pending=$(cat "$state")
if [ "$pending" != "0" ]; then
  echo "route: $pending nets still to route after four new sessions"
  exit 1
fi
