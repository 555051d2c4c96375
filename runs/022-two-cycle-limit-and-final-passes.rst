022: first-window limit over two cycles, scan joins in runs, final passes on the extracted wires
===============================================================================================

Release 1.0's database of run 021 (rebuilt, layout digest as released) was
still in the build folder and was used as it stood. Everything of the ECO
was run again from the patch: synthesis, edits, apply, passes, GDS and the
ECO's whole sign-off, twice, on 8 threads.

What changed
------------

- `eco/rtl.patch`, register file: the first-window limit is loaded over the
  two cycles after a write of `NODE_LIMIT`: the low byte and its borrow
  first (`limit_low`, 9 flops), the high byte a cycle later (`limit_high`
  keeps the configuration clock gate open for it). Reason: run 021's
  sign-off failed setup by 0.383 ns through the 16-bit subtraction into
  `node_limit_first` in one cycle (22 gates, 6.3 ns of logic at the slow
  corner). The split was checked exhaustively against `node_limit -
  node_limit / 32` over all 65,536 values (ad hoc Python), and the reset
  values agree (0x0AA8, low byte 0xA8 with a borrow). The specification
  (Receiver states and search) now says two clock cycles after the write.
  The edit adds 30 flops (20 in run 021) and 310 cells.
- `eco/apply.tcl`, scan joins: each chain's share of new flops is counted
  first (the chains stay within one flop), the new flops are taken in a
  nearest-neighbour walk over their places, and consecutive ones fill one
  chain's share as one run: the run's first flop goes ahead of the nearest
  flop of its clock root among the chains with a share left, each later one
  ahead of the run's last new flop. Each of a run's two scan wires that
  spans over 50 um gets a `sg13g2_buf_4` next to its driver. Reason: with
  the new patch and the joins of run 021 (each flop on its own, the chains
  in turn) 20 joins were 100 to 1,060 um long; release flop
  `timing_loop.offset[1]` drove a 505 um scan wire, went from 0.42 to
  1.02 ns clock to output, and the first pass read setup -0.347 ns into the
  timing loop. With runs, 16 repeaters were added and the first pass read
  +0.133 ns.
- `eco/passes.tcl` and `eco/eco.mk`: five final passes after the sixteen
  (below).

Apply and the sixteen passes
----------------------------

`make eco-route` from 00:26 to 01:27 UTC (apply 00:26 to 00:38, passes
00:38 to 01:27), then `make eco-gds` to 01:51. The apply swept 13 cells,
added 310, put 15 fanout buffers on new nets and 16 scan join repeaters,
and routed 625 nets again. The passes' checks, read on the extracted wires
with sign-off's Liberty and the flow's scaled rules:

- pass 1 (setup, func, slow): +0.133 ns, no repair;
- passes 9 and 14 (setup): +0.124 ns, then -0.070 ns after the design pass
  in `capture` (pass 12), whose design repair put 6 buffers on nets without
  wires; pass 14 sized one of them and judged +0.121 ns;
- pass 15 (design, func, slow): setup +0.125 ns, 2 slew misses, the BIST
  address pins of `u_surv2` and `u_surv3` at 0.61 ns; its design repair
  added 2 buffers;
- pass 16 (hold, func, fast): hold +0.050 ns.

First sign-off of the run
-------------------------

`make signoff ECO_SIGNOFF_FLAGS=--record` from 01:52 UTC, on the files of
commit 128ca91 with the three pending rows of run 021's misses removed
(signoff/pending): 2,420 s for the sign-off run.

.. code-block:: text

   FAIL  electrical   33 of 37 items passed
   FAIL  slack        80 of 84 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF FAIL muriqui_crx_eco (not signed off): 27 passed; failed: slack,
         electrical; open: mutants; not applicable: rebuilt, levels, faults, record

- slack: setup -0.323 ns at the slow corner in `func` and `bist`, from
  `rx_ctrl.clear_demod` through its buffer tree into
  `nco_mixer.low_a[11]`, 12 of 13,878 endpoints. Release 1.0's
  `fanout18530` (9 loads) had been split by a design pass into
  `fanout18542` (`sg13g2_buf_2`) and `fanout18563`, a `sg13g2_buf_1` with
  12 loads and 172 fF (0.92 ns). Removal -0.039 ns in `shift` at the fast
  corner, `rst_n` to `spi_slave.request_data[6]/RESET_B`, behind
  `electrical_0_018554`, a `sg13g2_buf_4` that pass 10's mend had put
  after release 1.0's port delay cells.
- electrical: `A_BIST_ADDR[5]` of `u_surv2` and `u_surv3` at 0.618 ns
  against 0.5952 ns, every mode, slow corner; fanout in `capture` passes.
- passed: frozen, equiv, DRC, LVS, IR, power, gatesim 24/24, bench 17/17,
  goals (368 cells added, 13 removed, 765 nets rerouted), and the rest.

Its `--record` rows were renewed by the second sign-off below. Our own
scripts after it gave XCHECK, CLOCK TREE (3.170 ns) and EM (0.625) PASS;
they were stopped in idle power so that the GDS of the final passes could
be written.

Ad hoc sessions on that database with sign-off's own extraction
(`build/signoff/eco/parasitics`) read the same -0.323 ns and -0.039 ns.
Sizing `fanout18563` to `sg13g2_buf_2` with the extraction kept read
+0.106 ns; `repair_timing -hold` at the fast corner in `shift` put one
buffer before `request_data[6]` and read +0.050 ns, so the flow's hold
pass mends removal.

Final passes
------------

In the final passes (`ECO_FINAL` set) every repair is judged on the
extracted wires: `repair_design` is left out, so that the flow's mend sizes
drivers on the SPEF, and the setup repair sizes cells that the ECO added,
one size at a time on the worst path, keeping a change only where the worst
slack gains, with the SPEF kept. The passes are design (func, slow), setup
(func, slow), hold (shift, fast), hold (func, fast) and design (func, slow).

