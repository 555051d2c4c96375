#!/usr/bin/env bash
# Verilator build of a bench on a gate-level netlist
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/large_functions.sh

fail() {
  echo "GATE BUILD FAIL: $*"
  exit 1
}

# gate_build.sh WORK TOP NETLIST|ODB BENCH... ; TRACE=saif adds SAIF tracing
[ $# -ge 4 ] || fail "usage: scripts/gate_build.sh WORK TOP NETLIST|ODB BENCH..."
work=$1
top=$2
design=$3
shift 3
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

for tool in verilator yosys; do
  command -v $tool > /dev/null || fail "cannot run, $tool not found"
done
[ -d "$kit" ] || fail "cannot run, PDK_ROOT does not hold ihp-sg13g2"
[ -f "$design" ] || fail "cannot run, $design not found"
for bench in "$@"; do
  [ -f "$bench" ] || fail "cannot run, $bench not found"
done
rm -rf "$work"
mkdir -p "$work"

# netlist
# A database is copied before it is read, since the flow may write it again
# meanwhile. Cells without a logic view (fill, decap, bond pads) are left out.
netlist=$work/netlist.v
case "$design" in
  *.odb)
    command -v openroad > /dev/null || fail "cannot run, openroad not found"
    cp "$design" "$work/design.odb"
    cat > "$work/write.tcl" << 'EOF'
read_db $::env(GATE_ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0 || [string match bondpad_* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(GATE_NETLIST)
puts "GATE NETLIST WRITTEN"
EOF
    GATE_ODB=$work/design.odb GATE_NETLIST=$netlist \
      timeout 900 openroad -no_init -no_splash -exit "$work/write.tcl" > "$work/write.log" 2>&1
    grep -q '^GATE NETLIST WRITTEN' "$work/write.log" || fail "cannot run, no netlist from $design (log $work/write.log)"
    ;;
  *.v)
    cp "$design" "$netlist"
    ;;
  *)
    fail "cannot run, $design is neither a netlist nor a database"
    ;;
esac

# cell models
# Standard cells come from their Liberty functions, as in sign-off's gate
# simulation. The clock gate has no function there and has its own model.
timeout 600 yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || fail "cannot run, yosys could not write the cell models (log $work/cells.log)"

# build
# The pads' inout pins on top-level inputs need -Wno-ASSIGNIN. Verilator
# 5.046 stops with an internal error in V3Localize when it traces this
# netlist. Its gate optimization off (-fno-gate) was enough on the placed
# netlist. From the clock tree stage on, it also needs model functions split
# only every 200,000 statements. At 2,000 the error stays, and with no split
# at all the C++ build takes far too long. Large functions take gcc minutes
# each at -Os, so the traced model is compiled without optimization.
# The file that holds the bench's main sequence is compiled at -O0, the
# netlist's files at -Os (scripts/large_functions.sh); the model is
# verilated first for that.
options=()
make_options=()
if [ "${TRACE:-}" = saif ]; then
  options=(--trace-saif --trace-underscore -fno-gate --output-split-cfuncs 200000)
  make_options=("OPT_FAST=-O0" "OPT_SLOW=-O0")
fi
build_start=$SECONDS
timeout 3600 verilator --cc --exe --main --timing "${options[@]}" -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
  -DFUNCTIONAL -j 2 --top-module "$top" -Mdir "$work/obj" -o sim \
  "$@" "$netlist" "$work/cells.v" scripts/sg13g2_slgcp_1.v \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$work/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "cannot run, verilator timed out (log $work/build.log)"
[ $status -eq 0 ] || fail "cannot run, verilator exited with $status (log $work/build.log)"
large_overrides=()
large_function_overrides "$work/obj" "$work/build.log"
make_options+=("${large_overrides[@]}")
left=$((3600 - (SECONDS - build_start)))
[ $left -gt 0 ] || fail "cannot run, verilator took the whole hour (log $work/build.log)"
timeout $left make -C "$work/obj" -f "V$top.mk" -j 4 "${make_options[@]}" sim >> "$work/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "cannot run, model build timed out (log $work/build.log)"
[ $status -eq 0 ] && [ -x "$work/obj/sim" ] || fail "cannot run, model build exited with $status (log $work/build.log)"
echo "build took $((SECONDS - build_start)) s" >> "$work/build.log"
echo "GATE BUILD DONE: $top on $design in $work/obj/sim"
