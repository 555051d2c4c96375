021: the ECO passes on sign-off's views, new cells placed together
===================================================================

Release 1.0 rebuilt
-------------------

The machine was replaced again. `make gds` rebuilt release 1.0's database
from the committed files on 8 threads, from 17:49 to 19:31 UTC. The layout
digest of the rebuilt `6_final.gds` (`make gds-digest`) is
67cffc129c456478c626767401e63d22, the release's own (release record,
Checksums), so the rebuild gave the released layout.

Release 1.1's bench on the patched RTL with `limit_load` (run 020's patch),
`signoff run signoff/muriqui_crx_eco.toml --only lock,design,bench,coverage`:
17 of 17 bench items, `bench_relock_ms` 0.219, 99.23% of lines (2,065 of
2,081) and 98.84% of branches (937 of 948).

The slew on the BIST address
----------------------------

Run 019's sign-off read 0.628 ns against 0.5952 ns (the 64 x 64 SRAM
Liberty's `max_transition`) on `A_BIST_ADDR[5]` of `u_surv2` and
`u_surv3`. The net (`net18530`) is driven by one `sg13g2_buf_1`
(`wire18531`, at 780, 484 um) to the two macro pins at x = 380.6 um, about
400 um to the west. Read in an ad hoc OpenROAD session at the slow corner,
`func`, with the flow's extraction scaled by 1.12:

.. list-table::
   :header-rows: 1

   * - Database
     - Slew at the SRAM pins (ns)
   * - release 1.0, rebuilt (`6_final.odb`)
     - 0.546
   * - the apply of run 020 on it (`5_3_fillcell.odb`)
     - 0.549
   * - this run's routed ECO (`5_route.odb`), sign-off's Liberty and the kit flow's rules unscaled
     - 0.559

