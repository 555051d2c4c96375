# Icarus compile of a netlist with the kit's cell, pad and SRAM models (sourced)

# compile_netlist TOP BENCH NETLIST OUTPUT; needs fail() and work from the caller
compile_netlist() {
  local top=$1 bench=$2 netlist=$3 output=$4
  local kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

  command -v iverilog > /dev/null || fail "cannot run, iverilog not found"
  command -v vvp > /dev/null || fail "cannot run, vvp not found"
  [ -f "$netlist" ] || fail "cannot run, netlist $netlist not found"
  [ -d "$kit" ] || fail "cannot run, PDK_ROOT does not hold ihp-sg13g2"
  mkdir -p "$work"

  iverilog -g2012 -DFUNCTIONAL -s "$top" -o "$output" \
    "$bench" "$netlist" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$work/compile.log" 2>&1 || fail "cannot run, compile errors in $work/compile.log"
}

# simulate_netlist SECONDS VVP LOG [PLUSARGS...]; a time-out or a crash cannot run
simulate_netlist() {
  local seconds=$1 vvp=$2 log=$3
  shift 3

  timeout "$seconds" vvp -n "$vvp" "$@" > "$log" 2>&1
  local status=$?
  [ $status -eq 124 ] && fail "cannot run, simulation timed out (log $log)"
  [ $status -eq 0 ] || fail "cannot run, vvp exited with $status (log $log)"
}
