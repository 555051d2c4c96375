019: release 1.1, the re-acquisition ECO on release 1.0's routed chip
=====================================================================

This run takes the adopted rule (run 016, final rule) into release 1.0's
`6_final.odb` as a functional ECO, with `make eco-route eco-gds eco-signoff
eco-own-signoff` (`eco/eco.mk`), from the release's own build. The release's
database, constraints and flow were not rebuilt or changed.

The edit
--------

`eco/cone_patch.py` compared the synthesized netlist of the patched RTL
with the release's, as in run 017:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - changed sinks
     - 8 of 21,256: `sweep_index[3:0]`, the enable of the carrier loop's
       clock gate, `node_setting[1:0]` and `metric_clear`
   * - new flops
     - 19: `first_window`, `drain_entry`, `short_stay` and the 16 flops of
       the first-window limit in the register file
   * - simulation self-checks
     - equal at all 21,256 and 21,313 sinks
   * - proof of the edited cones (new here)
     - the first edits differed at `node_setting` and `metric_clear`; one
       counterexample, then all 81 sinks of the 27 edited registers, clock
       gates and new flops proved
   * - patch
     - 267 cells added (19 flops), 13 swept, 561 nets routed again, no
       antenna violation

The first edits of this run went through `make eco-apply` (28 min), and
sign-off's equivalence check on that database failed at three registers of
`node_sync`::

    fail registers: 3 of 6344 registers' next states differ from the
    synthesised netlist: u_core.u_decoder.u_node_sync.metric_clear,
    ...node_setting[0], ...node_setting[1]

The script had reused a net of the routed netlist, the output of a
`nor4_1` that joins the old window compare with `window_done`,
`window_sum[15]` and `node_hold`, for a new net that joins the compare
against the first-window limit. The two agreed on all 32,768 patterns and
differ in a first window whose sum lies between the two limits. The
counterexample had a sum of 0x0800, `NODE_LIMIT` at 0x0800 and the
first-window limit at 0x02A8. The script now proves every edited cone against the
patched netlist before it writes the edits. It writes both cones as one
miter in BLIF, with the same leaves as its simulation, and runs ABC's
`iprove`. A counterexample becomes one more simulation pattern and the
edits are made again, at most eight times. On this patch the proof caught
the reused net in the first round, and the second round reused nothing
false and proved all 81 sinks. On the edited database sign-off's equiv
check then passed 6 of 6 items in 41 s. The proof covers the cones of the
changed sinks and of the new flops only. A sink that the simulation takes
as unchanged is not proved, and sign-off's equiv check stands for it.

The second apply ran the ECO passes, and the first hold pass stopped. Its
check read -0.566 ns of hold at the slow corner on the scan input of
`low_i[4]` of the filter's multiplier 3, behind the new
`node_limit_first[9]`. The repair inserted nothing (RSZ-0064), and the
incremental global route after it stopped on GRT-0116, with no cell
changed. The pass's SPEF read back with 2,188 warnings of the kind::

    [WARNING STA-1648] ... line 247603, instance
    u_core.u_regfile.node_limit_first\[11\]$_DFFE_PN1P_:D not found.

The edit had made the new flops under their plain names, where the Verilog
reader stores every register with its brackets escaped, so the SPEF names
matched no pin and the nets of the new flops went unannotated. Renamed on
the pass-1 database, the same check reads no warning, +0.20 ns on
`low_i[4]`, and -0.13 ns as the worst hold, which `repair_timing` mended
with two buffers. `eco/apply.tcl` now renames the new flops after the edit,
and the third apply took 23 minutes.

The passes
----------

`eco/passes.tcl` runs the flow's own pass script (`flow/eco.tcl`, frozen
with release 1.0) with one step added before its legalization. The flow's
pass locks the cells it left unchanged and lets legalization move the cells
its repair resized, which in run 017 moved one released cell by 0.48 um and
failed the ECO's frozen placement. Here the resized cells are locked as
well, and a cell whose new size no longer fits between the locked cells of
its row goes back to its size before the pass. In the first setup pass 9
resized cells fitted in place and 4 went back.

