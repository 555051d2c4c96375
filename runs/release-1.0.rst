Release 1.0: `make signoff` from a clean checkout of commit 0c89ed5
====================================================================

Commit 0c89ed5 was cloned into an empty folder, its `build/` a link to an
empty folder, and `make signoff` ran there on 2026-12-21 from 11:20 UTC:
synthesis to the GDS with the flow on 8 threads, the whole `signoff run`
(`build/signoff/full`, 8 jobs) and then our own scripts. Nothing was
carried over from an earlier run. The flow's inputs in this commit are the
bytes of run 015, and the release run reproduced run 015 wherever the two
were compared (below). The target that the run started is now called
`make signoff-1.0`: since release 1.1, `make signoff` builds and signs off
release 1.1.

Stage times
-----------

The machine had cores of 2.0 GHz and took longer than run 015's: detailed
routing 49 minutes against 27, the fifteen ECO passes 111 against 73. Run
015 took 6 minutes for the clock tree, 16 for global routing with its hold
passes, 27 for detailed routing, 73 for the fifteen ECO passes, 26 for the
GDS with our metal fill and 53 for the sign-off run on 10 jobs, and our own
scripts took about 25 minutes more. This run took 3 hours 52 minutes from
synthesis to the GDS, 92 minutes for the sign-off run on 8 jobs and 39
minutes for our own scripts.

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
record and the targets below); register skew and the BIST end time were
not compared with run 015. `make signoff` exited with status 0: the
sign-off command ends with success on an open verdict, and our own scripts
passed, so the exit status alone does not mean that the chip is signed off.
The chip is not signed off: the mutants stay open (`signoff/pending`).

Targets
-------

Release 1.0's figures are run 015's, which this run reproduced. The memory
BIST figure is this run's, and the hand-off views were read back in run 015
and again here (`make views`). Release 1.1 is compared with these figures
in release record Release 1.1, section Release 1.0 against release 1.1.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
     - Run, check
   * - setup, every mode and corner, extracted
     - >= 0
     - +0.124 ns at the slow corner, input `bp_ready`
     - run 015, slack
   * - hold, every mode and corner, extracted
     - >= 0
     - +0.062 ns at the fast corner; ports at least +0.140 ns
     - run 015, slack and `make port-margins`
   * - slew and capacitance
     - Liberty's limits
     - met, 37 of 37 items
     - run 015, electrical
   * - clock-pin slew at the typical corner
     - <= 150 ps
     - 98.0 ps
     - run 015, clocks
   * - port registers of `clk` near the mean arrival
     - within 0.5 ns
     - 0.417 ns at the slow corner
     - run 015, clocks
   * - clock insertion delay
     - <= 3.5 ns from the pad
     - 3.169 ns
     - run 015, `make clock-tree`
   * - clock trunk
     - Metal4 and above, double width and spacing
     - met: wire below Metal4 only within a routing cell of the pins
     - run 015, `make clock-tree`
   * - sustained throughput (`bench_cycles_per_bit`)
     - <= 28.00 clk cycles a bit
     - 28.00
     - run 015, goals
   * - die area
     - <= 5,317,636 um2
     - 5,317,636 um2 (2,306 um square)
     - run 015, goals
   * - bench on the RTL
     - all pass, all runs under 40 s together
     - 16 of 16 items, eleven runs
     - run 015, bench
   * - gate simulation, synthesized and final netlists
     - all pass
     - 22 of 22
     - run 015, gatesim
   * - coverage
     - 90% of lines and branches
     - 98.7% of lines, 98.1% of branches
     - run 015, coverage
   * - mutants
     - 26 of 30, 14 of 20 in control logic
     - 25 of 30 (open), the five survivors of `signoff/pending`
     - run 015, mutants
   * - equivalence, final against synthesized, and RTL
     - proved
     - passed
     - run 015, equiv and rtl
   * - clock-domain crossings
     - every crossing listed and checked
     - every item passes
     - run 015, crossings
   * - static IR drop
     - <= 1.6% at the workload's power
     - 0.39% (4.67 mV)
     - run 015, ir
   * - supply electromigration
     - < 60% of the LEF's DC limit at 1.25 x peak
     - 0.624 of the 60% share
     - run 015, `make em`
   * - workload power
     - figure
     - 50.94 mW (standard cells 47.48, clock 15.50)
     - run 015, power
   * - idle power in carrier search
     - <= 15% of full load
     - 13.4% (6.385 of 47.480 mW)
     - run 015, `make idle-power`
   * - DRC
     - none
     - none
     - run 015, drc
   * - LVS
     - matches
     - matches, 22 of 22, with the decap cells
     - run 015, lvs
   * - memory BIST on the final netlist
     - passes
     - passes, ends at 2.707 ms
     - this run, `make bist-netlist`
   * - scan
     - 8 chains, balanced within one flop, flushed on the final netlist
     - 791, 791 and six of 790 flops; all flushed
     - run 015, `make scan-shift`
   * - control outputs known after reset (Icarus, four-state)
     - none unknown
     - 0 of 26 unknown
     - run 015, `make xcheck`
   * - clock gates on the RTL (own probes)
     - no gated clock without its clock; demodulator stopped in a pause
     - 56 gates probed, all pass
     - run 015, `make gate-probes`
   * - hand-off views
     - each read back by its tool
     - all read back (`runs/015-views-readback.txt`)
     - run 015 and this run, `make views`
   * - cells against the estimate
     - about 32,000, `MF_MULTS` 5 to 8 (`runs/mf_mults.rst`)
     - 49,227 logic cells at `MF_MULTS` = 5
     - run 015, size
   * - floorplan
     - frozen outline, rule's utilization against 52%
     - 2,306 um, 52.0%
     - run 015, `make check-floorplan`

The worst setup and hold path of each mode and corner stand in
`runs/015-worst-paths.tsv`, and `runs/signoff.csv` holds the main sign-off
figures as `signoff run --record` wrote them. The routed chip of run 015 is
drawn in `runs/routed.png`, and the placed chip of run 008 in
`runs/placed.png`.

RTL freeze
----------

The RTL was frozen at commit 2e42422 (`rtl/`, `design.json`), with
`MF_MULTS` = 5, and so was the outline: a square die of 2,306 um, the
die-area goal of the limits. The scan-inserted netlist has 803,200 um2 of
standard cells (711,435 um2 before scan and 91,765 um2 for 6,322 scan
flops) and 498,888 um2 of SRAMs, 52.0% of the core. One RTL change was made
after the freeze, with the idle-power report of run 013 as its reason. The
reset value of `SEARCH_OFF` went from 96 to 160 units (commit 28e6130, with
its bench check and specification).

Later rebuilds
--------------

Release 1.1's release run (release record Release 1.1) built release 1.0
again as the base of its ECO. Its synthesized and final netlists have the
checksums given above, and its GDS has the same layout digest.
