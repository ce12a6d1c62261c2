#!/usr/bin/env bash
# Detailed routing of the ECO (flow/eco_route.tcl) with retries. An ECO's detailed_route on a routed block
# can stop with DRT-1231, a pin without an access point, on a net that the ECO did not touch. Each stop's
# pin is added to ECO_RIPUP, so its net loses its wires, and routing starts again from eco_repaired.odb.
# After three stops the fourth attempt routes every signal net again along its global route. A stop for
# any other reason, or a fourth stop, fails the stage.
set -eo pipefail
out=build/apc
logs=$out/logs
openroad="openroad -no_init -no_splash -exit"

ripup=""
for attempt in 1 2 3 4; do
  all=0
  if [ "$attempt" -eq 4 ]; then
    all=1
  fi
  log=$logs/eco_route_$attempt.log
  if ECO_RIPUP="$ripup" ECO_RIPUP_ALL=$all $openroad flow/eco_route.tcl > "$log" 2>&1; then
    grep '^eco:' "$log"
    echo "eco: routed in attempt $attempt"
    exit 0
  fi
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/\1/p' "$log" | head -1)
  if [ -z "$pin" ]; then
    tail -20 "$log"
    echo "eco: attempt $attempt stopped, not with DRT-1231"
    exit 1
  fi
  echo "eco: attempt $attempt stopped with DRT-1231 at $pin"
  ripup="$ripup $pin"
done
echo "eco: routing stopped in four attempts"
exit 1
