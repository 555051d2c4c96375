026: release 1.2's ECO closed
=============================

Run 025 left release 1.2's ECO with two misses: one capacitance limit at
`place14787/X` (307.2 fF against 300 fF at the slow corner), which
sign-off failed, and one Metal3 jog on a clock trunk net, which our
`clock-tree` script failed. This run mends both in the ECO passes
(`eco/passes.tcl`, commit 85d28c3) and builds the ECO again on release 1.0's
database of run 025 (rebuilt on this machine, with release 1.0's recorded
checksums and layout digest). It is not a release run: the build folder
kept release 1.0's database and the ECO's synthesis, edits and apply of run
025, whose inputs did not change.

The two mends
-------------

Capacitance. `mend_electrical` of `flow/eco.tcl`, frozen with release
1.0, sizes a driver over its limit one step up, or buffers its loads where
no larger size exists. The rule that keeps release 1.0's cells in place put
`place14787` back to `sg13g2_buf_1` after each of three sizes in run 025,
because `sg13g2_buf_2` overlaps its neighbour. Now, while the mend runs, a
release 1.0 cell whose larger size does not fit at its place has no larger
size, so the mend buffers its loads. A trial of pass 16 alone on run 025's
databases (`make eco-route ECO_RESUME=16`) gave:

.. code-block:: text

   eco keep: place14787 stays sg13g2_buf_1, sg13g2_buf_2 overlaps a neighbour, so the mend buffers its loads
   mend: place14787/X (sg13g2_buf_1, no larger size): electrical_0_018582 sg13g2_buf_4 at (1479.39, 599.035) for place14785/A, place14786/A

In the full run of the passes no pass read `place14787/X` over its limit,
and sign-off read it within it, so the buffer was not needed there. The
same rule buffered two release 1.0 gates that have no larger size in the
passes (`_153093_` in pass 1, `_146822_` in pass 9), as run 025 did.

Clock trunk. `flow/eco.tcl` routes the trunk nets again in every pass. In
run 025 the last pass routed `u_pad_clk_chain0_net` with a 4.3 um Metal3
jog at (1131.8, 1106.7) um, 14 um from its nearest pin, where signal wires
held the Metal4 track above the turn (`net15675`) and the Metal5 track of
the turn (`_083159_`). After each detailed route of a pass, a trunk net with
wire below Metal4 farther than 7.2 um from its pins (the rule of
`scripts/clock_tree.tcl`) is taken up with every signal net that runs on
Metal3 to Metal5 within 5 um of the jog, and the router routes them again
on their guides; the window grows to 10 and 20 um if a jog stays. In the
pass-16 trial the same jog came back, and one round of 40 nets cleared it
in 2 min 30 s. In the full run only pass 3 had jogs: one after its detailed
route and one after the route that follows its antenna repair, each cleared
in one round (71 and 65 nets).

The run
-------

On 15 cores, commit 85d28c3, beside an 8-thread build of release 1.0 in
another folder until 13:29 UTC (stopped then; nothing of it is used here).

.. list-table::
   :header-rows: 1

   * - Target
     - Ended (UTC)
   * - `make eco-route` (the sixteen passes, from 13:04)
     - 14:02:59
   * - `make eco-gds`
     - 14:17:36
   * - `make signoff ECO_SIGNOFF_FLAGS=--record`: sign-off
     - 14:59
   * - the same: our own scripts
     - 16:34:37 (status 2: `em` and `gate-probes` failed)

The passes' own checks on the extracted wires read, at the slow corner in
`func`, setup +0.089 ns after pass 1, +0.010 ns before pass 13 (sized to
+0.069 ns) and +0.081 ns before pass 16; hold at the fast corner +0.051 ns
in `func` and `shift` and +0.054 ns in `capture` before their last passes.
Passes 14 to 16 found nothing to repair.

Sign-off
--------

The first sign-off gave `SIGNOFF FAIL muriqui_crx_eco (not signed off): 29
passed; failed: electrical`. Electrical failed only on the four pending rows
of run 025's capacitance miss, with nothing under them ("nothing fails
under the pending row ...: remove the row"): every slew and capacitance
item passed. With those rows and the `clock-tree` row taken out of
`signoff/pending`, `signoff run signoff/muriqui_crx_eco.toml --out
build/signoff/eco-final -j 8 --record` ran on the same files from 15:04
and gave:

.. code-block:: text

   PASS  lock, design, size, structure, antenna, placement, equiv, frozen,
         crossings, bench (17 of 17), grid, parasitics, electrical (37 of 37),
         corners, slack (84 of 84), coverage, routing, constrained, clocks,
         exceptions, sdc, power, macros, lvs (22 of 22), gatesim (24 of 24),
         rtl, ir, mutants, drc, goals
   SIGNOFF PASS muriqui_crx_eco: 30 passed; not applicable: rebuilt, levels, faults, record

