#!/usr/bin/env bash
# Four-state reset simulation of muriqui_crx in Icarus
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

# Icarus 13 does not elaborate the RTL (output variables on the pads' inout
# ports, an enum assignment in mbist), so the netlist is simulated instead.
netlist=${1:-build/flow/results/ihp-sg13g2/muriqui_crx/base/1_2_yosys.v}
work=${XCHECK_WORK:-build/scr/xcheck}
bench=${XCHECK_TB:-tb}/xcheck/reset_xcheck_tb.sv
source scripts/netlist_sim.sh

[ -f "$bench" ] || fail "cannot run, $bench not found"

# compile
compile_netlist reset_xcheck_tb "$bench" "$netlist" "$work/xcheck.vvp"

# simulate
simulate_netlist 1200 "$work/xcheck.vvp" "$work/sim.log"

# verdict
grep '^unknown ' "$work/sim.log"
summary=$(grep '^xcheck checked ' "$work/sim.log") || fail "cannot run, no summary line in $work/sim.log"
pattern='^xcheck checked ([0-9]+) cycles, unknown in ([0-9]+), outputs ([0-9]+) of 26, strobe edges ([0-9]+)$'
[[ "$summary" =~ $pattern ]] || fail "cannot run, unparsed line: $summary"
cycles=${BASH_REMATCH[1]}
unknown=${BASH_REMATCH[2]}
outputs=${BASH_REMATCH[3]}
strobes=${BASH_REMATCH[4]}
[ "$cycles" -gt 0 ] || fail "cannot run, no cycle checked"

# bp_strobe is clk divided by four, so a live core clock gives a quarter of the cycles.
[ "$strobes" -ge $((cycles / 4 - 1)) ] || fail "core clock not running after reset, $strobes bp_strobe edges in $cycles cycles"

if [ "$outputs" -eq 0 ]; then
  echo "XCHECK PASS: 0 of 26 control outputs unknown over $cycles cycles after reset ($netlist)"
else
  fail "$outputs of 26 control outputs unknown in $unknown of $cycles cycles after reset ($netlist)"
fi
