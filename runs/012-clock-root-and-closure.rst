012: clock root, electrical view, own fill and decoupling
=========================================================

This run took the frozen RTL (commit 2e42422) from synthesis to sign-off
again with the fixes that run 011's misses called for. Synthesis reran
because a comment in the common part of `flow/config.mk` changed; the
netlist's area and the die rule came out as before (711,435 um2 of cells,
the rule's die 2,306 um). The flow is that of commit a472e46, whose ECO
has eleven passes; the commits after it add three ECO passes (section Added
ECO passes).

Clock tree
----------

Diagnosis
~~~~~~~~~

`make idle-power` now breaks the middle window of a search burst down by
part of the clock tree of `clk`. On run 011's final database, with the
kit's Liberty as it then read it:

.. list-table::
   :header-rows: 1

   * - Part
     - Burst power
   * - registers in the demodulator's branch
     - 8.099 mW
   * - clock cells of the demodulator's branch
     - 7.684 mW
   * - logic, pads' core side and other clocks
     - 6.598 mW
   * - clock cells of the trunk (pad to the root gates, and the registers
       on `clk` directly)
     - 1.401 mW
   * - registers on `clk` directly
     - 0.394 mW
   * - branches of the decoder, framer and queues
     - 0.000 mW (stopped)

The decoder's, framer's and queues' branches were already stopped in
search, and the trunk drew 1.4 mW. The cause of the burst's clock power
was the buffers: the tree builder had put `sg13g2_buf_16` at every one of
its 1,458 nodes, and within the demodulator the branches of the filter's
sum and line registers, the Farrow interpolator and the mixer ran at full
rate with them (1.9, 0.6, 0.9 and 0.6 mW).

The port skew of run 011 came from the ECO's skew pass, which aimed at the
latest port register (3.5 ns) while sign-off measures against the mean
arrival of all registers of `clk` (2.68 ns). The same pass put the insertion
at 3.974 ns.

Fixes
~~~~~

- Every clock gate at the clock root, the middle of the core, with a
  buffer behind it and a chain of repeaters to its loads
  (`flow/cts_pre.tcl`); the builder's own levels at the root removed
  (`flow/cts_post.tcl`); `sg13g2_buf_4` leaves and no dummy loads
  (`flow/config.mk`). The trials are in the floorplan document, section
  Clocks.
- The port registers of `clk` brought to the mean arrival in the tree stage
  and in the ECO's skew pass (`flow/port_clock.tcl`).
- The clk pad's net routed on Metal4 by guides of its own
  (`clock_pad_guides` in `flow/route_pre.tcl`): with the clock layer range
  the global router routed it on the pad pin's Metal2 and Metal3, and
  without clocks it took Metal4, on the same database (trials of this run).

After the tree stage, timed with placement parasitics and Metal4's wire
resistance for clocks: insertion 3.193 ns, mean arrival 2.824 ns, port
registers 0.006 to 0.138 ns before the mean, 963 `sg13g2_buf_16` and 495
`sg13g2_buf_4` in the tree, 415 hold buffers from the stage's repair (run
011: 843). One hold cell is left on the reset stem from
`u_core_reset.stage2`, where run 011 had four: those registers now take
their clock from the root as the branches do.

Slew and capacitance
--------------------

For `_152489_/A1` the ECO's view and sign-off's agreed: both read 3.10 ns
from the same extraction (the ECO scales capacitance by 1.12 as sign-off
does) against the same limit (2.507 ns in both Liberty releases).
`repair_design` found the pin from the SPEF but sized its repair on a
Steiner tree with the platform's wire RC: 245 um and 46 fF for a net routed
over 662 um around a macro with 155 fF, so it saw 1.36 ns and left it. No
pass checked slew and capacitance after the last one. The ECO now mends
what `repair_design` leaves, judged by the SPEF (a resized driver keeps its
net's extracted wires; a buffer's nets are estimated again), and design
passes at the slow and typical corners come last. Tried on run 011's
database with sign-off's SPEF: 100 pins over at the slow corner became 26,
all on board-facing pad nets, which sign-off does not count.

The flow times with the kit's standard-cell Liberty (0.1.4), sign-off with
the flow platform's older copy (0.1.3). On run 011's chip the kit's copy
gave 0.05 ns less setup slack at the slow corner and 0.03 ns less hold
slack at the fast one, so the flow's repairs err on the safe side; the
idle-power script now reads sign-off's copy, as the ratio's denominator
does.

Fill and decoupling
-------------------