It ended at 15:50 UTC, beside our own scripts of the first run.

Figures of that run (`runs/signoff.csv`):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025
     - Run 026
   * - setup, slow corner (`agc.settle_base` into `agc.average_step`)
     - +0.089 ns at pass 1 (sign-off not read)
     - +0.081 ns
   * - hold, fast corner
     - not read
     - +0.051 ns in `func`, `shift` and `capture`
   * - electrical
     - 33 of 37
     - 37 of 37
   * - cells added, removed, resized, moved
     - 855 by the apply
     - 896, 85, 3, 0
   * - nets routed again (goal at most 2,000)
     - 1,315 by the apply
     - 1,989
   * - workload power (clock)
     - not read
     - 52.11 mW (15.81 mW)
   * - static IR drop
     - passed
     - 0.397% (4.76 mV)
   * - clock-pin slew, typical corner
     - passed
     - 99.2 ps
   * - bench processor time
     - 41 to 54 s on the shared machine
     - 33.3 s

`nets_rerouted` is within its goal by 11 nets: the trunk mend routes each
jog's neighbours again, and a later ECO on this database has little room
under that goal.

Our own scripts
---------------

`make eco-own-signoff`, within `make signoff`, from 14:59 UTC on the
first sign-off folder (`build/signoff/eco`), beside the second sign-off:

.. code-block:: text

   ECO INPUTS PASS: netlist and final database as signed off in build/signoff/eco/report.json
   XCHECK PASS: 0 of 26 control outputs unknown over 2424 cycles after reset
   CLOCK TREE PASS: max insertion 3.182 ns (limit 3.5) at u_core.u_regfile.stat_sync$_DFFE_PN0P_/CLK,
     register skew 1.422 ns over 6124 registers and 20 macro pins, 1519 tree cells
   EM FAIL: worst ratio 2.995 of 60% of the LEF DC limit at 1.25 times the workload current,
     788 of 1467394 items over (VDD, VSS)
   IDLE POWER PASS: idle 13.4% of full load (limit 15%), 6.541 of 48.650 mW
   SCAN SHIFT PASS: 8 of 8 chains flushed over 1616 shifts
   BIST NETLIST PASS: bench run test=bist passes, ends at 3.057 ms
   GATE PROBES FAIL: cannot run, verilator timed out (log build/eco/scr/gate-probes/build.log)
   FLOORPLAN CHECK PASS (8 chains of 799 to 800 flops, 6397 in all, 8 lockup latches)
   SPI CLEAR PROOF PASS: with test_mode at 1 the SPI frame clear is rst_n alone
   ECO OWN SIGNOFF FAIL: em gate-probes

`em` fails by the grid, as `signoff/pending` lists. The gate-probes model
did not finish compiling within the script's 30 minutes (16:04 to 16:34
UTC): one compiler process on the model's root file ran the whole time,
beside a CI run on a clean clone, whose own gate-probes compile ran from
16:17. The script fails
on a time-out, as it should. Run again by hand alone, with the command of
`make eco-own-signoff` (16:35 to 17:05 UTC, nothing else running after
the CI run ended at 16:46), it timed out the same way. Release 1.2's clock
gates therefore have no probe result, and `signoff/pending` lists
`gate-probes`. The CI run's own `make gate-probes`, on release 1.0's RTL,
passed within the limit.

Beside them
-----------

- `make port-margins-eco` on the ECO's database and run 026's first
  sign-off folder: setup at the slow corner, worst +0.112 ns at `bp_ready`,
  `spi_mosi` +1.262 ns, `spi_cs_n` recovery +2.366 ns; hold at the fast
  corner, worst +0.108 ns at `bp_sof`, `spi_mosi` +50.600 ns, `spi_cs_n`
  removal +50.134 ns. The integration notes and the budgets page now give
  these.
- `make views-1.2` wrote the hand-off views and read each back (every view
  read back; `func` setup +0.081 ns at the slow corner, hold +0.051 ns at
  the fast corner). `make pinout-1.2` passed after `make pinout` renewed the
  pad table's `stat_ovf` row from the interface specification.
- `runs/026-worst-paths.tsv` is `make worst-paths
  SIGNOFF_FULL=build/signoff/eco` on the first sign-off folder, and
  `runs/routed-1.2.png` is `make eco-picture`.

Not done
--------

- The release run of release 1.2 from a clean checkout. A clean clone
  started release 1.0's build at 12:50 UTC and was stopped at 13:29 to give
  the cores to this run, which could not otherwise have been signed off
  within the session.
- The grid still misses the electromigration limit (`signoff/pending`,
  `em`).
- `gate-probes` on release 1.2: its build needs splitting or a longer
  limit, and then a run.
