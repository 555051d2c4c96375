Release 1.1: `make signoff` from a clean checkout of commit 702d12d
====================================================================

Commit 702d12d was cloned into an empty folder under `/var/cache`, with a
copy of the project's locked limits beside the clone so that the `lock`
check compares them, and its `build/` a link to an empty folder. Nothing
was carried over from an earlier run. The run is the sequence of targets
that `make signoff` rests on, started one after the other by a small
driver script outside the repository, each only if it could end within
six hours of the start: `make gds` (release 1.0's database, as released),
`make eco-route` (the ECO's synthesis, edit, apply and all 21 passes),
`make eco-gds` and `make signoff` (the ECO's `signoff run` on 8 jobs, then
our own scripts on the ECO). The flow runs on the 8 threads that the
Makefile pins. Nothing else ran on the machine beside it with more than
four threads.

The machine: 15 cores (AMD EPYC, 2.45 GHz as `/proc/cpuinfo` reads),
47 GB of memory, Debian 13, OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8
(its Python module 0.30.12),
`signoff` 1.6d. The run started on 2026-12-23 at 07:57 UTC.

An earlier start of the same run on another machine of this kind, the
same morning from 05:12 UTC, reached ECO pass 10 before that machine was
shut down; its release 1.0 part gave the checksums and the layout digest
below. Nothing of it was kept: this run began again from an empty folder.

Stage times
-----------

Times are the end of each stage, UTC, read from the flow's log files and
the driver script's log.

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
     - Ended (UTC)
   * - `make gds` (from 07:57:03)
     - synthesis
     - 07:57:48
   * -
     - floorplan and placement with repair
     - 08:02:44
   * -
     - clock tree and scan
     - 08:06:39
   * -
     - global routing and its hold passes
     - 08:14:23
   * -
     - detailed routing
     - 08:32:41
   * -
     - release 1.0's ECO, fifteen passes (84 cells new or resized in pass 1,
       319 nets routed again, as released)
     - 09:15:23
   * -
     - final report, GDS merge, seal ring, Activ and metal fill
     - 09:29:36 (92 minutes for the target)
   * - `make eco-route` (from 09:29:36)
     - synthesis of the patched RTL
     - 09:30:19
   * -
     - edits and apply (13 cells swept, 310 added, 16 scan join repeaters,
       15 fanout buffers on new nets, 625 nets routed again)
     - 09:42:29
   * -
     - passes 1 to 16
     - 10:27:43
   * -
     - final passes 17 to 21
     - 10:41:49 (72 minutes for the target)
   * - `make eco-gds` (from 10:41:49)
     - final report, GDS merge, seal ring, Activ and metal fill
     - 10:55:28 (14 minutes for the target)
   * - `make signoff` (from 10:55:28)
     - the ECO's `signoff run` (`build/signoff/eco`, 8 jobs)
     - 11:27:08 (report written; DRC last, at 1,876 s)
   * -
     - our own scripts on the ECO (`make eco-own-signoff`)
     - 11:50:21; `make signoff` exited with status 0, 3 hours 53 minutes in all

In minutes, that is 92 for release 1.0's GDS (detailed routing 18, its ECO
43), 72 for the ECO's apply and 21 passes, 14 for its GDS, 32 for the
sign-off run on 8 jobs and 23 for our own scripts. Release 1.0's release
run took 6 hours 3 minutes on cores of 2.0 GHz (release record Release
1.0).

The ECO's passes
----------------

Each pass's check, read on the extracted wires with sign-off's Liberty, as
its log prints it, equals what run 022's record gives for the same pass:

- pass 1 (setup, func, slow): +0.133 ns, no repair;
- passes 9 and 14 (setup): +0.124 ns, then -0.070 ns after the design pass
  in `capture` (pass 12); pass 14's repair, then pass 15 (design, func,
  slow) +0.125 ns with 2 slew misses;
- pass 16 (hold, func, fast): +0.050 ns;
- final passes: pass 17 -0.323 ns and 2 slew misses, pass 18 -0.325 ns,
  pass 19 hold -0.039 ns in `shift` at the fast corner, pass 20 hold
  +0.050 ns in `func`, pass 21 setup +0.071 ns with no slew or capacitance
  miss.

