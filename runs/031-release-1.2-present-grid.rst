031: Release 1.2 laid out on the present top-metal grid
=======================================================

Run 030 built release 1.0's netlist on the 5 um top-metal grid and the ECO
of the current patch on it, but the ECO's passes ended at -0.390 ns of
setup and the apply swept more cells than the ECO's goal allows. This run
mends the passes and the sweep, lays release 1.2 out once more on run 030's
release 1.0 database, and signs it off.

Causes
------

Setup, from the port `bp_ready` into `byte_port.ready_sample`:

- A pass loads one corner and one mode. The hold pass of the shift mode at
  the fast corner (pass 5) read the hold of `ready_sample` at +0.029 ns,
  met but below the pass's margin of 0.05 ns, and put a delay cell ahead of
  it. It could not see that the func mode's setup on that input then fell
  below zero at the slow corner (-0.260 ns after the hold passes).
- The last setup pass (13) found no size that gained and buffered the
  slowest stage of the worst path, the output of that delay cell
  (`hold18575`), three times; each round was worse (-0.026, -0.178, -0.287,
  -0.395 ns) and each was kept.

The sweep:

- With the same edits as run 028 (118 pins rewired, 1,738 cells added),
  the 69 cells that run 030 swept beyond run 028's 401 are the 68 gates
  that drive `node_sync.metric_clear` and two repair buffers of release
  1.0's flow whose names differ between the two builds (run 028's list
  has `rebuffer18275` in place of `rebuffer18299` and `wire18432`).
  On run 030's release 1.0 database no dead gate is left after the apply
  but one release 1.0 buffer, `fanout18457`, which drives only antenna
  diodes there and in release 1.0 alike. So the walk of run 030 is complete,
  and that of run 028 stopped at `metric_clear`'s old data net, which after
  the cut still had a pin of another cell on it. The sweep counted any input
  pin as a load, so an antenna diode there stops it; run 028's database is
  gone, so that the diode could not be confirmed.

The mends
---------

`eco/passes.tcl`, setup rounds (`size_on_spef`):

- A size or a buffer stays only where the worst slack does not fall and the
  worst path's endpoint gains. A buffer that does not is taken out again
  (`unbuffer`). The worst slack alone as the judge stopped the first pass
  at -0.383 ns in a trial of this run, where several paths shared the worst
  slack.
- `buffer_slow_stage` passes over a delay cell: its delay is its purpose.

`eco/passes.tcl` and `eco/budget.tcl`, hold passes:

- Ahead of each hold repair, `eco/budget.tcl` reads the pass's input
  database at the slow corner in the func mode, on its own extraction with
  the capacitance scaled by 1.12, and lists every endpoint and input port
  with less than 0.5 ns of setup (`ECO_SETUP_ROOM` in `eco/eco.mk`).
- The hold repair leaves out, for its session only, each listed endpoint or
  port whose hold is met but below the margin; one whose hold is missed is
  repaired and named in the log. A delay cell of the repair took 0.32 ns at
  the slow corner ahead of `ready_sample` in run 030.

`eco/apply.tcl`, the sweep:

- An antenna diode is no load: a net that drives only diodes is dead, and
  its diodes go with it.
- A dead gate whose inputs all come from live nets stays in place with its
  outputs open; the gates behind it, whose inputs would float, are removed.
  Removed, such a gate leaves a dangling wire on each live net that it
  reads, with that net's metal over less gate area than before.

Trials on run 030's databases, before the run:

- Pass 13's input (run 030's pass 12 database and pass 13 SPEF): the
  mended setup round sized the same two cells to -0.026 ns and stopped; it
  buffered nothing.
- Pass 5's input with a budget written by `eco/budget.tcl` on it (145
  names, `bp_ready` and `ready_sample` at +0.377 ns): the hold repair left
  `bp_ready` and `ready_sample` alone and put one buffer at
  `fe_fifo.sample[12]`, the other endpoint that run 030's pass 5 mended.
- The sweep alone, on release 1.0's database with run 030's edits: 470
  dead cells, 85 of them left in place, 385 removed.

The build
---------

On 15 cores with runs of 8 threads, on run 030's release 1.0 database of
the present grid (kept in the build folder; its stages did not run again):

