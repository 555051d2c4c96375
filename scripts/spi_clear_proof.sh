#!/usr/bin/env bash
# Proof behind the test modes' false path from spi_cs_n to the SPI frame
# clear (constraints/eco/tester.sdc): with test_mode at 1 the clear of
# spi_slave equals rst_n for every value of spi_cs_n. The sign-off's
# equivalence check carries the result from the RTL to the netlist.
set -euo pipefail
rtl=${1:?usage: spi_clear_proof.sh RTL_FOLDER}
[ -f "$rtl/spi_slave.sv" ] || { echo "SPI CLEAR PROOF FAIL: no $rtl/spi_slave.sv"; exit 1; }

log=$(mktemp)
trap 'rm -f "$log"' EXIT
if ! yosys -p "read_slang $rtl/spi_slave.sv --top spi_slave; proc; setattr -set keep 1 w:frame_rst_n; \
    delete t:\$*ff*; opt_clean; sat -set test_mode 1 -prove frame_rst_n rst_n -verify -show-inputs" > "$log" 2>&1; then
  cat "$log"
  echo "SPI CLEAR PROOF FAIL: frame_rst_n differs from rst_n with test_mode at 1, or the proof did not run"
  exit 1
fi
grep -q "SUCCESS!" "$log" || { cat "$log"; echo "SPI CLEAR PROOF FAIL: no proof result in the log"; exit 1; }
echo "SPI CLEAR PROOF PASS: with test_mode at 1 the SPI frame clear is rst_n alone"
