#!/usr/bin/env bash
# Detailed routing of the ECO with retries, and further ECO rounds on the routed result.
#
# flow/eco.tcl has written eco_repaired.odb. flow/eco_route.tcl routes it into eco.odb, and first
# unroutes the kept nets whose wires would stop the router with DRT-1231, a pin without an access point.
# Should such a stop still occur, its pin is added to ECO_RIPUP, so its net loses its wires, and routing
# starts again from eco_repaired.odb. After three stops the fourth attempt routes every signal net again
# along its global route. A stop for any other reason, or a fourth stop, fails the stage.
#
# The repair judged the nets that it added on placement estimates, so each routed result is extracted
# and judged again by flow/eco.tcl, which repairs what is left, up to three rounds. The third round's routed
# result is extracted and judged once more without repair, and is eco.odb as it stands.
set -eo pipefail
out=build/apc
logs=$out/logs
openroad="openroad -no_init -no_splash -exit"

route_repaired() {
  local round=$1 ripup="" attempt all log pin
  for attempt in 1 2 3 4; do
    all=0
    if [ "$attempt" -eq 4 ]; then
      all=1
    fi
    log=$logs/eco_route_${round}_$attempt.log
    if ECO_RIPUP="$ripup" ECO_RIPUP_ALL=$all $openroad flow/eco_route.tcl > "$log" 2>&1; then
      grep '^eco:' "$log"
      echo "eco: round $round routed in attempt $attempt"
      return 0
    fi
    pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/\1/p' "$log" | head -1)
    if [ -z "$pin" ]; then
      tail -20 "$log"
      echo "eco: round $round attempt $attempt stopped, not with DRT-1231"
      return 1
    fi
    echo "eco: round $round attempt $attempt stopped with DRT-1231 at $pin"
    ripup="$ripup $pin"
  done
  echo "eco: round $round routing stopped in four attempts"
  return 1
}

route_repaired 1
for round in 2 3 4; do
  prev=$out/eco_round$((round - 1)).odb
  mv $out/eco.odb "$prev"
  ODB="$prev" SPEF="${prev%.odb}.spef" $openroad flow/extract.tcl > $logs/eco_extract_$round.log 2>&1 \
    || (tail -20 $logs/eco_extract_$round.log; exit 1)
  judge=0
  if [ "$round" -eq 4 ]; then
    judge=1
  fi
  ECO_IN="$prev" ECO_SPEF="${prev%.odb}.spef" ECO_ROUND=$round ECO_JUDGE=$judge $openroad flow/eco.tcl 2>&1 \
    | tee $logs/eco_$round.log | grep '^eco:\|ERROR'
  if [ "$judge" -eq 1 ]; then
    cp "$prev" $out/eco.odb
    exit 0
  fi
  if [ ! -f $out/eco_repaired.odb ]; then
    echo "eco: round $round found nothing to repair"
    exit 0
  fi
  route_repaired $round
done
