#!/usr/bin/env bash
# Whether a clock gate fed an inverted clock can be seen at the tile's ports in the main bench.
#
#   scripts/gate_mutant_ports.sh [FILE INSTANCE]      (default: rtl/bira_domain.sv u_store_gate)
#
# Two scratch copies of the working tree are made under $GATE_PORTS_DIR (default build/gate_ports): one as
# it is and one with the named bira_clock_gate instance's clk input inverted, the mutant of the sign-off
# draw. Both get the same scratch addition to the bench harness, which prints every output port a quarter
# period after each clk edge, and both run the sign-off command's design and bench checks (3 jobs each, side
# by side). The port lines of every bench run are then compared. The repository's files are not changed.
#
# Exit 0: every run printed port lines, and none differs between the copies.
# Exit 1: some port line differs (the mutant is visible at the ports); the first differences are printed.
# Exit 2: the comparison could not be made (a missing tool, copy, edit, log or port line).
set -u -o pipefail

fail() {
  echo "gate_mutant_ports: $1" >&2
  exit 2
}

ROOT=$(cd "$(dirname "$0")/.." && pwd)
FILE=${1:-rtl/bira_domain.sv}
INSTANCE=${2:-u_store_gate}
WORK=${GATE_PORTS_DIR:-$ROOT/build/gate_ports}
JOBS=3

command -v signoff >/dev/null || fail "no signoff command on PATH"
[ -f "$ROOT/$FILE" ] || fail "no $FILE"
cd "$ROOT" || fail "cannot enter $ROOT"

# SCRATCH COPIES
rm -rf "$WORK" || fail "cannot empty $WORK"
for copy in base mutant; do
  mkdir -p "$WORK/$copy" || fail "cannot create $WORK/$copy"
  git ls-files -z --cached --others --exclude-standard | tar --null -cf - -T - | tar -xf - -C "$WORK/$copy" \
    || fail "cannot copy the working tree to $WORK/$copy"
  cat >> "$WORK/$copy/tb/bira_tile_harness.svh" <<'EOF'

  // SCRATCH ADDITION OF scripts/gate_mutant_ports.sh: every output port, a quarter period after each clk edge
  task automatic port_line(string phase);
    $display("PORTS %s %0d %b %b %h %b %b %b %b %b %b %h %b %h", phase, cycle, rtr_req_ready, rtr_rsp_valid,
             rtr_rdata, axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata,
             axi_rresp, scan_out);
  endtask
  always @(posedge clk) begin #(period_ns / 4.0); port_line("H"); end
  always @(negedge clk) begin #(period_ns / 4.0); port_line("L"); end
EOF
done

# MUTANT: the instance's clk input inverted, exactly once
awk -v instance="$INSTANCE" '
  $0 ~ ("bira_clock_gate +" instance " *\\(") { inside = 1 }
  inside && /\.clk *\( *clk *\)/ { sub(/\( *clk *\)/, "(~clk)"); changed++; inside = 0 }
  inside && /\);/ { inside = 0 }
  { print }
  END { if (changed != 1) exit 3 }' "$ROOT/$FILE" > "$WORK/mutant/$FILE" \
  || fail "no single '.clk (clk)' found in bira_clock_gate $INSTANCE of $FILE"
diff -q "$ROOT/$FILE" "$WORK/mutant/$FILE" >/dev/null && fail "the mutant copy of $FILE is unchanged"
echo "gate_mutant_ports: $FILE, $INSTANCE: clk inverted in $WORK/mutant"

# BENCH RUNS
for copy in base mutant; do
  (cd "$WORK/$copy" && signoff run signoff/bira_tile.toml -j $JOBS --only design,bench --out "$WORK/$copy-run" \
     > "$WORK/$copy.log" 2>&1) &
done
wait
grep -q "^PASS  bench" "$WORK/base.log" || fail "the unchanged copy's bench did not pass ($WORK/base.log)"
grep "^PASS\|^FAIL" "$WORK/mutant.log" | sed 's/^/gate_mutant_ports: mutant: /'

# COMPARISON
shopt -s nullglob
logs=("$WORK/base-run/bench/run."*.log)
[ ${#logs[@]} -gt 0 ] || fail "no bench run logs in $WORK/base-run/bench"
different=0
for log in "${logs[@]}"; do
  name=$(basename "$log")
  other="$WORK/mutant-run/bench/$name"
  [ -f "$other" ] || fail "no $name in the mutant copy"
  lines=$(grep -c '^PORTS ' "$log")
  [ "$lines" -gt 0 ] || fail "$name printed no port lines"
  count=$(diff <(grep '^PORTS ' "$log") <(grep '^PORTS ' "$other") | grep -c '^[<>]')
  echo "gate_mutant_ports: $name: $lines port samples, $count differing lines"
  if [ "$count" -gt 0 ]; then
    different=1
    diff <(grep '^PORTS ' "$log") <(grep '^PORTS ' "$other") | head -4 | cut -c1-160
  fi
done
if [ $different -ne 0 ]; then
  echo "gate_mutant_ports: the mutant is visible at the ports"
  exit 1
fi
echo "gate_mutant_ports: no output port differs in any run, sampled twice a cycle"
exit 0