Compared with the records
-------------------------

Release 1.0, against its release record:

- `1_2_yosys.v`: MD5 b21a62a6c86d2557e1c7a25793cdb585, equal.
- `6_final.v`: MD5 b283e97e9d5bd2c9ae473c13aa3036ff, equal.
- `6_final.gds`: layout digest (`make gds-digest`, 13 s)
  67cffc129c456478c626767401e63d22, equal. Its MD5,
  015066e037ebd11996cca4b4fbc9c09d, holds this build's write time and was
  not compared.

The ECO, against run 022:

Run 022's folder was on a machine that has since been replaced, so its
files could not be read again here. Its sign-off report's checksums
(SHA-256) and its GDS's layout digest were read off that report and that
GDS during the earlier start of this run, whose notes kept the first eight
hex digits of each checksum and the whole digest; the comparison below is
against those. No XOR against run 022's GDS was made: that file no longer exists.

- The ECO's synthesized netlist, SHA-256 edff0e19..., differs from run
  022's (67b1a259...). In the earlier start, where run 022's file was still
  there, the two differed only in Yosys's `src` attributes, which name the
  source file's path (the clone lies in another folder): with them taken
  out, `diff` printed nothing. This run's netlist has the earlier start's
  checksum.
- `6_final.v`: SHA-256 92e4fee0f4eb01cf..., run 022's begins 92e4fee0.
- `6_final.odb`: SHA-256 e87ccb8627135d63..., run 022's begins e87ccb86.
- `6_final.gds`: layout digest (`scripts/gds_digest.py`, 14 s)
  86acc88dda3a203d8b6d60bbd4c3f32e, equal to run 022's in full. Its
  SHA-256, 3e714609..., holds this build's write time (run 022's GDS:
  515b0c4a...).
- The apply's counts and every pass's check equal run 022's record (The
  ECO's passes, above).

Sign-off
--------

`make signoff` started at 10:55:28. It wrote the bench's patched copy and
the release 1.1 cases (`model/cases.py --rule F`), then ran `signoff run
signoff/muriqui_crx_eco.toml --out build/signoff/eco -j 8`, whose report
was written at 11:27:08 (DRC last, at 1,876 s). Its summary as printed,
with the mutants' reason and the tool's notes left out and the figures
line wrapped:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  bench        17 of 17 items passed, 54 s
   PASS  placement    3 of 3 items passed, 89 s
   PASS  crossings    16 of 16 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  antenna      1 of 1 items passed, 145 s
   PASS  grid         11 of 11 items passed, 161 s
   PASS  parasitics   3 of 3 items passed, 161 s
   PASS  electrical   37 of 37 items passed, 168 s
   PASS  corners      18 of 18 items passed, 170 s
   PASS  slack        84 of 84 items passed, 172 s
   PASS  frozen       6 of 6 items passed, 177 s
   PASS  clocks       32 of 32 items passed, 325 s
   PASS  constrained  33 of 33 items passed, 326 s
   PASS  sdc          40 of 40 items passed, 327 s
   PASS  exceptions   3 of 3 items passed, 330 s
   PASS  coverage     3 of 3 items passed, 345 s
   PASS  routing      6 of 6 items passed, 632 s
   PASS  power        5 of 5 items passed, 1050 s
   PASS  macros       11 of 11 items passed, 1100 s
   PASS  lvs          22 of 22 items passed, 1140 s
   PASS  rtl          6 of 6 items passed, 1301 s
   PASS  ir           2 of 2 items passed, 1308 s
   PASS  gatesim      24 of 24 items passed, 1328 s
   OPEN  mutants      1 of 2 items passed, 1511 s
   PASS  drc          3 of 3 items passed, 1876 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_cycles_per_bit=28 bench_sustained_start_ns=2.4669e+06
        bench_relock_ms=0.219 synth_cells=1.0111e+05
        die_area_um2=5.3176e+06 core_area_um2=2.5058e+06
        cell_area_um2=9.3281e+05 wire_length_um=2.7184e+06 power_mw=51.011
        period_ns=7.142 setup_slack_ns=0.071278 hold_slack_ns=0.050051
        timed_endpoints=84840 exceptions=30 excepted_endpoints=1106
        max_delays_ns=78.426 multicycles=12
   SIGNOFF OPEN muriqui_crx_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
   PASS  outline            die 2306 x 2306 um against the frozen 2306 um square
   PASS  utilization        52.0% of a 1586 x 1580 um core (804040 um2 cells, 498888 um2 macros) against 52%
   PASS  placed outline     die 2306 x 2306 um at (0, 0) in build/eco/flow/results/ihp-sg13g2/muriqui_crx/base/6_final.odb against the frozen 2306 um square
   PASS  keep-outs          0 cells inside a 10 um macro halo or a hard blockage
   PASS  macro placement    10 macros; closer than 40 um: none; off the 5 nm grid: none; not fixed: none; outside the core: none
   PASS  macro orientation  every pin edge faces its partner's across a channel
   PASS  pin sides          60 ports on their sides, 3 core and 2 I/O supply pads a side, clk in the middle of the south
   PASS  routing layers     signals up to TopMetal1, TopMetal2 holds only VDD and VSS
   PASS  scan flops         6352 sg13g2_sdfrbpq_1, 8 lockup latches
   PASS  scan chains        8 chains of 794 to 794 flops, 6352 in all, 8 lockup latches (build/eco/scan_chains.txt)

