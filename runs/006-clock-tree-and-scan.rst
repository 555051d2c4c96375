006: scan chains and the clock tree
===================================

These runs took the placed database of run 005f (netlist of commit a26cd51,
design area 1,332,390 um2) through the new clock-tree stage: scan stitching
by `scripts/scan_stitch.tcl`, the tree builder, and the repair in
`flow/cts_post.tcl`. They ran in a scratch work folder with the flow's own
settings, because the RTL in the working tree changed while they ran. Unless
stated otherwise the figures are at the slow corner from our own reports
(`flow/report.tcl`, one mode and corner a session, clocks propagated,
placement parasitics). Insertion is `report_clock_latency` at the slow
corner with the 5% late derate, counted from the clock's arrival at the
`clk` port, so it includes the 0.22 ns edge that the board's driver gives
the port.

Scan inputs timed on adc_clk
----------------------------

The first stitch started chains 1 to 6 on a `clk` flop. A scan data pin is
timed even while `scan_en` is low (the Liberty's `SCD` checks have no
condition), so the flow timed each scan input from `adc_i`, 11 ns after
`adc_clk`, into a `clk` flop within one `clk` period::

   [INFO RSZ-0094] Found 262 endpoints with setup violations.
      final |  ...  |   -5.646 |      -33.2 |      -33.2 |      6 | u_core.u_demod.u_mf_decim.stage_i\[21\]$_DF

That run, 006a, then stopped at the end of the stage on an error in the
trunk walk of `flow/cts_post.tcl`, which met a dummy load of the tree
builder (a buffer without an output net) and is fixed. Sign-off's `func`
and `bist` modes would see the same six paths. The stitch now
starts chains 1 to 7 on `adc_clk` flops (the sample FIFO's write side, 33 or
34 a chain) and chain 0 on the 48 `spi_sclk` flops, and each chain changes
branch once, at a lockup latch. In run 006b the six misses were gone and
the repair ended at +0.010 ns in its own view.

Insertion delay
---------------

Run 006b, with the stock tree under the placed gates, reached 4.04 ns. Its
latest register sat behind two clock gates in the ACS units::

   0.688    8.857 ^ u_core.u_gate_acs.u_cell/GCLK (sg13g2_slgcp_1)        slew 0.781, 0.124 pF
   0.367    9.224 ^ clkbuf_0_u_core.clk_acs/X (sg13g2_buf_16)
   ...       (eight sg13g2_buf_16 in the tree of datapath_clk)
  10.654 ^ u_core.u_decoder.u_viterbi_acs.decision_shift[30]$_DFF_PN0_/CLK

The tree builder puts the root of each gated tree at the middle of its
sinks, and `sg13g2_slgcp_1`, the only gate there is, drove the wire to it
from wherever the placer had left the gate. The clk pad had the same
problem with 0.18 pF. The distance between tree buffers was also raised
from 100 to 200 um, since each level of the ACS tree held two buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock drivers
     - Insertion
     - Register skew
   * - 006b
     - as placed
     - 4.04 ns
     - 2.47 ns
   * - 006c
     - root gates in a cluster above the pad, each with a buffer behind it
     - 4.15 ns
     - 2.59 ns
   * - 006d
     - as 006c, and a buffer behind every leaf gate and the pad
     - 3.92 ns
     - 2.37 ns
   * - 006e
     - every gate at the middle of its loads, a buffer behind the pad
     - 4.00 ns
     - 2.45 ns
   * - 006f
     - as 006e, and a buffer behind each root gate
     - 3.47 ns
     - 1.92 ns

Runs 006c to 006e were stopped once their tree was built. In 006c the
demodulator's leaf gate `u_gate_input` took 0.54 ns, in 006d the long run
from the pad cluster to the demodulator cost 0.43 ns in its first buffer,
and in 006e a root gate feeding both its macro tree and its register tree
took 0.77 ns. `flow/cts_pre.tcl` now moves every gate to the middle of its
loads (leaf gates first) and puts a `sg13g2_buf_16` behind each root gate
and behind the pad. The root gates therefore no longer form a cluster at
the pad, and the trunk runs to them across the core. 006f is the first
tree within the limit, with 26 ps to spare before routing.

The tree builder also hung up to sixteen buffers on the root buffer of
small gated trees, against IHP's fanout limit of 8
(`clkbuf_0_u_core.u_demod.u_timing_loop.clk_counter`). `flow/cts_post.tcl`
splits such loads by position under new buffers, seven nets in 006f.

Run 006f after the repair
-------------------------

The scan enable took 1,207 buffers, the tree 1,446 buffers, and the hold
repair 843 delay cells. Design area grew from 1,332,390 to 1,423,448 um2
(58,468 cells).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - `func`
     - -0.059 ns
     - -0.575 ns
     - +3.989 ns
     - -0.480 ns
   * - `bist`
     - -0.059 ns
     - -0.575 ns
     - +3.989 ns
     - -0.480 ns
   * - `shift`
     - +19.727 ns
     - -1.771 ns
     - +24.071 ns
     - -1.034 ns
   * - `capture`
     - +19.727 ns
     - -1.771 ns
     - +24.071 ns
     - -1.034 ns

The hold misses have three causes, none of which the flow's own repair can
see:

- The byte port at the fast corner (-0.39 ns on `bp_data[5]`). With both
  corners loaded, OpenSTA gives the forwarded `bp_strobe` the slow corner's
  latency in the fast-corner check, so the flow read -4.2 ns, could not
  repair it, and stopped (RSZ-0064).
- Scan hops from early to late clock branches at the slow corner, for
  example `u_core.u_fe_fifo.overflow_seen` (clock at 1.59 ns) into
  `decision_shift[53]/SCD` (3.42 ns), -0.58 ns.
- Test mode, which the flow SDC never times: the sample FIFO's registers
  and the SPI flops run on `clk` behind their muxes, about 2 ns after the
  port, while the tester's inputs have no delay (`u_core.u_fe_fifo.sample[22]/D`,
  -1.77 ns, and `rst_n` into the SPI flops' `RESET_B`, -1.33 ns).

They are repaired after global routing, one mode and corner a session
(run 007).
