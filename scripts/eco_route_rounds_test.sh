#!/bin/bash
# Self-test of flow/eco_route_rounds.sh on planted router outcomes. A stub openroad stands in for the
# router: it answers the route script with the outcome that ROUNDS_CASE plants and the pin-net script with
# a fixed net. Each case must end as stated, or the test fails.
#   dead_end      every round stops with DRT-1231 on the same pin: round 1 takes its net up, round 2 must fail
#   touched       DRT-1231 on a pin of a touched net: must fail in round 1
#   markers       round 1 ends with markers beside one held net, round 2 routes: must pass in round 2
#   crash         the router crashes without DRT-1231 or markers: must fail in round 1
#   bound         DRT-1231 on another net in every round: must fail after ECO_ROUTE_ROUNDS rounds
set -u -o pipefail
here=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/bin"
cat > "$work/bin/openroad" <<'STUB'
#!/bin/bash
script=${@: -1}
case $script in
  *eco_pin_net.tcl)
    echo "eco pin net: ${ECO_PIN%%/*}_net"
    exit 0 ;;
esac
round=$ECO_ROUTE_ROUND
case $ROUNDS_CASE in
  dead_end) echo "[ERROR DRT-1231] Pin cellA/SE does not have access point"; exit 1 ;;
  touched)  echo "[ERROR DRT-1231] Pin touchedcell/SI does not have access point"; exit 1 ;;
  bound)    echo "[ERROR DRT-1231] Pin cell$round/SE does not have access point"; exit 1 ;;
  crash)    echo "Signal 11 received"; exit 1 ;;
  markers)
    if [ "$round" = 1 ]; then
      echo "heldnet" > "$ECO_RESULTS/eco_route_marker_nets.txt"
      echo "eco route: round 1: 3 violations, 1 held nets named beside them (eco_route_marker_nets.txt)"
      exit 1
    fi
    grep -q '^heldnet round 1 marker$' "$ECO_EXTRA_NETS" || { echo "stub: heldnet not passed on"; exit 1; }
    echo "eco route: round $round: 0 violations"
    echo routed > "$ECO_RESULTS/5_route.odb"
    exit 0 ;;
esac
exit 2
STUB
chmod +x "$work/bin/openroad"

failures=0
expect() {
  local case=$1 want=$2 pattern=$3
  local results=$work/$case
  mkdir -p "$results"
  echo "touchedcell_net" > "$results/eco_nets.txt"
  local out status
  out=$(PATH=$work/bin:$PATH ROUNDS_CASE=$case ECO_RESULTS=$results ECO_LOGS=$results/logs ECO_THREADS=1 \
    ECO_ROUTE_ROUNDS=3 ECO_ROUTE_HOLD=1 "$here/flow/eco_route_rounds.sh" 2>&1)
  status=$?
  if [ $status -ne "$want" ] || ! grep -q "$pattern" <<< "$out"; then
    echo "eco_route_rounds_test: case $case gave exit $status, expected $want with '$pattern'"
    echo "$out" | tail -n 5
    failures=$((failures + 1))
  else
    echo "eco_route_rounds_test: case $case ends as it must (exit $status)"
  fi
}
expect dead_end 1 "an earlier round took up already"
expect touched 1 "is a touched net already routed afresh"
expect markers 0 "routed in round 2"
expect crash 1 "without DRT-1231 or held nets beside markers"
expect bound 1 "no clean route in 3 rounds"
if [ $failures -ne 0 ]; then
  echo "eco_route_rounds_test: $failures cases did not end as they must"
  exit 1
fi
echo "eco_route_rounds_test: all 5 cases end as they must"