- `lock` ran against the locked limits beside the clone and passed (0 of
  1 locked files missing or changed).
- `record` compared 17 figures with run 022's rows of `runs/signoff.csv`
  and passed on all of them, each equal to the digits recorded: setup
  +0.071278 ns, hold +0.050051 ns, 51.011 mW, 101,114 cells after
  synthesis, 84,840 timed endpoints, 1,106 excepted, `bench_relock_ms`
  0.219, wire length 2,718,400 um among them.
- slack: the worst path of each mode and corner (`make worst-paths
  SIGNOFF_FULL=build/signoff/eco`) equals `runs/022-worst-paths.tsv` line
  for line: setup +0.071 ns at the slow corner in `func` and `bist`, from
  `rx_ctrl.clear_demod` into the NCO mixer; hold +0.050 ns at the fast
  corner.
- frozen: ports, pins, pin order, outline and placement of release 1.0
  unchanged; 369 cells added, 13 removed, 1 resized, 0 moved, 767 nets
  rerouted; goals 6 of 6.
- mutants: 25 of 30 (83.3%, bar 85%), the same five survivors as release
  1.0 (6, 15, 16, 17 and 24 of the draw), open under their `tool:` row in
  `signoff/pending`.
- bench: 17 of 17 items; `rtl_simulation_s` 32.006, the sum of the twelve
  runs' processor times as Verilator printed them (workload 7.5 s,
  weak_relock 4.9 s, phases 4.1 s, the rest under 3 s each), under the 40 s
  that `signoff help function` asks for all runs together. Run 022's
  sign-off gave 33.1 s; the 49.1 s that run 022's record gives came from a
  run of the bench beside the ECO passes, four runs at a time on a loaded
  machine.

The verdict is release 1.0's: every check passes but the mutants, which
stay open. The chip is not signed off.

Our own scripts
---------------

`make eco-own-signoff`, run by `make signoff` after the sign-off run, from
11:27 to 11:50:21 UTC, as printed but with paths cut to file names and long
lines wrapped:

.. code-block:: text

   ECO INPUTS PASS: netlist and final database as signed off in report.json
   XCHECK PASS: 0 of 26 control outputs unknown over 2424 cycles after reset (1_2_yosys.v)
   CLOCK TREE PASS: max insertion 3.170 ns (limit 3.5) at u_core.u_regfile.stat_sync$_DFFE_PN0P_/CLK,
     register skew 1.414 ns over 6079 registers and 20 macro pins, 1516 tree cells
   EM PASS: worst ratio 0.625 of 60% of the LEF DC limit at 1.25 times the workload current,
     0 of 1470582 items over (VDD, VSS)
   IDLE POWER PASS: idle 13.5% of full load (limit 15%), 6.408 of 47.556 mW (6_final.odb)
   SCAN SHIFT PASS: 8 of 8 chains flushed over 1604 shifts (6_final.v)
   BIST NETLIST PASS: bench run test=bist passes, ends at 3.057 ms (6_final.v)
   GATE PROBES PASS: bist 56 gates,workload 56 gates,relock 56 gates probed, every run passes (eco/rtl)
   FLOORPLAN CHECK PASS
   ECO OWN SIGNOFF PASS: xcheck clock-tree em idle-power scan-shift bist-netlist gate-probes check-floorplan

