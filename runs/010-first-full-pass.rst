010: first full pass to GDS and sign-off
========================================

This run took the RTL of run 008 (commit 2e42422, `MF_MULTS` = 5) from
synthesis to a GDS with seal ring and fill in `build/flow`, with the flow of
commits a6d6867 to d4cc5f7, and then ran the whole `signoff run` once on it.
Placement repeated run 008 exactly (+0.027 ns in the flow's own view after
repair, design area 1,336,467 um2).

Scan and clock tree
-------------------

`scripts/scan_stitch.tcl` built eight chains of 791, 791 and six of 790
flops. Chain 0 starts on the 48 `spi_sclk` flops and chains 1 to 7 on the
sample FIFO's `adc_clk` flops, each with one lockup latch where it moves to
`clk`. The tree builder added 1,793 tree cells, and the repair after the tree
put in 626 hold buffers. At the end of the stage, with placement parasitics,
`scripts/clock_tree.tcl` read 2.455 ns of insertion delay from the pad and
1.261 ns of register skew.

Routing
-------

`flow/route_pre.tcl` now gives clock nets Metal4 to TopMetal1, because the
router takes a layer range for all clock nets together. Global routing found
no overflow (Metal2 34.6%, Metal3 29.2%, Metal4 10.8%, Metal5 5.2%). Detailed
routing took 27 minutes on 8 threads, went from 11,210 violations after the
first pass to none, and the antenna repair put in 6 diodes on 3 nets. Ten of
the eleven trunk nets ran on Metal4 and Metal5 under the double-width rule::

   clknet_1_1_0_u_pad_clk_drive_net: 4 pins
     routed: Metal4 895.4 um, Metal5 674.3 um, Metal3 2.9 um
     Metal4: rule clock_trunk, width 2.00x, spacing 2.00x

The eleventh, `clk_core` from the pad's output to its drive buffer, ran
120 um on Metal2 and Metal3. It carries the rule and the clock type, so we
have not found why the router kept it low.

ECO and GDS
-----------

The first ECO stage timed each pass with the extraction rules at nominal
capacitance. It took setup at the slow corner from -0.336 ns to +0.076 ns in
its own view, and hold at the fast corner from -0.062 ns to -0.018 ns at the
port `bp_chan[0]`, which `repair_timing` does not buffer. Two fixes went into the stage on the way. Paths of later passes were
made absolute twice, and a trunk net lost two pins when the router tore it
up next to new cells (DRT-0206), so the trunk nets are now routed again in
every repair. The GDS stage drew Activ fill at 37.9% and the new GatPoly
fill at 15.0%.

Sign-off
--------

The whole `signoff run` on this GDS failed. It passed lock, design, size,
structure, bench, placement, equivalence, grid, parasitics, corners, macros,
constrained, exceptions, sdc, coverage, power, ir, gate simulation (22 runs
on both netlists) and rtl. Mutants stayed open at 25 of 30. These failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off's line
     - Cause and fix
   * - slack
     - setup -0.339 ns, `select_bank[0]` to `trace_state[0]`; recovery
       -0.067 ns into `u_clk_div4.bp_strobe`
     - The ECO timed at nominal capacitance, sign-off at 1.12 times it. The
       recovery path carries four hold cells that the tree stage's
       two-corner repair put in. The ECO now scales the capacitance as
       sign-off does.
   * - electrical
     - 71 slew misses at the slow corner (3.095 ns against 2.507 ns), 5
       capacitance misses, SRAM BIST pins at the typical corner (0.54 ns
       against 0.476 ns)
     - The ECO gained a `repair_design` pass at the typical corner and
       margins of 10%.
   * - antenna
     - two nets that the ECO routed again, ratio 205 and 237
     - The ECO repeats the antenna repair after its detailed route.
   * - routing, lvs
     - VDD to VSS on TopMetal1 at (1167.4, 345.4) um
     - Core stripes on TopMetal1 and TopMetal2 ran over six VSS pad straps
       of the same layer. `flow/grid_trim.tcl` now cuts them back before the
       final database is written.
   * - crossings
     - `read_binary` and `bist_en` listed but not crossing; `read_word`
       not a qualified scheme; `spi_cs_n` unlisted in capture
     - The entries now follow the netlist, with reasons.
   * - clocks
     - port registers of `clk` 0.92 ns from their mean (limit 0.5 ns)
     - The status and AGC registers are clocked at 1.77 ns and the byte
       port's at 3.31 ns. The ECO gained a pass that delays the early
       group's clock.

DRC was still running when these fixes went in. Its first reports show
`Slt.c` on the 54 to 60 um pad straps of TopMetal1 and TopMetal2 (12),
overlapping TopVia2 cuts where the pad straps meet the ring (`TV2.a` 90,
`TV2.b` 86), recommended exit lengths at every pad (`Pad.fR_*`), and Metal2
to Metal5 under 25% in some 800 um windows over the core (`M2Fil.h` 8 and
fewer on the others). Activ and GatPoly density passed.

Our own scripts on this database: the scan shift simulation flushed all
eight chains on `6_final.v`, and the bench's BIST run passed on the same
netlist.
