014: longer search pause, shorter clock trunk, port hold in the ECO
====================================================================

This run took the RTL with the longer default search pause (commit
28e6130) through the whole flow (commits ff8d2e1 and 93178bc) and the
whole `signoff run --record` (`build/signoff/full`, 48 minutes on 10 jobs).
Run 013 had left five rows in `signoff/pending`: the output hold of
`bp_chan[0]`, one pin at 304 fF in `capture`, the mutants, the clock
insertion of 3.599 ns with two short root nets partly below Metal4, and idle
power at 16.4% of full load.

Changes
-------

Idle power. `SEARCH_OFF` resets to 0x00A0, a pause of 160 units instead of
96 (commit 28e6130). Run 013's burst of 22.37 mW and pause of 2.85 mW give
about 12.9% at that duty. The specification states the acquisition time that
follows (12.288 ms between visits of one bin, about 12.3 ms at worst), and
the bench's `bist` run checks the first default burst and pause from
`AGC_GAIN` reads. The sign-off bench, coverage (98.7% of lines, 98.1% of
branches) and mutants (25 of 30, the same survivors) were run on that
revision (sign-off's test steps) while the flow ran.

Clock trunk. The trunk's chain of repeaters ended with one at the clock
root, 20 um before the root buffer that `chain_loads` puts there (run 013:
`u_pad_clk_trunk2`, 0.126 ns, on every clock pin). The chain now stops one
hop short of the root (`flow/cts_pre.tcl`).

Port hold. The ECO's hold passes end with a delay cell at the pad of every
port still under the margin (`flow/port_hold.tcl`, shared with
`flow/hold.tcl`). A trial on run 013's database before its last pass took
`bp_chan[0]` from -0.038 to +0.21 ns in the pass's own view.

Capture. One design pass in `capture` follows the functional ones, since
functional mode holds `scan_en` by case analysis and its passes never judge
the nets behind it.

The first ECO attempt stopped in its first setup pass with "invalid command
name NULL": the mend looked nets up by name in the database, which takes no
escaped brackets. It now maps the timer's objects (commit 93178bc), and the
ECO ran again from its first pass.

ECO passes
----------

.. list-table::
   :header-rows: 1

   * - Pass
     - Before, in the pass's own view
     - Repair
   * - 1 setup, `func`, slow
     - -1.345 ns (run 013: -1.996 ns)
     - 16 cells resized; mend: 88 pins over, 31 drivers resized, 11 buffers
   * - 4 hold, `func`, fast
     - -0.189 ns
     - 7 hold buffers; delay cells at the pads of 11 byte port outputs
   * - 5 hold, `shift`, fast
     - -0.248 ns
     - 19 cells
   * - 7 hold, `capture`, fast
     - -0.066 ns
     - 1 hold buffer
   * - 9 setup, `func`, slow
     - -0.130 ns
     - 1 cell resized, 1 driver mended
   * - 10 design, `func`, slow
     - 3 slew and capacitance misses
     - 1 driver resized
   * - 15 hold, `func`, fast
     - +0.023 ns (margin 0.05 ns)
     - 1 hold buffer

The skew pass, hold in `func` and `shift` at the slow corner, hold in
`capture` at the slow corner, the typical design pass, the design pass in
`capture`, the clock-slew pass and the last setup pass found nothing to
repair (setup +0.019 ns in the ECO's view, with the kit's Liberty).

Sign-off
--------

`SIGNOFF FAIL muriqui_crx (not signed off): 27 passed; failed: crossings;
open: mutants`.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 013
     - Run 014
   * - setup, worst mode and corner
     - +0.107 ns
     - +0.196 ns, `u_vcq1.read_data[12]` to `u_mbist.mismatch[7]`, slow
   * - hold, worst mode and corner
     - -0.0065 ns, output `bp_chan[0]`
     - +0.050 ns; output `bp_chan[0]` +0.087 ns at the fast corner
   * - slew and capacitance
     - 1 pin at 304 fF in `capture`
     - pass (37 of 37 items)
   * - port skew of `clk`, slow corner
     - pass
     - 0.397 ns (limit 0.5)
   * - clock-pin slew, typical corner
     - 99 ps
     - 99.5 ps
   * - crossings
     - pass
     - fail on `rst_n` (below)
   * - DRC, LVS, routing, antenna, gatesim, equiv, IR, power, goals
     - pass
     - pass
   * - power, sustained window
     - 50.74 mW
     - 50.95 mW (clock 15.52 mW)
   * - IR drop
     - 0.31%
     - 0.39% (4.66 mV)
   * - mutants
     - 25 of 30
     - 25 of 30 (listed)

Crossings failed on one item: "stage 1 of 2 (u_core.u_adc_reset.stage1) must
feed one flip-flop of its own clock and nothing else, and feeds
scan_lockup_1, u_core.u_adc_reset.stage2". The scan stitch orders each
chain by placement, and on this placement the synchronizer's first stage
ended the `adc_clk` head of chain 1. The last flop of a head feeds the
lockup latch, which is no scan flop and so takes the flop whatever `scan_en`
is. The stitch kept first stages off the end of a chain but not off the end
of a head. It is fixed at the cause (commit cc0a84c): on this run's placed
database the latch of chain 1 then takes `u_adc_reset.stage2`. The fix
changes the clock-tree stage's inputs, and a run from there did not fit
this session, so the row is listed.

Our own scripts
---------------

xcheck, scan-shift, bist-netlist, gate-probes and check-floorplan passed.
The hand-off views were built from this database and every view was read
back (`make views`, `runs/014-views-readback.txt`).

`make clock-tree`: insertion 3.154 ns at `u_regfile.stat_sync` (run 013:
3.599 ns at the ACS decision registers), so the cap of 3.5 ns is met with
0.35 ns to spare. The script still fails on the trunk's layers: the two
nets from the root buffers to the root gates have 35%
(`u_pad_clk_chain0_fan1_net`) and 17% (`u_pad_clk_chain0_net`) of their
wire below Metal4, against a tenth. Read segment by segment on the routed
database before the ECO, most of it lies within a few um of a gate's pin,
since the gates stand side by side at the root; `u_pad_clk_chain0_net`
also drops to Metal2 and Metal3 for about 20 um at 20 to 47 um from any
pin, and `u_pad_clk_drive_net` for 24 um (6%, within its tenth).

The 0.44 ns gained on insertion is more than the trunk repeater's 0.13 ns.
The rest is at the ACS decision registers: in run 013 the tree buffer
that fed their four leaf buffers stood in the channel above a survivor
macro row and its net was routed around the row's end, 1,338 um of wire
where the bounding box's half perimeter is 507 um, which gave the leaves
0.32 ns of slew. On this
placement the registers no longer sit behind that detour; nothing in the
flow prevents it from coming back.

`make em` failed: two Metal1 segments at 1.069 of the 60% share (0.133 mA
in 0.26 um), inside the supply pin of a flop (`u_fbuf0.read_data[23]`) at
the row boundary y = 774.9 um beside the macro `u_fbuf0`. The next item is at
0.725, and every grid stripe, via and pad connection is below the share.
Run 013 passed at 0.722 with its own placement. In the ir check's current
list the path leaves the `VDD` rail at (1846.01, 774.9) um, runs up into a
node inside the flop's supply pin, down into one inside the pin of the tie
cell below, and back to the rail at 1846.475 um, so the script takes the
pin's 0.26 um as the width. In the database the rail there is one
continuous 0.44 um Metal1 shape from 1,175.52 to 1,974.92 um, and 0.133 mA
is far more than the two cells draw. Why the model sends the rail's current
through the pins was not found, so the miss stays listed.

`make idle-power` passed: 13.5% of full load (6.399 of 47.492 mW; run 013:
16.4%). A burst draws 22.78 mW (the demodulator's registers 8.07 mW and its
clock cells 6.13 mW, the trunk 1.52 mW) and a pause 3.12 mW, weighted 32 to
160 units.

Not done
--------

The stages ran as `make gds` on this checkout, followed by the `signoff
run` and our own scripts one by one, not as one `make signoff` from a clean
checkout. The scan stitch fix of commit cc0a84c has not been through the
flow. The worst paths of each mode and corner are in
`runs/014-worst-paths.tsv`, and `runs/014-power.rst` holds the rail
figures (`make rail-report RUN=014`).