The metal density misses of run 011 (Metal2 to Metal5 under 25% in 25
windows of 800 um over the core) came from the kit's metal filler, which
keeps 1.5 to 2 um from every wire. `flow/metal_fill.py` fills Metal1 to
Metal5 with the rules' own distances (1 um from the metal on Metal4 and
Metal5, which carry the long wires), up to 40% in every 100 um block, and
checks its own output. On run 011's stream it gave worst windows of 40.1,
29.7, 31.7, 33.3 and 39.0% on Metal1 to Metal5 in 687 s; with 0.42 um on
every layer the kit's density, Metal1, Metal(n) and Metal(n):filler tables
found nothing. The kit's filler keeps TopMetal1 and TopMetal2.

The chip had no decoupling cells, since the kit's decap cells were thought
to break M1.b. On run 011's routed chip the kit's Metal1 deck found no
violation with 67,514 decap cells in the free sites, and sign-off's LVS
passed with them (22 of 22, a trial with `signoff run --only lvs` on a
copy of the configuration that named the trial's database and stream). The
finishing stage now places them (`flow/decap.tcl`), each only where no
routed signal Metal1 comes within 0.18 um of its own: 2,981 pF between VDD
and VSS on run 011's database, against about 685 pF of the chip's own.

Verification
------------

- The model follows the RTL's cycles through loss of lock, drain, return
  to search and relock, and the node-growth trace of `phases` runs through
  three returns to search (28,242 symbols). The first-burst rule is in the
  specification, section Receiver states and search.
- `model/relock_margin.py`: over 18 relocks at 6 dB (seeds 201 to 208) the
  first window that keeps its node setting after a relock reads 2,045 to
  2,533, at least 283 under `NODE_LIMIT` (2,816). The rule is in the
  specification, section on node synchronization; no test failed, so no
  RTL change was made.
- Clock gate probes on all 56 gate cells: no gated clock rises without
  `clk` or `adc_clk`, and the demodulator's clock stands still in a search
  pause. They caught the two mutants that change only clock activity, but
  they reach inside the design, which sign-off's bench may not do, so they
  run as our own check (`make gate-probes`). Sign-off's mutation figure
  stays 25 of 30 (bar 26); the listed reasons are in `signoff/pending`.
- Bench 16 of 16, coverage 98.7% of lines and 98.0% of branches
  (`signoff run --only bench,coverage,mutants`, this session).

Route and ECO
-------------

Global routing had no overflow. The first start of the grid stage stopped
in the port hold pass: two passes at the fast corner named spi_mosi's
delay cell alike (ODB-0440), so the cells are now named by mode as well.
Detailed routing took 27 minutes and left no violation. The ECO's first
start stopped in its first setup pass: with the placement estimate as the
timer's source for changed nets, `repair_timing` failed in the incremental
global route (GRT-0703), so the mend of slew and capacitance now follows
`repair_timing` in the setup pass. Passes 1 to 11, each in its own view
(kit Liberty, extraction with sign-off's scaling):

.. list-table::
   :header-rows: 1

   * - Pass
     - Before
     - Repair
   * - 1 setup, `func`, slow
     - setup -1.996 ns (total -7.929 ns); the traceback state and the
       queues' select nets driven by size-1 gates over long wires
     - 20 resized; mend: 95 pins over, 29 resized, 13 buffers; 100 cells
   * - 2 skew, `func`, slow
     - 25 port registers 2.726 to 2.888 ns, mean 2.850 ns
     - none needed
   * - 3 hold, `func`, slow
     - +0.104 ns
     - none
   * - 4 hold, `func`, fast
     - -0.060 ns
     - 10 hold buffers
   * - 5 hold, `shift`, fast
     - -0.208 ns
     - 13 cells
   * - 6 hold, `shift`, slow
     - +0.094 ns
     - none
   * - 7 hold, `capture`, fast
     - -0.189 ns (total -3.323 ns)
     - 1 hold buffer, 4 cells
   * - 8 hold, `capture`, slow
     - +0.094 ns
     - none
   * - 9 setup, `func`, slow
     - -0.409 ns (total -1.667 ns)
     - 4 resized, 1 buffer; +0.088 ns in its own view
   * - 10 design, `func`, slow
     - 1 pin over
     - 1 resized
   * - 11 design, `func`, typical
     - 1 pin over (a pad net)
     - none

Sign-off of run 012
-------------------

The whole `signoff run` (flow of commit a472e46, `build/signoff/full`, 45
minutes on 10 jobs, `--record`) ended in
SIGNOFF FAIL with 24 checks passed. DRC, the port skew of `clk` and hold in
`capture` now pass; what failed under their pending rows was that the rows
had nothing left to hold.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 011
     - Run 012
   * - setup, `func`, slow corner
     - +0.070 ns
     - -0.273 ns, recovery of `rst_n` into 16 SPI registers (a
       `set_max_delay` path)
   * - hold, worst mode and corner
     - -0.249 ns, `capture` at the fast corner
     - -0.0045 ns, output `bp_chan[0]` at the fast corner
   * - slew and capacitance, slow corner
     - 69 pins over 2.507 ns, 5 over 300 fF
     - 2 SRAM data pins at 0.596 ns against 0.5952 ns, 1 pin at 304 fF
       in `capture`
   * - slew, typical corner
     - 6 SRAM BIST pins
     - none
   * - clock-pin slew, typical corner
     - 139 ps
     - 204 ps at `u_vcq2.read_data[29]` (limit 150 ps), 1 of 6,330 pins
   * - port skew of `clk`, slow corner
     - 1.05 ns
     - within 0.5 ns (pass)
   * - DRC
     - 25 markers, metal density
     - none
   * - LVS, routing, antenna, gatesim, equiv, crossings
     - pass
     - pass, with 69,050 decap cells
   * - IR drop
     - 0.33%
     - 0.31% (3.7 mV)
   * - power, sustained window
     - 56.29 mW (52.84 mW standard cells)
     - 50.75 mW (47.30 mW standard cells; clock 15.3 mW)
   * - mutants
     - 25 of 30
     - 25 of 30 (listed)

Our own scripts on the run 012 database: scan-shift, bist-netlist, xcheck,
gate-probes, check-floorplan (the frozen outline, 52.0% against 52%) and
em (worst 0.722 of the 60% share) passed. `make clock-tree` failed:
insertion 3.601 ns at the ACS decision registers, behind two gates, where
the leaf buffer `sg13g2_buf_4` took 0.474 ns on a slow edge from a long
wire; and two short nets at the clock root (20 and 58 um) ran partly on
Metal2 and Metal3. The pad net `clk_core` now runs 110 um on Metal4 and
Metal5 and 9 um below, at double width and spacing.

Idle power
~~~~~~~~~~

`make idle-power` on run 012's final database, with sign-off's Liberty on
both sides of the ratio:

.. list-table::
   :header-rows: 1

   * - Window
     - Run 011 (kit Liberty in the burst and pause)
     - Run 012
   * - burst start
     - 24.4 mW
     - 22.52 mW
   * - burst
     - 24.4 mW
     - 22.37 mW (demodulator registers 8.06, its clock cells 6.00, logic
       6.33, trunk clock cells 1.30, registers on `clk` directly 0.40)
   * - pause
     - 2.85 mW
     - 2.85 mW (clock 1.71 mW)
   * - average over a burst and a pause
     - 8.248 mW
     - 7.733 mW
   * - full load (sustained window)
     - 52.84 mW
     - 47.30 mW
   * - idle share
     - 15.6%
     - 16.3% (limit 15%)

The smaller clock buffers cut the full load by 10.5% and the burst by 8%:
in search most of the demodulator's registers are clocked as at full load,
while the decoder's, framer's and queues' branches, which the new buffers
cut too, were already stopped. The ratio therefore rose. Within the burst
the demodulator's registers and their clock take 14 of the 22.4 mW. A pause
of 128 units instead of 96 would give 14.3% (printed by the script for
comparison). Reaching 14% needs, besides that, more of the demodulator
gated in search (the filter's sum and first-stage registers run at full
rate in a burst: 0.86 and 0.67 mW of clock cells alone). Both are changes of
the frozen RTL and of the specification, and neither was made in this run.

Added ECO passes
----------------

Three passes were added after the design passes and run on run 012's ECO
result (the recipe's passes 12 to 14): the clock slew pass gave
`u_vcq2.read_data[29]` (205 ps at the typical corner) a `sg13g2_buf_8` of
its own, the setup pass mended the recovery of `rst_n` (-0.361 to +0.049 ns
in its own view, one cell resized), and the hold pass at the fast corner
left the output hold of `bp_chan[0]` (-0.038 ns in its view), which its
repair does not reach. The GDS and sign-off of this result were not run in
this run.

What is next
------------

- GDS and sign-off of the flow with the added passes; a port hold step in
  the ECO for `bp_chan[0]`.
- Insertion: the ACS branch's leaf buffers are `sg13g2_buf_4` on long
  wires; larger leaves on the branches behind two gates, or the ACS leaf
  gates placed nearer their registers, would take the 0.1 ns.
- The two short root nets: a layer range of their own.
- Idle power: the specification decision on the default pause and more
  gating of the demodulator in search, as one RTL change with its bench
  run, mutants and coverage.
