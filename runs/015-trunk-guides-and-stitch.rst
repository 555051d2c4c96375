015: scan stitch fix, clock trunk guides, own checks at the pins
=================================================================

This run took run 014's placed database (RTL of commit 28e6130, unchanged
since) from the clock-tree stage through routing, the ECO and the GDS with
the flow of commits cc0a84c (scan stitch) and 16d5634 (trunk guides), and
ran the whole `signoff run --record` (`build/signoff/full`, 53 minutes on
10 jobs). Run 014 had left four rows in `signoff/pending`: crossings on
`rst_n`, the mutants, and our own clock-tree and electromigration scripts.

Changes
-------

Scan stitch (commit cc0a84c, in run 014's record). A synchronizer's first
stage no longer ends the head of a chain, whose last flop feeds the lockup
latch. On this run's clock-tree database the latch of chain 1 takes
`u_core.u_adc_reset.stage2` (read from `4_cts.odb`).

Clock trunk guides (`flow/route_pre.tcl`, `clock_trunk_guides`). After
each global route, in the routing stage's hold passes and in every ECO
reroute, the guides of the trunk nets from the root buffers to the root
gates are replaced: Metal4 and Metal5 over the routing cells of the pins'
bounding box, Metal1 to Metal3 only in the routing cells under each pin.
Two trials on run 014's routed database, with the four trunk nets torn up
and routed again: with Metal1 to Metal3 allowed in the cells within 2 um of
each pin, the mid-run drops went, but neighbouring gates were linked on
Metal2 and Metal3 again; with the pin's own cells only, 8.0 um of wire was
left off the pins at one gate. The second form went into the run.

Clock-tree script (commits cfcc365 and 4314cfc). The trunk rule allowed a
tenth of each net's length below Metal4. That allowance grows with the
length while pin access grows with the pin count, and the nine pins of the
net to eight side-by-side root gates need more than a tenth for their via
stacks alone. Now every point of every trunk wire below Metal4 must lie
within one routing cell (7.2 um along x and y) of a pin of the net. On run
014's database the new rule fails on seven pieces, 51.0 um off the pins
(`doc/signoff_scripts.rst`, Clock tree and die).

Electromigration script (commit 0daa1d6). Run 014's two items at 1.069 of
the share were a chain in the IR check's model from a rail node through
nodes inside two cells' dead-end supply stubs back to the rail. Such a
chain is now judged at the rail's width, with the sum of the model currents
across the rail's cut. Run 014's list gives 0.632 (`doc/signoff_scripts.rst`,
Electromigration, with the checks on bad inputs and the weakness found on
the way: the current list does not balance at many Metal1 nodes).

Stage times: clock tree 6 minutes, global routing with its hold passes 16,
detailed routing 27, ECO 73 (fifteen passes), GDS with our metal fill 26.

ECO passes
----------

.. list-table::
   :header-rows: 1

   * - Pass
     - Before, in the pass's own view
     - Repair
   * - 1 setup, `func`, slow
     - -0.942 ns (run 014: -1.345 ns)
     - 84 cells new or resized
   * - 4 hold, `func`, fast
     - -0.048 ns
     - hold buffers; delay cells at the pads of `bp_chan[0]`, `bp_data[0]`,
       `bp_eof`
   * - 5 hold, `shift`, fast
     - -0.246 ns
     - 15 cells
   * - 6 hold, `shift`, slow
     - +0.028 ns (margin 0.05 ns)
     - 1 hold buffer
   * - 7 hold, `capture`, fast
     - -0.056 ns
     - 4 cells
   * - 10 design, `func`, slow
     - 13 slew and capacitance misses
     - 10 cells new or resized
   * - 15 hold, `func`, fast
     - +0.029 ns (margin 0.05 ns)
     - 1 hold buffer

The skew pass (25 port registers of `clk` between 2.732 and 3.170 ns, mean
of all `clk` registers 2.749 ns), hold in `func` and `capture` at the slow
corner, the setup passes after pass 1, the typical and `capture` design
passes and the clock-slew pass found nothing to repair (setup +0.072 ns in
the ECO's view, with the kit's Liberty).

Sign-off
--------

`SIGNOFF FAIL muriqui_crx (not signed off): 27 passed; failed: crossings;
open: mutants`. Crossings failed on its pending row only: "nothing fails
under the pending row muriqui_crx:crossings:reset/rst_n: remove the row".
Every crossing item passed; the row was removed (commit e6376aa).

.. list-table::
   :header-rows: 1

   * - Check
     - Run 014
     - Run 015
   * - setup, worst mode and corner
     - +0.196 ns
     - +0.124 ns, input `bp_ready` to `u_byte_port.ready_sample`, slow
   * - hold, worst mode and corner
     - +0.050 ns
     - +0.062 ns, `u_nco_mixer.mixed_q[7]` at the fast corner; ports at
       least +0.140 ns (`bp_chan[1]`, `bp_sof`)
   * - slew and capacitance
     - pass (37 of 37 items)
     - pass (37 of 37 items)
   * - port skew of `clk`, slow corner
     - 0.397 ns (limit 0.5)
     - 0.417 ns
   * - clock-pin slew, typical corner
     - 99.5 ps
     - 98.0 ps
   * - crossings
     - fail on `rst_n`
     - every item passes; the pending row had nothing left to hold
   * - DRC, LVS, routing, antenna, gatesim, equiv, IR, power, goals
     - pass
     - pass
   * - power, sustained window
     - 50.95 mW
     - 50.94 mW
   * - IR drop
     - 0.39% (4.66 mV)
     - 0.39% (4.67 mV)
   * - mutants
     - 25 of 30 (listed)
     - 25 of 30 (listed), the same survivors

Our own scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Run 014
     - Run 015
   * - `make clock-tree`
     - fail: 35% and 17% of two root nets below Metal4 (old rule); seven
       pieces, 51.0 um off the pins (new rule)
     - pass: insertion 3.169 ns; no trunk wire below Metal4 off the pins
       (`u_pad_clk_chain0_fan1_net` 47.5 um and `u_pad_clk_chain0_net`
       36.1 um below Metal4, all of it at the pins)
   * - `make em`
     - fail, 1.069 (0.632 with the rail-detour rule)
     - pass, 0.624: the same chain beside `u_fbuf0`, judged at the rail
   * - `make idle-power`
     - pass, 13.5%
     - pass, 13.4% (6.385 of 47.480 mW; burst 22.76 mW, pause 3.11 mW)
   * - xcheck, scan-shift, bist-netlist, gate-probes, check-floorplan
     - pass
     - pass

The trunk at the root still has 29% (`u_pad_clk_chain0_fan1_net`) and 6%
of its wire below Metal4; under the guides all of it lies within a routing
cell of the gates' pins, where the gates stand side by side. On the routed
database before the ECO the two nets had 43.0 and 33.5 um below Metal4,
none off the pins, so the ECO's reroutes kept to the guides. The guides
name Metal4 and Metal5 only, yet `u_pad_clk_drive_net` runs 176 um on
TopMetal1 (with the double-width rule): the detailed router leaves a
guide's layers where it finds a cheaper path in the clock layer range.

`make rail-report RUN=015` first stopped: the electromigration list held
items with the new note "(rail cut across a pin-node detour)", which the
report's parser did not take, and the report refused to count 1,225,727 of
1,472,948 items as the whole list. The parser takes the note now.

The hand-off views were built from this database and read back (`make
views`, `runs/015-views-readback.txt`). `make port-margins` gave the host
timing of `doc/integration.rst`.

Reproduction
------------

A clean clone of commit 4314cfc built the chip from an empty build folder
with `make signoff` (synthesis to GDS on 8 threads). Its stage logs match
this run's line for line where they were compared (clock tree, global
routing, the detailed router's violation counts). Its sign-off step was
stopped, since that commit's `signoff/pending` still held the crossings row.
The clone was moved to commit e6376aa, whose flow inputs are the same bytes,
and `make signoff` ran again there: make rebuilt no stage and ran the whole
sign-off and our own scripts. Sign-off there gave `SIGNOFF FAIL
muriqui_crx (not signed off): 28 passed; failed: record; open: mutants`.
Record failed on one figure, `excepted_endpoints` 1,102 against 1,098: that
commit's `runs/signoff.csv` still held run 014's figures, since run 015's
`--record` output was committed after it. Lock was compared there and
passed. Our own scripts there gave `OWN SIGNOFF PASS` on all eight (xcheck,
clock-tree, em, idle-power, scan-shift, bist-netlist, gate-probes,
check-floorplan), with the same figures as above. The views were built in the clone too (`make views`,
5 minutes), and their read-back matches this run's line for line.

The worst paths of each mode and corner are in `runs/015-worst-paths.tsv`,
and `runs/015-power.rst` holds the rail figures (`make rail-report
RUN=015`).
