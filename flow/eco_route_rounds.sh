#!/bin/bash
# Detailed route of the functional ECO in bounded rounds (flow/eco_functional_route.tcl does one round).
# Every round starts again from the global-route database. A round that stops with DRT-1231 names a pin
# without an access point inside its worker: the pin's net is listed in ECO_RESULTS/eco_route_extra_nets.txt
# and the next round takes its wire off too, so that the router routes it with the touched nets. With held
# nets (ECO_ROUTE_HOLD=1), a round that ends with markers lists the held nets that the router names beside
# them, and the next round routes those again as well. Past ECO_ROUTE_ROUNDS rounds, on any other failure,
# or on a net that an earlier round took up already, the stage fails. Each round keeps its own log, and the
# extra-nets file lists each net with the round and the cause that took it up.
# Usage: ECO_RESULTS=dir ECO_LOGS=dir ECO_THREADS=n [ECO_ROUTE_ROUNDS=n] [ECO_ROUTE_HOLD=0|1]
#        [ECO_CELL_HALO=um] flow/eco_route_rounds.sh
set -u -o pipefail
results=${ECO_RESULTS:?}
logs=${ECO_LOGS:?}
threads=${ECO_THREADS:?}
rounds=${ECO_ROUTE_ROUNDS:-4}
hold=${ECO_ROUTE_HOLD:-0}
halo=${ECO_CELL_HALO:-0.1}
script=$(dirname "$0")/eco_functional_route.tcl
extra=$results/eco_route_extra_nets.txt
mkdir -p "$logs"
: > "$extra"
rm -f "$results/5_route.odb"
for round in $(seq 1 "$rounds"); do
  log=$logs/6_1_eco_route_round$round.log
  markers=$results/eco_route_marker_nets.txt
  rm -f "$markers"
  echo "eco route rounds: round $round of at most $rounds, log $log"
  ECO_RESULTS=$results ECO_EXTRA_NETS=$extra ECO_ROUTE_ROUND=$round ECO_ROUTE_HOLD=$hold ECO_CELL_HALO=$halo \
    openroad -no_init -exit -threads "$threads" "$script" > "$log" 2>&1
  status=$?
  grep -E '^eco route|DRT-1231|\[ERROR [^D]|\[ERROR DRT-[^0]' "$log"
  if [ $status -eq 0 ] && [ -s "$results/5_route.odb" ]; then
    echo "eco route rounds: routed in round $round; nets taken up in earlier rounds: $(wc -l < "$extra")"
    cp "$log" "$logs/6_1_eco_route.log"
    exit 0
  fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
  if [ -z "$pin" ]; then
    # A route that ended with markers beside held nets: those nets are routed again in the next round.
    if grep -q '^eco route: round [0-9]*: [1-9][0-9]* violations' "$log" && [ -s "$markers" ]; then
      while read -r net; do
        if cut -d' ' -f1 "$extra" | grep -qxF "$net"; then
          echo "eco route rounds: round $round: held net $net was taken up before and is held again"
          exit 1
        fi
        echo "$net round $round marker" >> "$extra"
      done < "$markers"
      echo "eco route rounds: round $round: $(wc -l < "$markers") held nets beside markers are routed again in the next round"
      continue
    fi
    echo "eco route rounds: round $round failed (exit $status) without DRT-1231 or held nets beside markers; see $log"
    tail -n 20 "$log"
    exit 1
  fi
  # The net of the pin, from the global-route database that every round starts from
  net=$(ECO_PIN="$pin" ECO_RESULTS=$results openroad -no_init -exit -threads 1 \
    "$(dirname "$0")/eco_pin_net.tcl" 2>&1 | sed -n 's/^eco pin net: //p')
  if [ -z "$net" ]; then
    echo "eco route rounds: round $round: cannot find the net of pin $pin"
    exit 1
  fi
  if grep -qxF "$net" "$results/eco_nets.txt"; then
    echo "eco route rounds: round $round: DRT-1231 on $pin, whose net $net is a touched net already routed afresh"
    exit 1
  fi
  if cut -d' ' -f1 "$extra" | grep -qxF "$net"; then
    echo "eco route rounds: round $round: DRT-1231 on $pin, whose net $net an earlier round took up already"
    exit 1
  fi
  echo "$net round $round pin $pin" >> "$extra"
  echo "eco route rounds: round $round: DRT-1231 on $pin; its net $net is routed afresh in the next round"
done
echo "eco route rounds: no clean route in $rounds rounds; nets named: $(wc -l < "$extra")"
exit 1