- `make eco-apply` at commit d7222cc, 06:51 to 07:17 on 2026-12-27: the
  same edits as runs 028 and 030 (118 pins rewired, 1,738 cells added),
  470 dead cells, 85 of them left in place with their outputs open, 385
  swept; 16 scan join repeaters and 119 fanout buffers; setup at placement
  -1.024 ns before the sizing of the new logic and -0.476 ns after it
  (placement estimates); 2,643 nets routed again, detailed routing ended
  with no violation.
- The passes of commit d7222cc started at 07:20. Their first setup pass,
  judged by the worst slack alone, stopped at -0.383 ns, and the run was
  stopped in that pass's routing. With commit 17c4b5d (the endpoint as a
  judge too) a trial on the same database and SPEF reached +0.093 ns, and
  `make eco-gds` ran the passes again, 07:25 to 08:40, and the final steps
  to 08:57.
- The sign-off of that layout (started 08:58 and stopped at 09:20, when it
  had passed 17 checks and failed slack) read -0.021 ns of capture-mode hold
  at the fast corner, from `scan_en` to `carrier_loop.mid_carry/SCE`.
  Commit 45aa258 appends a hold pass of the capture mode at the fast corner;
  `make eco-route ECO_RESUME=17` kept passes 1 to 16 and ran pass 17, 09:13
  to 09:27, and `make eco-gds` the final steps, 09:27 to 09:53.

The passes, as their logs give them (func mode at the slow corner unless
named):

.. list-table::
   :header-rows: 1

   * - Pass
     - Read before
     - Done
   * - 1 setup
     - setup -0.942 ns (total -15.549 ns)
     - 21 cells sized, 2 stages buffered, +0.093 ns on the SPEF (rounds below)
   * - 2 skew
     - setup +0.067 ns
     - no miss
   * - 3 hold, slow
     - hold -0.377 ns; budget: 160 names under 0.5 ns of setup
     - 6 scan inputs and 3 hold buffers; none spared
   * - 4 hold, fast
     - hold -0.053 ns; budget: 162 names
     - 20 scan inputs and 1 hold buffer; none spared
   * - 5 hold, shift, fast
     - hold +0.029 ns (`ready_sample`, from `bp_ready`)
     - `bp_ready` and `ready_sample` spared (setup +0.380 ns); 1 scan input
   * - 6 hold, shift, slow
     - hold +0.152 ns
     - no miss
   * - 7 hold, capture, fast
     - hold -0.269 ns (`mid_carry/SCE`)
     - 1 hold buffer (+0.051 ns on its estimate); the same two spared
   * - 8 hold, capture, slow
     - hold +0.152 ns
     - no miss
   * - 9 design
     - 11 drivers over the fanout limit, setup +0.068 ns
     - 11 fanout buffers
   * - 10 to 12 design and clock slew
     - no miss
     - none
   * - 13 setup
     - setup +0.013 ns
     - 1 cell sized, +0.046 ns
   * - 14 hold, shift, fast
     - hold +0.029 ns; budget: 167 names
     - the same two spared; 1 scan input
   * - 15 hold, fast
     - hold +0.052 ns
     - no miss
   * - 16 design
     - setup +0.036 ns, no miss
     - none
   * - 17 hold, capture, fast
     - hold -0.021 ns (`mid_carry/SCE`)
     - 1 hold buffer; the same two spared

Every kept setup round of pass 1 left the worst slack where it was or
higher and took the worst path's endpoint up (`eco setup:` lines of
`5_4_eco_1_setup_func_slow_repair.log`):

