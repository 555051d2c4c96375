#!/usr/bin/env bash
# Clock gate probes: the top-level bench on the RTL with a probe bound to every clock gate cell
#
# Sign-off's bench may not reach inside the design, so the checks on the gated clocks run here:
# every gate's output rises only with a rising edge of clk or adc_clk, and the demodulator's
# clock stands still in a search pause (bist), as the specification requires. Each run must
# pass and report every gate of the RTL probed.
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/large_functions.sh

fail() {
  echo "GATE PROBES FAIL: $*"
  exit 1
}

# PROBE_RTL names another folder of RTL in place of rtl/, to show the check
# failing or to probe a patched copy. PROBE_TB and PROBE_CASES do the same for
# the testbench folder and the cases, which are otherwise tb/ and the bench's
# default, tests/cases.
rtl=${PROBE_RTL:-rtl}
work=${PROBE_WORK:-build/scr/probes}
bench=${PROBE_TB:-tb}
cases=${PROBE_CASES:-}
plusargs=()
[ -n "$cases" ] && plusargs=("+cases=$cases")
period_ns=7.142
runs="bist workload relock"

command -v verilator > /dev/null || fail "cannot run, verilator not found"
[ -d "$rtl" ] || fail "cannot run, $rtl not found"
for file in "$bench/muriqui_crx_tb.sv" "$bench/probes/gate_probe.sv"; do
  [ -f "$file" ] || fail "cannot run, $file not found"
done
[ -z "$cases" ] || [ -d "$cases" ] || fail "cannot run, $cases not found"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  || fail "cannot run, design.json unreadable"
sources=()
for file in $files; do
  source_file="$rtl/${file#rtl/}"
  [ -f "$source_file" ] || fail "cannot run, $source_file not found"
  sources+=("$source_file")
done
# places in the RTL that instantiate a clock gate; generate loops make more instances
gates=$(grep -h -c '^ *clock_gate ' "${sources[@]}" | awk '{ sum += $1 } END { print sum + 0 }')
[ "$gates" -gt 0 ] || fail "cannot run, no clock_gate instance in $rtl"

# build, with the kit's models of the cells that the RTL instantiates (pads, SRAMs, clock
# muxes) as scripts/gate_build.sh takes them
kit=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref
[ -d "$kit" ] || fail "cannot run, PDK_ROOT does not hold ihp-sg13g2"
command -v yosys > /dev/null || fail "cannot run, yosys not found"
rm -rf "$work"
mkdir -p "$work"
timeout 600 yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || fail "cannot run, yosys could not write the cell models (log $work/cells.log)"
build_start=$SECONDS
timeout 600 verilator --cc --exe --main --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -DFUNCTIONAL \
  --top-module muriqui_crx_tb -Mdir "$work/obj" -o sim "$bench/muriqui_crx_tb.sv" "$bench/probes/gate_probe.sv" \
  "${sources[@]}" "$work/cells.v" scripts/sg13g2_slgcp_1.v "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "cannot run, verilator timed out (log $work/build.log)"
[ $status -eq 0 ] || fail "cannot run, verilator exited with $status (log $work/build.log)"

# the file that holds the bench's main sequence at -O0 (scripts/large_functions.sh)
large_overrides=()
large_function_overrides "$work/obj" "$work/build.log"
timeout $((1800 - (SECONDS - build_start))) make -C "$work/obj" -f Vmuriqui_crx_tb.mk -j 4 "${large_overrides[@]}" sim \
  >> "$work/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "cannot run, model build timed out (log $work/build.log)"
[ $status -eq 0 ] && [ -x "$work/obj/sim" ] || fail "cannot run, model build exited with $status (log $work/build.log)"
echo "build took $((SECONDS - build_start)) s" >> "$work/build.log"

# runs side by side
pids=()
for run in $runs; do
  timeout 1200 "$work/obj/sim" +test=$run +period_ns=$period_ns "${plusargs[@]}" > "$work/$run.log" 2>&1 &
  pids+=($!)
done
index=0
for run in $runs; do
  wait "${pids[$index]}"
  status=$?
  index=$((index + 1))
  [ $status -eq 124 ] && fail "cannot run, run $run timed out (log $work/$run.log)"
  [ $status -eq 0 ] || fail "cannot run, run $run exited with $status (log $work/$run.log)"
done

# verdict
misses=()
summary=()
for run in $runs; do
  log="$work/$run.log"
  probed=$(sed -n 's/^note at [0-9.]* ns: \([0-9]*\) clock gate cells probed$/\1/p' "$log")
  [ -n "$probed" ] || fail "cannot run, run $run printed no probe count (log $log)"
  if [ -n "$cases" ]; then
    sed -n 's/^note at [0-9.]* ns: cases from //p' "$log" | grep -qxF "$cases" \
      || fail "cannot run, run $run did not take its cases from $cases (log $log)"
  fi
  last=$(grep -v -e '^- ' -e '^ *$' "$log" | tail -n 1)
  if grep -q 'BENCH FAIL' "$log"; then
    grep -m 3 'BENCH FAIL' "$log"
    misses+=("$run fails")
  elif [ "$last" != "BENCH PASS" ]; then
    fail "cannot run, unparsed last line of $log: $last"
  fi
  # Each run counts the gate cells it probed, every generate copy once.
  if [ "$probed" -lt "$gates" ]; then
    misses+=("$run probed $probed gate cells, fewer than the $gates places that instantiate one")
  fi
  summary+=("$run $probed gates")
done
if [ ${#misses[@]} -gt 0 ]; then
  fail "$(IFS=';'; echo "${misses[*]}") ($rtl)"
fi
echo "GATE PROBES PASS: $(IFS=,; echo "${summary[*]}") probed, every run passes ($rtl)"