Every figure equals run 022's (its record): insertion 3.170 ns, register
skew 1.414 ns over 6,079 registers, electromigration 0.625 over 1,470,582
items, idle power 13.5% (6.408 of 47.556 mW), 8 chains of 794 flops
flushed over 1,604 shifts, BIST ending at 3.057 ms, 56 gates probed.
`make signoff` exited with status 0; the sign-off command ends with success
on an open verdict, so the status alone does not mean signed off.

After the run, on at most four threads, in a second clone at main's head
(below) with the same build folder:

- `make views-1.1` built release 1.1's hand-off views in 2 minutes 39
  seconds and read each back (`runs/release-1.1-views-readback.txt`): the
  same lines as the trial on run 022's database, whose final database has
  the same checksum. 60,169 instances, 128,739 cells with 68,570 decap
  cells, 11,821 obstructions, `clk` to `bp_data[0]` 5.926, 3.574 and
  2.410 ns.
- `make pinout-1.1` passed: the ECO's pads, ports and tables equal
  `doc/pinout.rst` (1,092 lines), eight chains of 794 flops.
- `make rail-report-1.1 RUN=release-1.1` wrote
  `runs/release-1.1-power.rst` and the drop maps (4 minutes 35 seconds).
- `make clock-power CLOCK_POWER_SIGNOFF=build/signoff/eco` wrote a table
  equal to `runs/023-clock-power.tsv` but for its header line, which names
  the folder.
- `make port-margins` on the ECO's sign-off folder and final database:
  setup 0.125 ns at `bp_ready` (slow), hold 0.140 ns at `bp_sof` (fast);
  release 1.0 (run 015): 0.124 and 0.140 ns.

What changed since release 1.0
------------------------------

Release 1.1 is release 1.0's chip (commit 0c89ed5) with a functional ECO on
its routed database. These are the changes:

- The re-acquisition rule. After the drain, the first burst stays in the
  bin that last held lock (rule F). The rule was decided on the model in
  run 016, which gave 59 to 82 frames of 96 at the weakest signal on the
  seeds that chose it and 48 to 94 on fresh seeds. It was reviewed
  (Muriqui-CRX design review, section Re-acquisition rule) and is stated in
  the Muriqui-CRX specification (section Receiver states and search). Its
  RTL patch is `eco/rtl.patch`, beside the frozen `rtl/`.
- The first-window limit is loaded over the two cycles after a
  `NODE_LIMIT` write, low byte and borrow first (run 022). Loaded in one
  cycle, it missed setup by 0.383 ns (run 021).
- The ECO (`eco/`, runs 017 and 019 to 022). The edit adds 310 cells
  (30 flops) and sweeps 13, and every edited cone was proved against the
  patched netlist. The new flops joined the scan chains as one run a
  chain (eight chains of 794). The ECO has 21 passes, and the last five
  judge their repairs on the extracted wires. Sign-off's frozen check
  finds release 1.0's cells unmoved, with 369 cells added, 13 removed and
  767 nets rerouted.
- The bench has twelve runs (`eco/bench.patch`, runs 018 and 019). New are
  a `search` run that wraps past the last bin, the sweep at 15 and 0 bins,
  checks of `AGC_GAIN`, `agc[4:0]` and the overflow flag, a decoder latency
  sweep and `weak_relock` (three carrier gaps at the weakest signal).
  `weak_relock` gives `bench_relock_ms`, whose goal is at most 0.410 ms.
