# Sourced by the Verilator builds (scripts/gate_probes.sh, scripts/gate_build.sh).
#
# Verilator inlines every task of the bench into the coroutine of the initial block that calls
# it, so the main sequence becomes one C++ function of about 300,000 lines with the patched
# bench. GCC at verilator's -Os took 42 minutes on it, so a file that holds a function of more
# than 50,000 lines is compiled at -O0, and the rest keeps -Os. Such a file skips the
# precompiled header, which GCC rejects at another optimization level, and includes the header
# itself.
#
# large_function_overrides OBJ_DIR LOG sets large_files to those files of OBJ_DIR, appends to
# the array large_overrides the make arguments that build them at -O0, and notes the files
# in LOG.
large_function_overrides() {
  local object file
  large_files=$(awk 'FNR == 1 { start = 0 } /^[A-Za-z].*\) *\{$/ { start = FNR }
                     /^}$/ && start && FNR - start > 50000 { print FILENAME; nextfile }' "$1"/*.cpp)
  for file in $large_files; do
    object=$(basename "$file" .cpp).o
    large_overrides+=("--eval=$object: OPT_FAST = -O0" "--eval=$object: VK_PCH_I_FAST =")
  done
  echo "compiled at -O0: ${large_files:-none}" >> "$2"
}
