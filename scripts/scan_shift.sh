#!/usr/bin/env bash
set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
START=$(date +%s)
SCAN_TIMEOUT=${SCAN_TIMEOUT:-900}                      # seconds for the whole run

# A chain that does not shift exits 1; a missing tool or file, an unparsed chain list, a build error or
# a time-out exits 2.
fail() {
  echo "FAIL: $1"
  exit "${2:-1}"
}

# Seconds left for the next tool; at least one, so that a late call times out instead of running free.
remaining() {
  local left=$((SCAN_TIMEOUT - ($(date +%s) - START)))
  echo $((left < 1 ? 1 : left))
}

# Exit status of a timed tool, with a time-out told apart
tool_status() {
  if (($1 == 124)); then
    fail "$2 timed out after $(($(date +%s) - START)) s" 2
  fi
  if (($1 != 0)); then
    fail "$2 exited with $1, see $3" 2
  fi
}

for tool in openroad verilator timeout realpath make g++; do
  command -v "$tool" > /dev/null || fail "$tool not found" 2
done

# INPUTS
# The routed database by default, or a database or netlist and its chain list as arguments
RESULTS=$ROOT/build/bira_tile/results/asap7/bira_tile/base
SCAN_DESIGN=${1:-${SCAN_DESIGN:-$RESULTS/6_final.odb}}
[ -f "$SCAN_DESIGN" ] || fail "no file $SCAN_DESIGN" 2
SCAN_CHAINS=${2:-${SCAN_CHAINS:-$(dirname "$SCAN_DESIGN")/scan_chains.txt}}
[ -f "$SCAN_CHAINS" ] || fail "no file $SCAN_CHAINS" 2
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
KIT_MODELS=""
for group in AO OA SIMPLE INVBUF; do
  model=$(ls "$CELLS"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -1)
  [ -n "$model" ] || fail "no ASAP7 $group model in $CELLS" 2
  KIT_MODELS="$KIT_MODELS $model"
done

SCAN_DIR=${SCAN_DIR:-$ROOT/build/scan}
mkdir -p "$SCAN_DIR" || fail "cannot create $SCAN_DIR" 2
SCAN_DIR=$(realpath "$SCAN_DIR")
rm -rf "$SCAN_DIR/obj_dir" "$SCAN_DIR"/*.v "$SCAN_DIR"/*.svh "$SCAN_DIR"/*.log
echo "scan shift: $SCAN_DESIGN with $SCAN_CHAINS${SCAN_FAULT:+, fault $SCAN_FAULT}"
export SCAN_DESIGN=$(realpath "$SCAN_DESIGN") SCAN_CHAINS=$(realpath "$SCAN_CHAINS") SCAN_DIR

# NETLIST AND PROBES
timeout "$(remaining)" openroad -no_init -exit -threads 2 "$ROOT/scripts/scan_shift_prepare.tcl" \
  > "$SCAN_DIR/prepare.log" 2>&1
status=$?
grep "^scan_shift:" "$SCAN_DIR/prepare.log"
if grep -q "^FAIL:" "$SCAN_DIR/prepare.log"; then
  reason=$(grep "^FAIL:" "$SCAN_DIR/prepare.log" | head -1)
  fail "${reason#FAIL: }" $((status == 1 ? 1 : 2))
fi
tool_status $status "netlist preparation" "$SCAN_DIR/prepare.log"
echo "netlist and probes written after $(($(date +%s) - START)) s"

# BUILD
# The kit's sequential models rest on UDP tables, which Verilator does not take, so the scan flops, the
# clock gate and the macros come from the bench's own models.
timeout "$(remaining)" verilator --binary -j 2 --timing --top-module bira_tile_scan_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --Mdir "$SCAN_DIR/obj_dir" -I"$SCAN_DIR" -CFLAGS -O1 \
  "$ROOT/tb/bira_scan_cells.sv" $KIT_MODELS "$SCAN_DIR/bira_tile_scan.v" "$ROOT/tb/bira_tile_scan_tb.sv" \
  > "$SCAN_DIR/build.log" 2>&1
tool_status $? "verilator" "$SCAN_DIR/build.log"
echo "simulation built after $(($(date +%s) - START)) s"

# SHIFT
timeout "$(remaining)" "$SCAN_DIR/obj_dir/Vbira_tile_scan_tb" > "$SCAN_DIR/simulation.log" 2>&1
status=$?
if ((status == 124)); then
  fail "simulation timed out after $(($(date +%s) - START)) s" 2
fi

# Each failing chain is named with its first wrong stage.
while read -r line; do
  echo "$line"
  if [[ $line =~ ^chain\ +([0-9]+):.*from\ stage\ ([0-9]+):\ FAIL$ ]]; then
    chain=${BASH_REMATCH[1]}
    stage=${BASH_REMATCH[2]}
    flop=$(awk -v chain="$chain" -v stage="$stage" \
      '/^chain / { current = $2; index_ = -1; next } current == chain && ++index_ == stage { print $1; exit }' \
      "$SCAN_CHAINS")
    echo "  first wrong stage: $flop"
  fi
done < <(grep "^chain " "$SCAN_DIR/simulation.log")

passed=$(grep -c "^chain .*: PASS$" "$SCAN_DIR/simulation.log")
failed=$(grep -c "^chain .*: FAIL$" "$SCAN_DIR/simulation.log")
if ((failed > 0)); then
  fail "$failed of 16 chains do not shift, $(($(date +%s) - START)) s"
fi
if ((status != 0 || passed != 16)); then
  tail -5 "$SCAN_DIR/simulation.log"
  fail "simulation exited with $status after $passed passing chains, see $SCAN_DIR/simulation.log" 2
fi
echo "PASS: all 16 chains shift, $(grep -o "[0-9]* shifts" "$SCAN_DIR/simulation.log" | head -1)" \
  "with every stage in place, $(($(date +%s) - START)) s"
