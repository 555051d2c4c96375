#!/usr/bin/env bash
# Scan shift simulation through every chain of the final netlist
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# A database (4_cts.odb or later) serves as well as a netlist.
design=${1:-build/flow/results/ihp-sg13g2/muriqui_crx/base/6_final.v}
chains=${SCAN_CHAINS:-build/flow/scan_chains.txt}
work=${SCAN_WORK:-build/scr/scan}
bench=${SCAN_TB:-tb}/scan/scan_shift_tb.sv

[ -f "$chains" ] || fail "cannot run, $chains not found"
[ -f "$design" ] || fail "cannot run, $design not found"
[ -f "$bench" ] || fail "cannot run, $bench not found"

# chain lengths
# One line a chain: index, length, first flop, last flop.
declare -A lengths
while read -r line; do
  [[ -z "$line" || "$line" == \#* ]] && continue
  read -r index length first last extra <<< "${line//,/ }"
  [[ "$index" =~ ^[0-7]$ && "$length" =~ ^[1-9][0-9]*$ && -n "$last" && -z "$extra" ]] \
    || fail "cannot run, unparsed line in $chains: $line"
  [ -z "${lengths[$index]:-}" ] || fail "cannot run, chain $index listed twice in $chains"
  lengths[$index]=$length
done < "$chains"
[ ${#lengths[@]} -eq 8 ] || fail "cannot run, $chains lists ${#lengths[@]} of 8 chains"
plusargs=()
for index in "${!lengths[@]}"; do
  plusargs+=("+length$index=${lengths[$index]}")
done

# build
# Verilator settles the clock tree before any flop samples, which Icarus
# with the kit's zero-delay models does not, so bits were lost behind it.
scripts/gate_build.sh "$work" scan_shift_tb "$design" "$bench" || fail "cannot run, no gate-level build"

# shift
timeout 1800 "$work/obj/sim" "${plusargs[@]}" > "$work/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "cannot run, simulation timed out (log $work/sim.log)"
[ $status -eq 0 ] || fail "cannot run, simulation exited with $status (log $work/sim.log)"

# verdict
grep '^scan chain ' "$work/sim.log"
summary=$(grep '^scan checked ' "$work/sim.log") || fail "cannot run, no summary line in $work/sim.log"
pattern='^scan checked 8 chains over ([0-9]+) shifts, failing ([0-9]+)$'
[[ "$summary" =~ $pattern ]] || fail "cannot run, unparsed line: $summary"
shifts=${BASH_REMATCH[1]}
failing=${BASH_REMATCH[2]}
[ "$(grep -c '^scan chain [0-7] length [0-9]* checked [0-9]* mismatches [0-9]* first -\?[0-9]*$' "$work/sim.log")" -eq 8 ] \
  || fail "cannot run, the simulation did not report all 8 chains"

if [ "$failing" -eq 0 ]; then
  echo "SCAN SHIFT PASS: 8 of 8 chains flushed over $shifts shifts ($design)"
else
  fail "$failing of 8 chains lost or changed bits over $shifts shifts ($design)"
fi