::

  round 0   eco_420 nor2_1 -> nor2_2         -0.942 -> -0.649  gate_lock GATE -0.942 -> -0.401
  round 1   _146232_ nor2_1 -> nor2_2        -0.649 -> -0.626  gate_unit GATE -0.649 -> -0.211
  round 2   place15430 buf_1 -> buf_2        -0.626 -> -0.401  timing_loop.offset[8] -0.626 -> +0.389
  round 3   eco_422 nor2_1 -> nor2_2         -0.401 -> -0.344  gate_lock GATE -0.401 -> -0.300
  round 4   _169798_ inv_1 -> inv_2          -0.344 -> -0.300  carrier_loop.diff_sq[3] -0.344 -> +0.188
  round 5   _098715_ inv_1 -> inv_2          -0.300 -> -0.129  gate_lock GATE -0.300 -> -0.129
  round 6   eco_fanout_53 buf_4 -> buf_8     -0.129 -> -0.106  gate_lock GATE -0.129 -> +0.015
  round 7   _095110_ inv_4 -> inv_8          -0.106 -> -0.056  regfile.read_word[10] -0.106 -> -0.013
  round 8   eco_300 nand2_1 -> nand2_2       -0.056 -> -0.013  carrier_loop.level[2] -0.056 -> +0.052
  round 9   setup_stage_018542 (buffer)      -0.013 -> +0.009  regfile.read_word[10] -0.013 -> +0.394
  round 10  eco_281 nand2_1 -> nand2_2       +0.009 -> +0.010  carrier_loop.level[11] +0.009 -> +0.101
  round 11  eco_335 nand2_1 -> nand2_2       +0.010 -> +0.014  carrier_loop.level[9] +0.010 -> +0.115
  round 12  eco_318 nand2_1 -> nand2_2       +0.014 -> +0.015  carrier_loop.level[6] +0.014 -> +0.089
  round 13  eco_905 inv_1 -> inv_2           +0.015 -> +0.033  gate_lock GATE +0.015 -> +0.033
  round 14  eco_fanout_79 buf_4 -> buf_8     +0.033 -> +0.036  gate_lock GATE +0.033 -> +0.038
  round 15  eco_265 nand2_1 -> nand2_2       +0.036 -> +0.038  carrier_loop.level[0] +0.036 -> +0.126
  round 16  setup_stage_118543 (buffer)      +0.038 -> +0.049  gate_lock GATE +0.038 -> +1.502
  round 17  eco_308 nand2_1 -> nand2_2       +0.049 -> +0.052  carrier_loop.level[4] +0.049 -> +0.138
  round 18  eco_298 nand2_1 -> nand2_2       +0.052 -> +0.054  carrier_loop.level[2] +0.052 -> +0.162
  round 19  eco_313 nand2_1 -> nand2_2       +0.054 -> +0.060  carrier_loop.level[5] +0.054 -> +0.128
  round 20  eco_275 nand2_1 -> nand2_2       +0.060 -> +0.089  carrier_loop.level[10] +0.060 -> +0.151
  round 21  eco_320 nand2_1 -> nand2_2       +0.089 -> +0.089  carrier_loop.level[6] +0.089 -> +0.162
  round 22  eco_283 nand2_1 -> nand2_2       +0.089 -> +0.093  carrier_loop.level[11] +0.089 -> +0.180
  round 23  no size or buffer gains; 0.093 ns

(worst slack before -> after, then the worst path's endpoint before ->
after, in ns). The buffers of rounds 9 and 16 follow `_095123_`
(sg13g2_inv, 1.149 ns to its output) and `eco_899` (1.639 ns), neither a
delay cell. Pass 13's one round: `_098715_` inv_2 -> inv_4, +0.013 ->
+0.046 ns, `diff_sq[3]` +0.013 -> +0.154 ns.

Sign-off
--------

`make eco-signoff ECO_SIGNOFF_FLAGS=--record` at commit 45aa258 with the
setup and goal rows taken out of `signoff/pending`, 10:08 to 11:09, gave
`SIGNOFF PASS muriqui_crx_eco: 30 passed; not applicable: rebuilt,
levels, faults, record`, and wrote its 17 figures to `runs/signoff.csv`.
Two earlier sign-off runs of this run were stopped and not recorded: the
one of the layout before pass 17 (08:58 to 09:20, slack failed on the
capture-mode hold above and on the two setup rows of `signoff/pending`
that nothing failed under any more), and one of the present layout
(09:53 to 10:05), once its slack check had failed on those two rows alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 030 (passes before the mends)
     - Run 031
   * - setup, worst (func and bist, slow)
     - -0.390 ns, `bp_ready` into `byte_port.ready_sample`
     - +0.036 ns
   * - hold, worst
     - not ended
     - +0.029 ns (shift and capture, fast), `bp_ready` into
       `ready_sample`; func +0.052 ns
   * - slack items
     - 82 of 84
     - 84 of 84
   * - cells added, removed, resized, moved
     - 1,914, 470, 8, 0
     - 1,921, 385, 5, 0
   * - nets rerouted
     - 4,146
     - 3,830
   * - DRC, LVS
     - not ended
     - 0 violations (drc), 22 of 22 (lvs)
   * - clock-pin slew, typical
     - not ended
     - 109.8 ps, `carrier_loop.lock_step[10]/CLK`
   * - static IR drop
     - not ended
     - 0.40% (4.81 mV)
   * - workload power
     - not ended
     - 53.62 mW (clock 16.43)
   * - bench, gate simulation
     - 17 of 17, not ended
     - 17 of 17 (57.7 s of processor time, our scripts running beside it),
       24 of 24
   * - mutants, coverage
     - not ended
     - 27 of 30 (19 of 20 in control logic), 99.4% and 99.0%