- Release 1.1 has its own hand-off views (`make views-1.1`, Muriqui-CRX
  integration notes, section Hand-off views) and one power page
  (Muriqui-CRX power and supply figures) at release 1.1's figures.

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures are those of its release run (release record
Release 1.0), which reproduced run 015; release 1.1's are this run's. Frames
at the weakest signal are the model's (run 016, seeds 201 to 208, Es/N0
6 dB, -3 kHz, +500 ppm, three carrier gaps): release 1.0 has the next-bin
rule, release 1.1 rule F; no run of this release changed the rule.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (its release run)
     - Release 1.1 (this run)
   * - setup, slow corner
     - +0.124 ns
     - +0.071 ns
   * - hold, fast corner
     - +0.062 ns
     - +0.050 ns
   * - port margins, setup / hold (`make port-margins`)
     - 0.124 ns at `bp_ready` / 0.140 ns at `bp_chan[1]` and `bp_sof` (run 015)
     - 0.125 ns at `bp_ready` / 0.140 ns at `bp_sof`
   * - power on the workload
     - 50.936 mW
     - 51.011 mW
   * - idle power
     - 13.4% (6.385 of 47.480 mW)
     - 13.5% (6.408 of 47.556 mW)
   * - static drop, `VDD` / `VSS`
     - 4.67 / 3.08 mV
     - 4.67 / 3.08 mV
   * - electromigration, worst ratio of the 60% share
     - 0.624
     - 0.625
   * - clock insertion
     - 3.169 ns
     - 3.170 ns
   * - cells after synthesis (patched RTL for release 1.1)
     - 101,543
     - 101,114
   * - logic cells (sign-off's size check)
     - 49,227
     - 49,076
   * - cells added / removed by the ECO
     - (none)
     - 369 / 13 (767 nets rerouted)
   * - scan chains
     - 791, 791 and six of 790 flops
     - eight of 794 flops
   * - bench items, runs' processor time
     - 16 of 16, eleven runs
     - 17 of 17, twelve runs, 32.0 s
   * - frames of 96 at the weakest signal (model)
     - 59
     - 82
   * - `bench_relock_ms` (weak_relock run)
     - (no such run)
     - 0.219 (goal at most 0.410)
   * - mutants
     - 25 of 30, open
     - 25 of 30, open, the same survivors

Commits after the release commit
--------------------------------

These commits follow 702d12d on main. None changes an input of a stage
that the release run builds; they are texts, the hand-off view targets
and analysis scripts:

- 110888d: the comment of the ECO's goals in `signoff/muriqui_crx_eco.toml`
  gives the 310 cells that the edit adds (it said 266); the opening of the
  section Re-acquisition rule of the design review says that the fixes are
  in release 1.1's RTL patch; `flow/views.mk` gains `views-1.1` and
  `pinout-1.1`.
- 3025f53: `make rail-report-1.1`; `scripts/rail_report.py` picks the ECO's
  own final database among the two that its sign-off report names.
- 83c6374: run 023, the clock power of release 1.1 by gated branch
  (`scripts/clock_power.tcl`, `make clock-power`).
- 63451c1: `rail_report.py` names a run called `release-N` as the release
  run of release N.

`flow/views.mk` and `scripts/` are not inputs of any stage (no stage's
checksum list names them), and the toml's change is a comment. The commit
that brings this record adds documents and run records only.

Left open
---------

- Mutants: 25 of 30 against the 26 that the limits ask for, under the
  `tool:` row of `signoff/pending`, as in release 1.0. The chip is not
  signed off.
- The views' read-back reads the final database with the kit's cell
  Liberty (0.1.4), on which release 1.1's worst `func` setup at the slow
  corner is -0.110 ns (9 endpoints, `rx_ctrl.clear_demod` into
  `nco_mixer.low_a[11]`, through a long fanout buffer chain); with the
  platform's 0.1.3, which sign-off reads and the ECO's passes time with,
  the same database reads +0.071 ns. The views' timing models are built
  from 0.1.4. Release 1.0's read-back was +0.072 ns against sign-off's
  +0.124. This was found on run 022's database, whose checksum this run's
  equals, and was not changed: the released database must stay as built.
- Setup (+0.071 ns) and hold (+0.050 ns) margins are thin.
- No XOR of the ECO's GDS against run 022's, which no longer exists; the
  layout digest stands in.
