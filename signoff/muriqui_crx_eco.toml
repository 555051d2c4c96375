# Release 1.2: the functional ECO on release 1.0's routed database
# (eco/eco.mk). Beside the files and the design, it differs from
# muriqui_crx.toml in the frozen table that eco/frozen_except.py writes from
# the ECO's swept cells and in the mode files of constraints/eco, which time
# the SPI inputs from the falling edge of spi_sclk and leave spi_cs_n out of
# the SPI frame clear in the test modes. The hand-off view scripts read
# muriqui_crx.toml's tables directly, so the common part is repeated here
# rather than included.
include = ["signoff/muriqui_crx.limits.toml", "eco/frozen.toml"]
design = "eco/design.json"

# The flat chip with ten SRAMs takes several times a block's run.
patience = 4

[files]
synth = "build/eco/flow/results/ihp-sg13g2/muriqui_crx/base/1_2_yosys.v"
odb = "build/eco/flow/results/ihp-sg13g2/muriqui_crx/base/6_final.odb"
gds = "build/eco/flow/results/ihp-sg13g2/muriqui_crx/base/6_final.gds"

# modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/eco/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/eco/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/eco/capture.sdc"]

# corners: the kit's standard-cell Liberty (release 0.1.4, the flow's and the
# ECO passes' library; without lib, sign-off would read the flow platform's
# copy, 0.1.3), each with the pads' Liberty at its own core supply
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# output pads at the board's load
[[timing.macro_pin]]
name = ["u_pad_agc_*/pad", "u_pad_bp_data_*/pad", "u_pad_bp_valid/pad", "u_pad_bp_chan_*/pad",
        "u_pad_bp_sof/pad", "u_pad_bp_eof/pad", "u_pad_bp_strobe/pad", "u_pad_spi_miso/pad",
        "u_pad_stat_*/pad"]
reason = "Every output drives the board's 5 pF, beyond the pad Liberty's limits of 2.1 pF and 1.2 ns but inside its delay tables of 1 to 15 pF; the SDC holds the ports to 6 pF and to 4 ns, or 8 ns for the 4 mA pads of stat_* and agc."

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fe_fifo.write_gray", "u_core.u_fe_fifo.read_gray", "u_core.u_fe_fifo.write_binary",
        "u_core.u_fe_fifo.overflow_toggle"]
reason = "Gray-coded pointers of the sample FIFO and its overflow toggle, one sync_2ff a bit; the top bit of the write pointer's Gray code equals the binary count's, and synthesis keeps only the binary register"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fe_fifo.entry"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.read_toggle", "u_core.u_spi_slave.write_toggle"]
reason = "SPI request toggles into the clk domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.request_address", "u_core.u_spi_slave.request_data"]
reason = "SPI command held until the clk side has seen its toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_regfile.read_word"]
reason = "The read word is loaded once the command has crossed into clk, about eight spi_sclk periods before the SPI side shifts out its first bit (edge 7 against edge 16), and then held until spi_cs_n rises; no select or enable marks it, because the SPI side counts its own edges."

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
reason = "outside pin; its synchronized level gates SPI requests after a chip reset"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_core.u_spi_slave.*"]
modes = ["capture"]
reason = "The SPI frame clear is rst_n and, outside test mode, spi_cs_n. In capture test_mode is held at 1, which masks spi_cs_n at that gate, so the SPI flops are cleared by rst_n alone."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
modes = ["func", "bist"]
reason = "The SPI shift logic has no synchronizer because spi_sclk runs only during a transfer. It is cleared while rst_n is low or spi_cs_n is high and released by the fall of spi_cs_n, which is timed as recovery against spi_sclk."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "chip reset, released through the clk and adc_clk reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode drives every asynchronous reset straight from the pin, bypassing the synchronizers"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "The flow swaps every flop for sg13g2_sdfrbpq_1 and stitches the chains from adc_i[7:0] to bp_data[7:0] after placement. Functional mode holds scan_en and test_mode low."

# Drop is fed only at the twelve core supply pads, two points on each pad's
# strap to the core ring, one on each side of its slit. The points follow
# the die size: they are generated by flow/power_sources.tcl (make
# power-sources) from the placed database of a 2,306 um die and must be
# generated again when the die changes.
[power]
mode = "func"
sources.VDD = [["TopMetal2", 310.25, 1180.00], ["TopMetal2", 310.25, 1210.00], ["TopMetal2", 1679.00, 311.69], ["TopMetal2", 1709.00, 311.69], ["TopMetal2", 597.00, 311.69], ["TopMetal2", 627.00, 311.69], ["TopMetal2", 1679.00, 1994.21], ["TopMetal2", 1709.00, 1994.21], ["TopMetal2", 597.00, 1994.21], ["TopMetal2", 627.00, 1994.21], ["TopMetal2", 1995.71, 1180.00], ["TopMetal2", 1995.71, 1210.00]]
sources.VSS = [["TopMetal2", 327.00, 1679.00], ["TopMetal2", 327.00, 1709.00], ["TopMetal2", 327.00, 597.00], ["TopMetal2", 327.00, 627.00], ["TopMetal1", 1180.00, 328.44], ["TopMetal1", 1210.00, 328.44], ["TopMetal1", 1180.00, 1977.46], ["TopMetal1", 1210.00, 1977.46], ["TopMetal2", 1978.96, 1679.00], ["TopMetal2", 1978.96, 1709.00], ["TopMetal2", 1978.96, 597.00], ["TopMetal2", 1978.96, 627.00]]

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "One sg13g2_dllrq_1 a chain, where the chain changes clock branch, holds the shifted bit for half a cycle so that shift has no hold race between the branches."

# The ECO's own targets. The apply adds 1,747 cells of the new cones, 16 scan
# join repeaters and 78 fanout buffers, sweeps 393 cells and routes 2,602
# nets again (build/eco/edits.txt and the apply's log). The mid-symbol lock
# average shares the lock detector's multiplier, so its operand and step
# logic is made anew. The passes may add a third as many cells again for the
# new cones' timing and hold, and route about half as many nets more.
[[goal]]
figure = "cells_added"
max = 2500

[[goal]]
figure = "cells_removed"
max = 450

[[goal]]
figure = "nets_rerouted"
max = 4000

# The worst of the three relocks in the bench run weak_relock, within the
# one burst at the default timing that the specification allows a relock in
# the bin that last locked (Receiver states and search, Re-acquisition in
# release 1.1).
[[goal]]
figure = "bench_relock_ms"
max = 0.410