Our scripts
-----------

Three `make eco-own-signoff` runs with `ECO_OWN_CHECKS` set, on the files
that the sign-off above signed off:

- The first, beside the sign-off (10:05 to 11:09), so its `inputs` line
  failed: `tm2-space` passed (155 merged TopMetal2 polygons, 112 wide
  parts, no gap), `check-floorplan` passed (52.0%, 8 chains of 807 to 808
  flops), `xcheck` passed (0 of 26 control outputs unknown over 2,424
  cycles), `scan-shift` passed, `spi-clear` passed and `gate-probes`
  passed (56 gates in each of the bist, workload and relock runs).
  `bist-netlist` failed as a check that cannot run: `scripts/gate_build.sh`
  built the main bench with gcc at `-Os`, and the file that holds its main
  sequence (29 MB of C++) was not compiled within the build's hour.
- `clock-tree em idle-power` (11:09 to 11:37), `inputs` passing:
  `clock-tree` passed (insertion 3.185 ns against 3.5, the trunk on Metal4
  and up), `idle-power` passed (13.6%, 6.797 of 50.159 mW), and `em`
  failed as listed: 3.044 of the 60% share, 816 of 1,459,195 items over,
  the worst 0.105 mA over the five cuts of Via1 to Via4 at (1696.6,
  774.9) of VDD.
- `bist-netlist scan-shift` with `ECO_SCRATCH=build/eco/scrB` (11:33 to
  11:36), `inputs` passing, after `scripts/gate_build.sh` was changed to
  verilate first and compile a file with a function of more than 50,000
  lines at `-O0`, as `scripts/gate_probes.sh` does: the build took 186 s,
  `bist-netlist` passed (the bench run `bist` ends at 3.057 ms) and
  `scan-shift` passed again (8 of 8 chains flushed over 1,632 shifts).

After them:

- `make port-margins-eco` first failed on both corners: the 85 dead gates'
  open outputs are drivers on no net, and `scripts/port_margins.tcl`
  counted them as unannotated drivers. It now passes over outputs on no net,
  as it passes over the pads' bond nets, and gave setup at least +0.386 ns
  (`bp_ready`, slow) and hold at least +0.060 ns (`bp_data[5]`, fast) in
  the func mode.
- `make worst-paths SIGNOFF_FULL=build/signoff/eco`:
  [031-worst-paths.tsv](031-worst-paths.tsv).
- `make views-1.2` read every view back
  ([031-views-readback.txt](031-views-readback.txt)); the netlist read on
  its SPEF leaves 145 drivers unannotated, run 028's 60 pad nets and the
  85 open outputs. `make pinout-1.2`: the ECO's pads, ports and tables equal
  the pinout. `make eco-picture` drew `runs/routed-1.2.png`.

Not done, and noticed
---------------------

- Release 1.2 has no release run from a clean checkout: this run reused
  run 030's rebuild of release 1.0 in the build folder, and the rebuild
  from an empty folder with the sign-off takes over six hours here.
- The hold of `ready_sample` from `bp_ready` is +0.029 ns at the fast
  corner in the shift and capture modes, met but under the passes' margin
  of 0.05 ns, which the passes leave so as not to take its setup.
- Only the setup rounds are held to a worst slack that does not fall. Pass
  9's fanout buffers took setup from +0.068 to +0.013 ns (kept, as the
  fanout limit needs them), and the routing of pass 14 from +0.046 to
  +0.036 ns.
- The budget reads the func mode only; the bist mode times the same
  functional paths, and its setup equalled func's in the sign-off.
- The 85 dead gates left in place switch with the live nets that they read;
  their share of the power was not measured.
- Two sign-off runs of this run were stopped and not
  recorded, as given under Sign-off.
- The SPI margins, chain lengths, scan flush and view read-back that the
  budgets and the integration notes give for release 1.2 are now this
  run's (`make port-margins-eco`, `pinout-1.2`, `scan-shift`, `views-1.2`).
