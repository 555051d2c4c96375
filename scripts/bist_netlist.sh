#!/usr/bin/env bash
# Memory BIST run of the top-level testbench on the final netlist
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "BIST NETLIST FAIL: $*"
  exit 1
}

# A database (6_final.odb) serves as well as a netlist.
design=${1:-build/flow/results/ihp-sg13g2/muriqui_crx/base/6_final.v}
work=${BIST_WORK:-build/scr/bist}
bench=${BIST_TB:-tb}/muriqui_crx_tb.sv
period_ns=7.142

# BIST_CASES hands the bench another folder of cases. Without it the bench
# reads its own default, tests/cases.
cases=${BIST_CASES:-tests/cases}
plusargs=()
[ -n "${BIST_CASES:-}" ] && plusargs=("+cases=$cases")

[ -f "$design" ] || fail "cannot run, $design not found"
[ -f "$bench" ] || fail "cannot run, $bench not found"
[ -d "$cases" ] || fail "cannot run, $cases not found"

# build
scripts/gate_build.sh "$work" muriqui_crx_tb "$design" "$bench" || fail "cannot run, no gate-level build"

# run from a random start, as sign-off's gate simulation does
timeout 1800 "$work/obj/sim" +verilator+rand+reset+2 +verilator+seed+7 +test=bist +period_ns=$period_ns "${plusargs[@]}" \
  > "$work/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "cannot run, simulation timed out (log $work/sim.log)"
[ $status -eq 0 ] || fail "cannot run, simulation exited with $status (log $work/sim.log)"

# verdict
grep -m 5 'BENCH FAIL' "$work/sim.log"
if [ -n "${BIST_CASES:-}" ]; then
  sed -n 's/^note at [0-9.]* ns: cases from //p' "$work/sim.log" | grep -qxF "$cases" \
    || fail "cannot run, the bench did not take its cases from $cases (log $work/sim.log)"
fi
ends=$(grep '^run bist ends at ' "$work/sim.log") || fail "cannot run, the bist run did not end (log $work/sim.log)"
# Verilator's own report follows the bench's last line.
last=$(grep -v -e '^- ' -e '^ *$' "$work/sim.log" | tail -n 1)
if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$work/sim.log"; then
  echo "BIST NETLIST PASS: bench run test=bist passes, ${ends#run bist } ($design)"
elif grep -q 'BENCH FAIL' "$work/sim.log"; then
  fail "bench run test=bist fails, $(grep -c 'BENCH FAIL' "$work/sim.log") lines of BENCH FAIL (log $work/sim.log, $design)"
else
  fail "cannot run, unparsed last line of $work/sim.log: $last"
fi