The apply does not touch the net; in run 019 the slew grew in the passes,
whose design passes timed with the kit's Liberty and the flow's own
extraction rules and did not see what sign-off saw. Sign-off's extraction of
release 1.0 gives the net 43.6 fF (`signoff run --only electrical`, release
1.0's configuration, which passed), the flow's scaled extraction 48.8 fF.

What changed
------------

- `eco/eco.mk`: the passes time with sign-off's views: the platform's copy
  of the standard-cell Liberty (0.1.3) in place of the kit's (0.1.4), the
  kit's SRAM and pad Liberty, and the extraction rules of the kit's own flow
  set-up (`IHP_rcx_patterns.rules`), as sign-off's scripts read them. The
  flow's scaling of the capacitance (1.12 slow, 0.88 fast) stays, and is
  more pessimistic than sign-off, which uses the same capacitance at every
  corner. Sign-off also sets via resistances, which the passes do not.
- `eco/apply.tcl`, placement: after the first places (the mean of the
  release's cells around each new cell), every new cell moves twenty times
  to the mean of all its neighbours, new ones at their current places,
  each net weighted by one over its other pins, over nets of up to 64 pins.
  Reason: with run 020's apply the first pass's routed check read
  -0.657 ns on `node_setting[1]`, whose comparator gates lay up to 200 um
  apart and whose first-window flop lay 125 um from its loads.
- `eco/apply.tcl`, fanout: a new net over 8 loads is split by place into
  groups of up to 8 behind `sg13g2_buf_4`. Reason: the first-window select
  (31 pins) was left to the first pass's design repair, which put three
  `sg13g2_buf_1` in series ahead of the comparator, 1.5 ns.
- `eco/passes.tcl`: setup repair sizes cells and swaps pins only, and the
  incremental global route goes on past congestion for the detailed router
  to settle. Reasons in the next sections.

At placement (`ECO_STOP_PLACED`, placement estimate, slow corner,
sign-off's Liberty), the worst paths through new cells:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Run 020's apply (ns)
     - This apply (ns)
   * - `node_setting[1]`
     - +0.17
     - +1.64
   * - `node_limit_first[15]`
     - +0.63
     - +0.40
   * - `metric_clear`
     - +0.86
     - +1.54

The apply (`make eco-apply`, 20:39 to 20:57 UTC): 279 cells from the edit
(20 flops) and 10 fanout buffers (the first-window select, 31 pins, to 4;
`limit_load`, 25 pins, to 4; one comparator net of 9 pins to 2), 13 swept,
8 inputs of new gates moved to a nearer buffered copy, 583 nets routed
again. The first legalization moved one cell 93.8 um from its place, the
second 20.8 um. The detailed route ended with 0 violations; 7 antenna
violations were repaired to 0.

The passes
----------

The passes were started twice on this apply (from 20:59 with the views
changed, and from 21:19 with the setup repair below), and both stopped in
pass 5 (hold, `shift` fast): its one hold buffer was legalized 71 um from its place, beside the
new cells, and the incremental global route ended with congestion
(GRT-0116), which the frozen pass script treats as an error. The global
route now goes on with `-allow_congestion` at its end; the detailed router
then took pass 5 from 257 violations to 0. Passes 1 to 4 cannot change
with that switch, since their global routes ended without congestion, so
the run kept them (`make eco-route ECO_RESUME=5`); a clean rebuild runs
all fifteen.

In pass 1 the repair read -0.825 ns at `node_limit_first[15]`, sized 7
cells up and judged +0.118 ns, after the design repair ahead of it had put
12 buffers on 37 nets; the routed check after it read -0.556 ns. In an ad
hoc session on pass 1's database and its extracted wires, sizing alone (8
cells) reached +0.049 ns. Setup repair now neither buffers, clones nor
removes buffers (`-skip_buffering -skip_gate_cloning
-skip_buffer_removal`); pass 1 had used none of those moves, so it gave the
same figures with the switch.

.. list-table:: Pass checks (slow: capacitance x 1.12; fast: x 0.88)
   :header-rows: 1

   * - Pass
     - Check before the repair
     - Repair
   * - 1 setup
     - setup -0.843 ns, hold -0.047 ns
     - 12 buffers by the design repair, 21 cells new or resized, 197 nets
   * - 2 skew
     - setup -0.556 ns; 25 port registers at 2.699 to 3.149 ns, none early
     - none needed
   * - 3 hold
     - hold -0.048 ns
     - 1 cell, 151 nets
   * - 4 hold, fast
     - hold -0.030 ns
     - 6 cells, 161 nets
   * - 5 hold, `shift` fast
     - hold -0.044 ns
     - 1 cell, 151 nets; global route past congestion
   * - 6 hold, `shift` slow
     - hold +0.205 ns
     - none needed
   * - 7 hold, `capture` fast
     - hold +0.009 ns
     - 0 cells, 149 nets
   * - 8 hold, `capture` slow
     - hold +0.205 ns
     - none needed
   * - 9 setup
     - setup -0.540 ns
     - 5 cells; `_146439_` of release 1.0 back to its size
   * - 10 slew and capacitance
     - setup -0.371 ns, no miss
     - none needed
   * - 11 slew and capacitance, typical
     - setup +2.600 ns, no miss
     - none needed
   * - 12 slew and capacitance, `capture` slow
     - no miss
     - none needed
   * - 13 clock pin slew, typical
     - no clock pin over 140 ps
     - none needed
   * - 14 setup
     - setup -0.371 ns
     - 4 cells; `_146439_` back to its size again
   * - 15 hold, fast
     - setup +4.250 ns, hold +0.009 ns
     - 0 cells, 149 nets

Passes 1 to 4 ran from 21:19 to 21:35 UTC and passes 5 to 15 from 21:41 to
22:09. The worst setup path of
the passes is the first-window limit's subtraction, from `node_limit[5]`
through release 1.0's inverter `_146439_` and 22 new gates into
`node_limit_first[15]`. Both setup passes sized `_146439_` up, and the
hook that keeps release 1.0's cells in place sized it back, since the
larger inverter overlaps a neighbour; the repair had counted on it.

The routed database (`5_route.odb`), extracted in an ad hoc session with
the kit flow's rules unscaled and timed with sign-off's Liberty at the slow
corner in `func`: setup +0.020 ns at `node_limit_first[15]`, then
+0.285 ns at `ready_sample`; `A_BIST_ADDR[5]` 0.559 ns on both banks; no
slew or capacitance miss off the board-facing pads.

The ECO's whole sign-off
------------------------

`make signoff ECO_SIGNOFF_FLAGS=--record` ran the ECO's whole sign-off
(`signoff run signoff/muriqui_crx_eco.toml --record`, 8 jobs) on the GDS
of this run from 22:24 to 23:00 UTC, and then our own scripts on the ECO.
The files were those of commit 5b97d49. As printed, with the tool's notes
left out:

.. code-block:: text

   PASS  lock, design, size, structure, bench (17 of 17), placement,
         crossings, equiv, parasitics, grid, corners, antenna, frozen,
         coverage, constrained, clocks, sdc, exceptions, macros, power,
         routing, lvs (22 of 22), ir, gatesim (24 of 24), rtl, drc, goals
   FAIL  electrical   30 of 38 items passed
   FAIL  slack        82 of 85 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF FAIL muriqui_crx_eco (not signed off): 27 passed; failed: slack,
         electrical; open: mutants; not applicable: rebuilt, levels, faults, record

- slack: setup -0.383 ns at the slow corner in `func` and `bist`, from
  `node_limit[5]` through `_146439_` and the subtraction into
  `node_limit_first[15]`; 2 of 13,858 endpoints, 0.434 ns in all. Hold
  passes, +0.007 ns at the fast corner, from `node_limit_first[2]` along
  its scan join into the matched filter. The pass checks had read
  -0.371 ns before the last setup pass; the ad hoc read above (+0.020 ns)
  left out the capacitance scaling that sign-off applies at the slow
  corner, and read the same path -0.383 ns with it.
- electrical: the slew on `A_BIST_ADDR[5]` of `u_surv2` and `u_surv3`,
  0.6088 ns against 0.5952 ns at the slow corner in every mode. The ECO's
  passes put two `sg13g2_buf_1` repeaters, `wire18539` and `wire18562`, in
  series after release 1.0's `wire18531` on this net; the second came from
  the design repair of a setup pass after the last slew pass. And fanout
  in `capture` at every corner: nine buffers of the scan-enable tree
  (`fanout16718`, `fanout16964`, `fanout17012` at 10 loads, six at 9),
  each with 8 loads in release 1.0, to which the new flops' scan-enable
  pins were joined.
- pending: the rows `muriqui_crx_eco:slack:all` and
  `muriqui_crx_eco:electrical:all` matched no item of either check (both
  checks name their items by mode and corner), so the run failed rather
  than stayed open on them. They are replaced by rows that name the items.
- frozen: ports, pins, pin order, outline and placement 0 changes, the 13
  swept cells listed; goals: 312 cells added (at most 400), 13 removed (at
  most 20), 661 nets rerouted (at most 1,500), `bench_relock_ms` 0.219 (at
  most 0.410).
- mutants: 25 of 30, the same five survivors as release 1.0 (6, 15, 16,
  17 and 24), on the patched RTL with `limit_load`.
- IR: 4.67 mV (0.390%) on `VDD` and 3.08 mV (0.257%) on `VSS`, as in
  release 1.0 (4.67 and 3.08 mV, run 015).
- power: 51.030 mW on the workload (release 1.0: 50.936 mW).
- DRC: 863 rules of the kit's deck, 0 markers outside the black boxes.
- record: 17 figures written to `runs/signoff.csv` (setup -0.383 ns, hold
  +0.007 ns, 51.030 mW, 101,169 cells after synthesis).

The worst path of each mode and corner is in `runs/021-worst-paths.tsv`
(`make worst-paths SIGNOFF_FULL=build/signoff/eco`).

The rows in `signoff/pending` that name the items were read back by
`signoff run signoff/muriqui_crx_eco.toml --only electrical,slack` on the
same database (`build/signoff/eco-pend2`): both checks open, not failed.

Release 1.0 against this ECO
----------------------------

Release 1.0's figures are those of its release run (release record) and
run 015 where the release record takes them from there; the ECO's are this
run's sign-off and our own scripts on the ECO's database. Frames at the
weakest signal are the model's (run 016, seeds 201 to 208, Es/N0 6 dB,
-3 kHz, +500 ppm, three carrier gaps): release 1.0 has the next-bin rule,
release 1.1 rule F.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO of run 021
   * - setup, slow corner
     - +0.124 ns
     - -0.383 ns (fails)
   * - hold, fast corner
     - +0.062 ns
     - +0.007 ns
   * - power on the workload
     - 50.936 mW
     - 51.030 mW
   * - idle power
     - 13.4% (6.385 of 47.480 mW)
     - 13.5% (6.414 of 47.574 mW)
   * - static drop, `VDD` / `VSS`
     - 4.67 / 3.08 mV
     - 4.67 / 3.08 mV
   * - electromigration, worst ratio of the 60% share
     - 0.624
     - 0.625
   * - clock insertion
     - 3.169 ns
     - 3.172 ns
   * - cells after synthesis (patched RTL for the ECO)
     - 101,543
     - 101,169
   * - cells added / removed by the ECO
     - (none)
     - 312 / 13 (661 nets rerouted)
   * - frames of 96 at the weakest signal (model)
     - 59
     - 82

Our own scripts on the ECO
--------------------------

`make eco-own-signoff`, run by `make signoff` after the sign-off run, from
23:00 to 23:31 UTC, as printed but with paths cut:

.. code-block:: text

   ECO INPUTS PASS: netlist and final database as signed off in build/signoff/eco/report.json
   XCHECK PASS: 0 of 26 control outputs unknown over 2424 cycles after reset (1_2_yosys.v)
   CLOCK TREE PASS: max insertion 3.172 ns (limit 3.5) at u_core.u_regfile.stat_sync$_DFFE_PN0P_/CLK,
     register skew 1.417 ns over 6069 registers and 20 macro pins, 1516 tree cells
   EM PASS: worst ratio 0.625 of 60% of the LEF DC limit at 1.25 times the workload current,
     0 of 1471171 items over (VDD, VSS)
   IDLE POWER PASS: idle 13.5% of full load (limit 15%), 6.414 of 47.574 mW (6_final.odb)
   SCAN SHIFT PASS: 8 of 8 chains flushed over 1602 shifts (6_final.v)
   BIST NETLIST PASS: bench run test=bist passes, ends at 3.057 ms (6_final.v)
   GATE PROBES PASS: bist 56 gates,workload 56 gates,relock 56 gates probed, every run passes (eco/rtl)
   FLOORPLAN CHECK PASS
   ECO OWN SIGNOFF PASS: xcheck clock-tree em idle-power scan-shift bist-netlist gate-probes check-floorplan

The chains are 20 flops longer than release 1.0's (1,602 shifts against
1,598). `make signoff` exited with status 1, since the sign-off run failed.