.. list-table::
   :header-rows: 1

   * - Pass
     - Before (slow corner, `func`, unless named)
     - Repair
   * - 1 setup
     - setup -1.749 ns (total -4.543 ns), hold -0.132 ns
     - 38 cells new or resized, 3 resized cells of release 1.0 in place and
       3 back to their size, 217 nets routed again
   * - 2 skew
     - 25 port registers within 2.736 to 3.172 ns, none early
     - none needed
   * - 3 hold
     - setup -0.347 ns (total -2.219 ns), hold -0.136 ns
     - 2 cells, 153 nets
   * - 4 hold, fast
     - setup +4.057 ns, hold -0.085 ns (total -0.353 ns)
     - 7 cells, 163 nets
   * - 5 hold, `shift` fast
     - hold -0.088 ns
     - 2 cells, 153 nets
   * - 6 hold, `shift` slow
     - hold +0.173 ns
     - none needed
   * - 7 hold, `capture` fast
     - hold -0.047 ns
     - nothing inserted, 149 nets routed again
   * - 8 hold, `capture` slow
     - hold +0.173 ns
     - none needed
   * - 9 setup
     - setup -0.353 ns (total -2.597 ns), hold +0.179 ns
     - 9 cells, 3 release cells back to their size
   * - 10 slew and capacitance
     - setup -0.417 ns (total -5.362 ns), 2 misses
     - 2 cells
   * - 11 slew and capacitance, typical
     - setup +2.528 ns, no miss
     - none needed
   * - 12 slew and capacitance, `capture` slow
     - 4 misses
     - 16 cells, 1 release cell back
   * - 13 clock pin slew, typical
     - no clock pin over 140 ps
     - none needed
   * - 14 setup
     - setup -0.422 ns (total -5.461 ns)
     - 7 cells, 1 release cell in place and 2 back
   * - 15 hold, fast
     - setup +4.091 ns, hold -0.047 ns
     - 3 cells, 155 nets

The fifteen passes took 2 h 33 min (`make eco-route`). The last setup
check read -0.422 ns at the slow corner and the last hold check -0.047 ns
at the fast corner; the repairs after them were not extracted again.

On the routed database (`5_route.odb`) sign-off's frozen and equiv steps
pass, run from a scratch configuration: placement 0 changes, every swept
cell listed, and 329 cells added, 13 removed, 4 resized, 0 moved, 745 nets
rerouted, inside the goals of 400, 20 and 1,500. The GDS stage finished in 29 minutes (picture `runs/routed-1.1.png`,
`make eco-picture`); the whole
ECO sign-off with `--record` and `make eco-own-signoff` were started after
the passes and had not finished when this record was written, so setup,
hold, DRC, LVS, IR and the other layout checks of release 1.1 are not
known here beyond the pass checks above.

Setup does not converge in the passes. The second setup pass (pass 9)
began at -0.353 ns and left -0.417 ns (total -5.362 ns). Three of the
release cells that its repair resized did not fit and went back to their
size after the repair had timed the chip with them, which is the likely
cause; the paths of the pass were not compared one by one. Hold at the fast corner in
`capture` stayed at -0.047 ns on the scan input of `hold1_q[6]` of the
interpolator, behind the new `node_limit_first[8]` on another clock branch
(0.46 ns of skew against a direct wire). The repair of pass 7 inserted
nothing, since with its own wire estimate the path reads +0.028 ns, under
its margin of 0.05 ns but no miss, while the extraction reads -0.047 ns.

What the edit does to the paths
-------------------------------

Read from the edited database and the pass reports, the misses come from
how the edit joins the routed chip, not from the rule:

