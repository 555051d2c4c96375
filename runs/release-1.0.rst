Release 1.0: `make signoff` from a clean checkout of commit 0c89ed5
====================================================================

Commit 0c89ed5 was cloned into an empty folder, its `build/` a link to an
empty folder, and `make signoff` ran there on 2026-12-21 from 11:20 UTC:
synthesis to the GDS with the flow on 8 threads, the whole `signoff run`
(`build/signoff/full`, 8 jobs) and then our own scripts. Nothing was
carried over from an earlier run. The flow's inputs in this commit are the
bytes of run 015, and the release run reproduced run 015 wherever the two
were compared (below).

Stage times
-----------

This machine took longer than run 015's: detailed routing 49 minutes
against 27, the fifteen ECO passes 111 against 73.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
   * - synthesis
     - 11:21
   * - floorplan and placement with repair
     - 11:33
   * - clock tree and scan
     - 11:40
   * - global routing and its hold passes
     - 11:55
   * - detailed routing
     - 12:44
   * - ECO, fifteen passes (84 cells new or resized in pass 1, as in run 015)
     - 14:36
   * - final report, GDS merge, seal ring, Activ and metal fill
     - 15:12
   * - `signoff run`
     - 16:44
   * - our own scripts
     - 17:23; `make signoff` exited with status 0, 6 hours 3 minutes in all

Compared with run 015
---------------------

- The synthesized netlist `1_2_yosys.v` has the checksum of run 015's
  (MD5 b21a62a6c86d2557e1c7a25793cdb585).
- The ECO's first pass made 84 cells new or resized, as in run 015.
- `make views` in the clone built every hand-off view in 6 minutes 31
  seconds, and its read-back (`build/views/readback.txt`) matches
  `runs/015-views-readback.txt` line for line: 59,799 instances, 128,779
  cells with the decap cells in the netlist with supply pins, the same
  Liberty arcs and the same worst slacks at each corner.
- The sign-off figures below agree with run 015's in `runs/signoff.csv`,
  as the `record` check compared them.

Checksums of the release's hand-off files, as built in the clone (MD5):

.. code-block:: text

   b283e97e9d5bd2c9ae473c13aa3036ff  6_final.v
   d5a38b390306e135abbfa8db7ab0f0b6  6_final.gds (muriqui_crx.gds in the views)
   c0f3f4e825d218c6f70d6b888a712334  muriqui_crx.lef
   4b5c317862c516806fc3edc7e61d204e  muriqui_crx.slow_1p08V_125C.lib
   e368bffe26ab11a53c2b25db9440a494  muriqui_crx.typ_1p20V_25C.lib
   46531a10491d706ff2870b86bc39409d  muriqui_crx.fast_1p32V_m40C.lib

The MD5 of a GDS changes with its write time, which the file holds in its
header and in every cell's record, so a rebuild of the same layout gives
another MD5. The layout digest leaves the times out. For the release's
`6_final.gds` it is 67cffc129c456478c626767401e63d22, made afterwards by
`make gds-digest` (`scripts/gds_digest.py`, KLayout 0.30.12) on the GDS of
this run. The same GDS written again by KLayout, with MD5
f11512f1b1184b2230521778f8248af6, gives the same digest.

Sign-off
--------

The `signoff run` started at 15:12 and ended at 16:44 (92 minutes on 8
jobs; DRC was last, at 5,496 s). Its summary as printed, with the mutants'
reason and the tool's own notes left out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  bench        16 of 16 items passed, 120 s
   PASS  placement    3 of 3 items passed, 174 s
   PASS  crossings    16 of 16 items passed, 230 s
   PASS  antenna      1 of 1 items passed, 244 s
   PASS  coverage     3 of 3 items passed, 252 s
   PASS  equiv        6 of 6 items passed, 265 s
   PASS  parasitics   3 of 3 items passed, 295 s
   PASS  electrical   37 of 37 items passed, 301 s
   PASS  slack        84 of 84 items passed, 317 s
   PASS  corners      18 of 18 items passed, 322 s
   PASS  grid         11 of 11 items passed, 426 s
   PASS  constrained  33 of 33 items passed, 808 s
   PASS  exceptions   3 of 3 items passed, 808 s
   PASS  clocks       32 of 32 items passed, 809 s
   PASS  sdc          40 of 40 items passed, 816 s
   PASS  macros       11 of 11 items passed, 1378 s
   PASS  power        5 of 5 items passed, 1607 s
   PASS  lvs          22 of 22 items passed, 1871 s
   PASS  routing      6 of 6 items passed, 1916 s
   PASS  ir           2 of 2 items passed, 2127 s
   PASS  gatesim      22 of 22 items passed, 2256 s
   PASS  rtl          6 of 6 items passed, 2350 s
   OPEN  mutants      1 of 2 items passed, 3506 s
   PASS  drc          3 of 3 items passed, 5496 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles_per_bit=28 bench_sustained_start_ns=2.4669e+06 synth_cells=1.0154e+05 die_area_um2=5.3176e+06 core_area_um2=2.5058e+06 cell_area_um2=9.278e+05 wire_length_um=2.6756e+06 power_mw=50.936 period_ns=7.142 setup_slack_ns=0.12429 hold_slack_ns=0.061775 timed_endpoints=84450 exceptions=30 excepted_endpoints=1102 max_delays_ns=78.426 multicycles=12
   SIGNOFF OPEN muriqui_crx (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

`record` compared these figures with run 015's in `runs/signoff.csv`
and passed on all 18: setup +0.124 ns, hold +0.062 ns, 50.936 mW, 1,102
excepted endpoints, the die of 5,317,636 um2 among them. The mutants are
the one open check, 25 of 30 caught against 26, the same five survivors
as in runs 012 to 015 (`signoff/pending`).

Our own scripts
---------------

`make own-signoff`, run by `make signoff` after the sign-off run, from
16:44 to 17:23, as printed but with paths cut to file names, the floorplan
check's item lines left out and long lines wrapped:

.. code-block:: text

   XCHECK PASS: 0 of 26 control outputs unknown over 2424 cycles after reset (1_2_yosys.v)
   CLOCK TREE PASS: max insertion 3.169 ns (limit 3.5) at u_core.u_regfile.stat_sync$_DFFE_PN0P_/CLK,
     register skew 1.414 ns over 6049 registers and 20 macro pins, 1516 tree cells
   EM PASS: worst ratio 0.624 of 60% of the LEF DC limit at 1.25 times the workload current,
     0 of 1472948 items over (VDD, VSS)
   IDLE POWER PASS: idle 13.4% of full load (limit 15%), 6.385 of 47.480 mW
   SCAN SHIFT PASS: 8 of 8 chains flushed over 1598 shifts (6_final.v)
   BIST NETLIST PASS: bench run test=bist passes, ends at 2.707 ms (6_final.v)
   GATE PROBES PASS: bist 56 gates,workload 56 gates,relock 56 gates probed, every run passes (rtl)
   FLOORPLAN CHECK PASS
   OWN SIGNOFF PASS: xcheck clock-tree em idle-power scan-shift bist-netlist gate-probes check-floorplan

Insertion, electromigration, idle power, the 0 of 26 unknown outputs,
the eight flushed chains and the 56 probed gates equal run 015's (its
record and the README's table); register skew and the BIST end time were
not compared with run 015. `make signoff` exited with status 0: the
sign-off command ends with success on an open verdict, and our own scripts
passed, so the exit status alone does not mean that the chip is signed off.
The chip is not signed off: the mutants stay open (`signoff/pending`).