`make eco-route ECO_RESUME=17` kept passes 1 to 16 of this run, which the
change cannot alter (it acts only with `ECO_FINAL` set), and ran the five
from 02:29 to 02:44 UTC:

- pass 17: setup -0.323 ns, as sign-off read; 2 slew misses; the mend sized
  `wire18562` (the passes' BIST address repeater) to `sg13g2_buf_2`;
- pass 18: setup -0.325 ns; `fanout18563` to `sg13g2_buf_2`, judged
  +0.104 ns;
- pass 19: hold -0.039 ns in `shift` at the fast corner; one hold buffer;
- pass 20: hold +0.050 ns in `func` at the fast corner;
- pass 21: setup +0.071 ns, no slew or capacitance miss.

`make eco-gds` then ran from 02:48 to 03:04 UTC.

Second sign-off of the run
--------------------------

`make signoff ECO_SIGNOFF_FLAGS=--record` from 03:04 to 03:47 UTC
(2,578 s for the sign-off run), on the files of commit 4e59bbf, then our
own scripts. As printed, with the tool's notes left out:

.. code-block:: text

   PASS  lock, design, size, structure, bench (17 of 17), placement,
         antenna, crossings, equiv, grid, parasitics, electrical (37 of 37),
         corners, slack (84 of 84), frozen, coverage, constrained,
         exceptions, clocks, sdc, macros, power, routing, ir, gatesim
         (24 of 24), rtl, lvs (22 of 22), drc, goals
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN muriqui_crx_eco (not signed off): 29 passed; open: mutants;
         not applicable: rebuilt, levels, faults, record

- slack: setup +0.071 ns at the slow corner in `func` and `bist`, hold
  +0.050 ns at the fast corner (every mode); the worst path of each mode
  and corner is in `runs/022-worst-paths.tsv` (`make worst-paths
  SIGNOFF_FULL=build/signoff/eco`).
- electrical: 37 of 37, the BIST address slew and the scan-enable fanout
  among them.
- frozen: ports, pins, pin order, outline and placement unchanged, the 13
  swept cells listed; goals: 369 cells added (at most 400), 13 removed (at
  most 20), 767 nets rerouted (at most 1,500), `bench_relock_ms` 0.219 (at
  most 0.410).
- mutants: 25 of 30 (83.3%, bar 85%), the same five survivors as release
  1.0, open under the `tool:` row.
- IR: 4.67 mV (0.390%) on `VDD` and 3.08 mV (0.257%) on `VSS`; power
  51.011 mW on the workload; DRC 0 markers outside the black boxes;
  coverage 99.23% of lines and 98.84% of branches.
- record: 17 figures written to `runs/signoff.csv` (setup +0.071 ns, hold
  +0.050 ns, 51.011 mW, 101,114 cells after synthesis).

The verdict is the one that release 1.0's sign-off gave: every check
passes but the mutants, which stay open under their `tool:` row.

Release 1.0 against this ECO
----------------------------

Release 1.0's figures are those of its release run (release record) and
run 015 where the release record takes them from there; the ECO's are the
second sign-off of this run and our own scripts on its database. Frames at
the weakest signal are the model's (run 016, seeds 201 to 208, Es/N0 6 dB,
-3 kHz, +500 ppm, three carrier gaps): release 1.0 has the next-bin rule,
release 1.1 rule F; this run did not change the rule.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO of run 022
   * - setup, slow corner
     - +0.124 ns
     - +0.071 ns
   * - hold, fast corner
     - +0.062 ns
     - +0.050 ns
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
   * - cells after synthesis (patched RTL for the ECO)
     - 101,543
     - 101,114
   * - cells added / removed by the ECO
     - (none)
     - 369 / 13 (767 nets rerouted)
   * - frames of 96 at the weakest signal (model)
     - 59
     - 82

Our own scripts on the ECO
--------------------------

`make eco-own-signoff`, run by `make signoff` after the sign-off run, from
03:47 to 04:16 UTC, as printed but with paths cut:

.. code-block:: text

   ECO INPUTS PASS: netlist and final database as signed off in build/signoff/eco/report.json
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

The floorplan check read 8 chains of 794 flops each, 6,352 in all, with 8
lockup latches (release 1.0: 791, 791 and six of 790). `make signoff`
took 72 minutes and exited with status 0; the sign-off command ends with
success on an open verdict, so the status alone does not mean signed off.

Left alone
----------

- A clean build runs all 21 passes in a row; this run kept passes 1 to 16
  from before the final passes were written (`ECO_RESUME=17`). The passes
  repeat exactly at a fixed thread count, and the change is inert without
  `ECO_FINAL`, but a clean-checkout `make signoff` of this commit was not
  run.
- The first sixteen passes still run `repair_design` on unwired nets; only
  the final passes leave it out. The final passes undo what the earlier
  ones got wrong here, and were not tried in place of them.
- The mutants row (`tool:`) was tried again with signoff 1.6d, on release
  1.0 (`signoff run signoff/muriqui_crx.toml --only mutants`, 382 s) and in
  both ECO sign-offs: 25 of 30, the same five survivors, the proofs under
  the same CPU limits as before.
- Bench CPU time: the twelve runs of release 1.1's bench took 49.1 s of
  processor time as Verilator printed it, in a run of the sign-off steps
  lock, design, bench and coverage on the patched RTL beside the passes
  (`build/signoff/eco-rtl`, four runs at a time, loaded machine; 17 of 17
  items, `bench_relock_ms` 0.219), still over the 40 s that the sign-off
  tool asks for; unchanged.
