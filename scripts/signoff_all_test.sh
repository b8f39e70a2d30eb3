#!/bin/bash
# Runs scripts/signoff_all.sh (or SIGNOFF_ALL) against a stub make on planted outcomes, and checks which
# steps it calls, their order and overlap, and its exit. The stub logs each call's targets with start and
# end times, sleeps a little, and fails for the targets named in STUB_FAIL.
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
script=$(realpath "${SIGNOFF_ALL:-$root/scripts/signoff_all.sh}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cat > "$work/make" <<'STUB'
#!/bin/bash
targets=""
for a in "$@"; do
  case $a in -*|*=*) ;; *) targets="$targets $a" ;; esac
done
targets=${targets# }
echo "start $targets" >> "$STUB_LOG"
sleep 0.3
echo "end $targets" >> "$STUB_LOG"
for t in $targets; do
  case " $STUB_FAIL " in *" $t "*) exit 2 ;; esac
done
exit 0
STUB
chmod +x "$work/make"
failures=0

# case NAME RELEASE FAIL EXPECTED_EXIT: one planted outcome
run_case() {
  local name=$1 release=$2 fail=$3 expected=$4
  local dir=$work/$name
  mkdir -p "$dir"
  ( cd "$dir" && MAKE="$work/make" RELEASE=$release STUB_LOG="$dir/calls" STUB_FAIL="$fail" \
      bash "$script" > "$dir/out" 2>&1 )
  local rc=$?
  if [ "$rc" -ne "$expected" ]; then
    echo "signoff_all_test: $name: exit $rc, expected $expected"
    failures=$((failures + 1))
  fi
  calls=$dir/calls
}

# line number of a log entry, or 0
at() { grep -n -x "$1" "$calls" | head -n 1 | cut -d: -f1 || true; }

# expect NAME CONDITION TEXT
expect() {
  if ! eval "$2"; then
    echo "signoff_all_test: $1: $3"
    failures=$((failures + 1))
  fi
}

called() { [ -n "$(at "start $1")" ]; }
before() { local a b; a=$(at "$1"); b=$(at "$2"); [ -n "$a" ] && [ -n "$b" ] && [ "$a" -lt "$b" ]; }

# 1. release, everything passes
run_case release-pass 1 "" 0
for t in synth eco-patch eco-prove "final power-sources" base-signoff eco-final handoff eco-handoff \
         eco-checks eco-signoff-run; do
  expect release-pass "called '$t'" "step '$t' was not called"
done
expect release-pass "before 'end final power-sources' 'start base-signoff'" "base sign-off before the layout ended"
expect release-pass "before 'end final power-sources' 'start eco-final'" "ECO layout before the base layout ended"
expect release-pass "before 'end eco-prove' 'start eco-final'" "ECO layout before its proof ended"
expect release-pass "before 'end base-signoff' 'start eco-signoff-run'" "two sign-off runs at once"
expect release-pass "before 'end eco-final' 'start handoff'" "hand-off beside the ECO route"
expect release-pass "before 'end handoff' 'start eco-handoff'" "the two hand-offs at once"
expect release-pass "before 'start handoff' 'end eco-signoff-run'" "hand-off not beside the ECO sign-off run"
expect release-pass "grep -q 'hand-off views of both revisions written and read back' '$work/release-pass/out'" \
  "no hand-off line in the summary"

# 2. no release: the same steps without hand-off
run_case record-pass 0 "" 0
expect record-pass "! called handoff && ! called eco-handoff" "hand-off called without RELEASE=1"
expect record-pass "called eco-signoff-run" "ECO sign-off not called"

# 3. the ECO hand-off fails: the release fails
run_case eco-handoff-fails 1 "eco-handoff" 1

# 4. the base hand-off fails: the release fails, and the ECO hand-off is not made
run_case base-handoff-fails 1 "handoff" 1
expect base-handoff-fails "! called eco-handoff" "ECO hand-off called after the base hand-off failed"

# 5. the base sign-off fails: the ECO revision is still judged, and the whole fails
run_case base-signoff-fails 1 "base-signoff" 1
expect base-signoff-fails "called eco-signoff-run" "ECO sign-off not called after the base failed"

# 6. the ECO layout fails: no ECO sign-off or hand-off, the base hand-off still made, the whole fails
run_case eco-final-fails 1 "eco-final" 1
expect eco-final-fails "! called eco-signoff-run && ! called eco-handoff" "ECO steps called after its layout failed"
expect eco-final-fails "called handoff" "base hand-off not made after the ECO layout failed"

# 7. the base layout fails: nothing after it, the whole fails
run_case base-layout-fails 1 "power-sources" 1
expect base-layout-fails "! called base-signoff && ! called eco-final && ! called handoff" \
  "steps called after the base layout failed"

if [ $failures -ne 0 ]; then
  echo "signoff_all_test: $failures failures"
  exit 1
fi
echo "signoff_all_test: 7 planted outcomes as expected"