Changes for the three misses, tried through the passes
------------------------------------------------------

Three changes answer the misses of the sign-off above. They were tried on
release 1.0's database in a scratch folder, with the commands of
`eco/eco.mk` written out in a script (apply from 22:35, the sixteen passes
from 22:48 UTC), beside the sign-off run and our own scripts, so the
machine was loaded; no GDS and no sign-off were run on them.

- `eco/apply.tcl`: a new flop's scan enable is the nearest net of its
  scan neighbour's scan-enable tree with fewer than 8 loads. In the trial
  the 20 new flops went to 11 nets of that tree, none over 8 loads.
- `eco/eco.mk`: one more slew and capacitance pass at the slow corner after
  the last setup pass (sixteen passes), since the second repeater on the
  BIST address net came from the last setup pass's design repair.
- `eco/passes.tcl`: the setup repair leaves release 1.0's cells untouched
  (`set_dont_touch` for the repair only) and aims at +0.05 ns.

In the trial the first setup pass left -0.284 ns at the routed check
(against -0.556 ns in this run), but the later setup passes did not close:
pass 9 judged -0.026 ns and the routed check after it read -0.258 ns at
`node_limit_first[15]`; pass 14 began at -0.256 ns and judged -0.024 ns.
The added slew and capacitance pass (pass 15) then read setup -0.149 ns
and 2 slew or capacitance misses off the pads at the slow corner, and its
repair added one buffer; which pins those were, and the last hold pass,
were not read before this record was written. The repair's judgement
still misses the routed result by about 0.23 ns.
Each setup repair swapped five pins; a swapped pin's net loses its
extracted wires and is timed by the placement estimate, and the design
repair ahead of it added two buffers, whose nets have no wires yet. The
next step is to keep setup repair to sizing alone (`-skip_pin_swap`) and to
judge it again on an extraction before the pass routes, and else to give
the subtraction a faster structure in the patch.