- All 19 new flops take their reset from one net, `net14332` of the buffer
  `place14333`, which had 6 loads and now has 25 spread over the core.
  `cone_patch.py` takes the first routed net that an old register with the
  same reset uses, where the clock is taken from the nearest leaf.
- A new gate that reads a routed signal is joined to the root net of its
  buffer tree, since the script looks through buffers, and not to the
  nearest buffered copy. On `clear_demod` the design repair then put
  `buf_1` fanout buffers in series ahead of paths of the NCO mixer.
- The first-window limit is written from the SPI request through the
  subtraction, inside the crossing's `set_max_delay` of one `clk` period.
  Loading it from `NODE_LIMIT` a cycle after the write would take the
  subtraction off the crossing.
- A new flop joined to a scan neighbour on another clock branch needs a
  hold cell on the join, which the passes do not always insert.

After the first setup pass three groups of paths missed setup at the slow
corner, read from the second pass's extraction:

- `node_setting[1]` (-0.57 ns in the pass of the earlier apply) and
  `metric_clear`, from the new `first_window` flop, whose output went
  through four `buf_1` in a row from the design repair, into the compare;
- the SPI write of the first-window limit, from `request_data` of the SPI
  slave through the subtraction into `node_limit_first[14]` (-0.35 ns
  against the crossing's `set_max_delay` of one `clk` period);
- `low_a` and `high_a` of the NCO mixer and `high_i[17]` of the
  interpolator (-0.23 to -0.15 ns), paths that release 1.0 met. They run
  from `clear_demod` through its buffer tree, to which the edit added loads
  and the first pass three `buf_1` fanout buffers.

The first of these passes sent back one of the edit's own gates at the end
of the `node_setting` path (`eco_120`), because the step then held every
cell that it found. It now holds only release 1.0's cells, read from the
release's final database, and the passes were run again from the apply.

The bench and the RTL steps
---------------------------

`signoff run signoff/muriqui_crx_eco.toml --only
lock,design,bench,coverage,mutants` on the patched RTL, before the layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 17 of 17 items, twelve runs, 59.5 s of processor time
   * - coverage
     - 99.229% of lines, 98.835% of branches
   * - mutants
     - 25 of 30 (83.3%, bar 85%), 19 of 20 in control logic (95%); the
       survivors are 6, 15, 16, 17 and 24 of the draw, as in release 1.0
   * - figures
     - `bench_relock_ms` 0.219, `bench_cycles_per_bit` 28

The run `weak_relock` on seed 209, on both releases (release 1.0's RTL
with the case written under the next-bin rule, run from a scratch
configuration):

.. list-table::
   :header-rows: 1

   * - Release
     - Frames
     - Relock after the three returns (symbol times)
   * - 1.0, next bin
     - 9
     - 48, 44, none (lock lost and the next gap came)
   * - 1.1, stay in the bin that locked
     - 10
     - 44, 1,093, 1,058

On release 1.0 the run ends with a failed carrier check, since after the
last return neither the model nor the chip holds lock. On seed 209 the
next-bin rule relocked faster after the first two returns, where the
carrier was found in the next bin within its first burst, and lost the
third. The seeds 201 to 224 in run 016 are the wider comparison.

Our own scripts
---------------

`make eco-own-signoff ECO_OWN_CHECKS="xcheck gate-probes"` before the
layout: the reset check on the ECO's synthesized netlist (0 of 26 control
outputs unknown over 2,424 cycles) and the clock gate probes on the patched
RTL (56 gates in `bist`, `workload` and `relock`) pass. The target's input
step failed as it must, since no ECO sign-off report existed yet.

Not checked
-----------

- The ECO's whole sign-off, its GDS and our own scripts on its final
  database.
- Setup and hold are not met at the last pass checks (-0.422 ns and
  -0.047 ns), so release 1.1 cannot be signed off from this database.

- The proof of the edited cones does not cover a sink that the simulation
  took as unchanged.
- The own floorplan check holds the ECO's final database to release 1.0's
  floorplan database, since the ECO has none of its own.
