#!/usr/bin/env bash
set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
START=$(date +%s)
FOURSTATE_TIMEOUT=${FOURSTATE_TIMEOUT:-100}              # seconds for compile and run together
BENCH=tb/bira_tile_fourstate_tb.sv
BENCH_TOP=bira_tile_fourstate_tb

# A check that finds an unknown exits 1; a missing tool or file, a compile error or a time-out exits 2.
fail() {
  echo "FAIL: $1"
  exit "${2:-1}"
}

remaining() {
  local left=$((FOURSTATE_TIMEOUT - ($(date +%s) - START)))
  echo $((left < 1 ? 1 : left))
}

for tool in iverilog vvp timeout python3 realpath; do
  command -v "$tool" > /dev/null || fail "$tool not found" 2
done

# OVERRIDES
# Each argument is a file whose modules or packages replace the shipped file that holds the same name,
# in its place in the compile order. A file that replaces nothing is compiled after the shipped ones.
OVERRIDES=()
for file in "$@"; do
  [ -f "$file" ] || fail "no file $file" 2
  OVERRIDES+=("$(realpath "$file")")
done

cd "$ROOT" || fail "cannot enter $ROOT" 2
BUILD=${FOURSTATE_DIR:-build/fourstate}
mkdir -p "$BUILD" || fail "cannot create $BUILD" 2
rm -f "$BUILD/$BENCH_TOP.vvp" "$BUILD/compile.log" "$BUILD/run.log"

design_names() {
  sed -n 's/^[[:space:]]*\(module\|package\)[[:space:]]\+\([A-Za-z_][A-Za-z0-9_$]*\).*/\2/p' "$1"
}

FILE_LIST=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list of design.json" 2
INCLUDE_LIST=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))') \
  || fail "cannot read the include folders of design.json" 2
read -r -a SHIPPED <<< "$FILE_LIST"
[ "${#SHIPPED[@]}" -gt 0 ] || fail "design.json lists no files" 2
INCLUDES=()
for folder in $INCLUDE_LIST; do
  INCLUDES+=("-I$folder")
done

SOURCES=()
USED=()
for file in "${SHIPPED[@]}"; do
  [ -f "$file" ] || fail "no file $file" 2
  replacement=$file
  for override in "${OVERRIDES[@]}"; do
    for name in $(design_names "$file"); do
      if design_names "$override" | grep -qx "$name"; then
        replacement=$override
      fi
    done
  done
  if [ "$replacement" != "$file" ]; then
    echo "fourstate: $file replaced by $replacement"
    USED+=("$replacement")
  fi
  if [[ ! " ${SOURCES[*]} " =~ " $replacement " ]]; then
    SOURCES+=("$replacement")
  fi
done
for override in "${OVERRIDES[@]}"; do
  if [[ ! " ${USED[*]} " =~ " $override " ]]; then
    echo "fourstate: $override added"
    SOURCES+=("$override")
  fi
done
[ -f "$BENCH" ] || fail "no file $BENCH" 2

# COMPILE
# Icarus answers every constant part-select in an always_comb with a "sorry" line and makes the block
# sensitive to the whole vector, which changes no result, so those lines are counted and not shown.
timeout "$(remaining)" iverilog -g2012 "${INCLUDES[@]}" -s "$BENCH_TOP" -o "$BUILD/$BENCH_TOP.vvp" "${SOURCES[@]}" "$BENCH" \
  > "$BUILD/compile.log" 2>&1
status=$?
((status == 124)) && fail "iverilog timed out after $FOURSTATE_TIMEOUT s" 2
if ((status != 0)); then
  grep -v "constant selects in always_\* processes" "$BUILD/compile.log" | head -30
  fail "iverilog exit $status, see $BUILD/compile.log" 2
fi
sensitivity=$(grep -c "constant selects in always_\* processes" "$BUILD/compile.log")
grep -v "constant selects in always_\* processes" "$BUILD/compile.log"
if grep -v "constant selects in always_\* processes" "$BUILD/compile.log" | grep -q "sorry:"; then
  fail "iverilog does not support a construct, see $BUILD/compile.log" 2
fi
echo "fourstate: compiled ${#SOURCES[@]} RTL files with $sensitivity widened always_comb sensitivities"

# RUN
# -N makes a $stop end the run with exit 1 instead of waiting for a prompt.
timeout "$(remaining)" vvp -N "$BUILD/$BENCH_TOP.vvp" > "$BUILD/run.log" 2>&1
status=$?
cat "$BUILD/run.log"
((status == 124)) && fail "vvp timed out after $FOURSTATE_TIMEOUT s" 2
grep -q "^FOURSTATE FAIL" "$BUILD/run.log" && fail "unknown value or broken handshake, vvp exit $status"
((status != 0)) && fail "vvp exit $status" 2
grep -q "^\(ERROR\|FATAL\)" "$BUILD/run.log" && fail "vvp reported an error"
grep -q "^FOURSTATE PASS" "$BUILD/run.log" || fail "no PASS line from the bench" 2
echo "PASS: four-state run in $(($(date +%s) - START)) s"
