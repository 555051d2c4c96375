024: one cell library, and ECO passes judged on the extracted wires
===================================================================

Until this run the flow read the kit's standard-cell Liberty (release
0.1.4), while sign-off, with no `lib` under its corners, read the flow
platform's copy (0.1.3), and the ECO's passes followed sign-off. The views
were written from 0.1.4. Both sign-off configurations now name the kit's
Liberty under each corner, and the ECO passes, `scripts/idle_power.py`,
`scripts/port_margins.tcl` and `scripts/rail_report.py` read the same
files. The SRAM and pad views are unchanged. Release 1.0's database and
`eco/rtl.patch` are unchanged.

All runs here are on 15 cores, commit 6e4a53a and later, in a copy of the
build folder of release 1.1's release run (release 1.0 rebuilt there with
its recorded checksums and layout digest).

Release 1.1 on the kit's Liberty
--------------------------------

`signoff run signoff/muriqui_crx_eco.toml --only timing` on release 1.1's
final database (3 min 10 s) read the following worst slacks. The release
run's sign-off on 0.1.3 is beside them.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, 0.1.3
     - Setup, 0.1.4
     - Hold, 0.1.3
     - Hold, 0.1.4
   * - func, bist
     - slow
     - +0.071
     - **-0.110**
     - +0.224
     - +0.174
   * - func, bist
     - typical
     - +2.860
     - +2.709
     - +0.116
     - +0.078
   * - func, bist
     - fast
     - +4.386
     - +4.176
     - +0.050
     - +0.018
   * - shift, capture
     - slow
     - +19.128
     - +19.101
     - +0.207
     - +0.173
   * - shift, capture
     - typical
     - +23.241
     - +23.212
     - +0.111
     - +0.078
   * - shift, capture
     - fast
     - +23.802
     - +23.750
     - +0.050
     - +0.018

Slacks are in ns. The only miss is setup in `func` and `bist` at the slow
corner, 9 of 13,878 endpoints, 0.694 ns in all:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.11049 ns (at least 0),
        u_core.u_rx_ctrl.clear_demod$_DFF_PN1_/Q to
        u_core.u_demod.u_nco_mixer.low_a[11]$_DFF_PN0_/D; 9 of 13878 endpoints miss

The path runs from `clear_demod` through its inverter `_098715_`
(`sg13g2_inv_1`, 100 fF, 0.530 ns), release 1.0's fanout tree, the ECO's
`fanout18542` and `fanout18563` (the buffer that run 022's design pass put
in unwired and its final setup pass sized to `sg13g2_buf_2`), and a chain
of seven `sg13g2_buf_1` of release 1.0 into the mixer's operand register.
On 0.1.4 the path launches with a falling `Q` and its buffers switch
rising, and the rising delays of the small buffers are about 10 to 15%
longer than 0.1.3's (`place15246`, `sg13g2_buf_2` with 180 fF: 0.579 ns
against 0.504 ns). Electrical checks, clocks, constraints and exceptions
pass on 0.1.4 (37 of 37 electrical items).

Hold passes everywhere, but the fast corner's +0.018 ns, on the scan input
of `mf_decim.stage_i[28]` from `nco_mixer.mixed_q[7]` in every mode, is
thinner than the ECO's hold margin of 0.05 ns.

An ad hoc session on that database with sign-off's slow extraction sized
`_098715_` to `sg13g2_inv_2` (it fits at its place) for +0.073 ns, and
`_179255_` to `sg13g2_nand2_2` for +0.105 ns. No cell on the worst path
then gained by a size. That path is release 1.0's timing loop adder
(`timing_loop.offset[0]` to `offset[13]`).

Release 1.0 on the kit's Liberty
--------------------------------

`signoff run signoff/muriqui_crx.toml --record` on release 1.0 (49 min 36 s,
`-j 4`) gave:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2969 s
   SIGNOFF OPEN muriqui_crx (not signed off): 28 passed; open: mutants;
         not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.072 ns in `func` and `bist` at the slow corner (+0.124 ns on
0.1.3), on `bp_ready` into `byte_port.ready_sample`, behind release 1.0's
four `sg13g2_dlygate4sd3_1` hold cells of that port, the last of which
drives 184 fF (1.34 ns). Hold is +0.029 ns at the fast corner (+0.062 ns),
and power on the workload 51.875 mW (50.936 mW). Its rows of
`runs/signoff.csv` were renewed by this run.

ECO passes
----------

The ECO's passes were run again from release 1.1's apply (`make
eco-route`, whose inputs changed: the Liberty in `eco/eco.mk` and the
passes in `eco/passes.tcl`), on 8 threads. The apply itself (310 cells
added, 13 swept) was kept, since none of its inputs changed.

What changed in the passes:

- Every repair is judged on the extracted wires, as run 022's five final
  passes were. `repair_design` is left out, and the flow's mend sizes
  drivers on the SPEF, or puts a buffer where no larger size exists.
  Setup repair sizes the cells on the worst path one size at a time with
  the SPEF kept. A cell of release 1.0 is sized only where the larger cell
  fits at its place.
- Setup passes repair below +0.1 ns, not below 0 ns. `flow/eco.tcl` is
  release 1.0's and stays unchanged, so its setup threshold is raised by a
  variable trace in `eco/passes.tcl`.
- Hold passes first put a `sg13g2_dlygate4sd1_1` at each scan input (`SCD`)
  below the hold margin on the SPEF, then run the flow's hold repair.
  Without this, the hold repair read `mf_decim.stage_i[28]/SCD` at +0.029
  ns at the fast corner, then +0.052 ns on its own estimate, and inserted
  nothing, so every hold pass at the fast corner left +0.029 ns.
- The pass list went from 21 to 16 passes. Release 1.1's list had the
  flow's fifteen passes, one more design pass after the last setup pass,
  and five final passes on the extracted wires. The final passes mended
  what the design passes had done on nets without wires: the buffer behind
  `clear_demod` (run 022: -0.323 ns at sign-off), and the BIST address
  repeater (0.618 ns). With every pass on the extracted wires, the extra
  design pass and the final design and setup repeats are dropped, and the
  setup pass between the hold and the design passes, which repaired nothing
  in run 022 or in the release run of release 1.1, is merged into the setup
  pass after the clock slew pass.
- Design passes hold the fanout limit of 8 themselves, since
  `repair_design` did that before. Loads are counted on the database,
  because OpenSTA's fanout check crashes in these sessions. The loads
  farthest from a driver over the limit move to a `sg13g2_buf_4` at their
  centre.
- The setup sizing reads the worst path's cells before it resizes any. In
  the first try of the new passes, OpenSTA stopped on an assertion when a
  path point was read after `replace_cell`.

The passes' own checks, as their logs print them (slacks in ns, on the
extracted wires with the flow's scaled rules, at the pass's mode and
corner), before and after:

.. list-table:: Release 1.1's release run, 0.1.3
   :header-rows: 1

   * - Pass
     - Check
     - Setup
     - Hold
     - Repair
   * - 1
     - setup, func, slow
     - +0.133
     - -0.118
     - none
   * - 2
     - skew, func, slow
     - +0.133
     - -0.118
     - none (0 port registers early)
   * - 3
     - hold, func, slow
     - +0.133
     - -0.118
     - 2 hold buffers
   * - 4
     - hold, func, fast
     - +4.383
     - -0.034
     - 2 hold buffers
   * - 5 to 8
     - hold, shift and capture, fast and slow
     - 
     - +0.055 or more
     - none
   * - 9
     - setup, func, slow
     - +0.124
     - +0.258
     - none
   * - 10
     - design, func, slow
     - +0.124
     - 
     - 2 misses, repair_design 13 buffers, mend 1 sized and 1 buffer
   * - 11
     - design, func, typical
     - +2.777
     - 
     - none
   * - 12
     - design, capture, slow
     - 
     - 
     - 2 misses, repair_design 6 buffers
   * - 13
     - clock slew, func, typical
     - 
     - 
     - none (0 pins over 140 ps)
   * - 14
     - setup, func, slow
     - -0.070
     - 
     - 1 buffer (design repair), 1 sized
   * - 15
     - design, func, slow
     - +0.125
     - 
     - 2 misses, repair_design 2 buffers
   * - 16
     - hold, func, fast
     - 
     - +0.050
     - none
   * - 17
     - final design, func, slow
     - -0.323
     - 
     - 2 misses, mend 1 sized
   * - 18
     - final setup, func, slow
     - -0.325
     - 
     - `fanout18563` to `sg13g2_buf_2`, +0.104
   * - 19
     - final hold, shift, fast
     - 
     - -0.039
     - 1 hold buffer
   * - 20
     - final hold, func, fast
     - 
     - +0.050
     - none
   * - 21
     - final design, func, slow
     - +0.071
     - 
     - none (0 misses)

.. list-table:: This run, 0.1.4
   :header-rows: 1

   * - Pass
     - Check
     - Setup
     - Hold
     - Repair
   * - 1
     - setup, func, slow
     - +0.079
     - -0.185
     - no cell on the worst path gains; mend: 1 driver sized, 1 buffer after
       the `rst_n` hold cells
   * - 2
     - skew, func, slow
     - +0.071
     - -0.191
     - none (0 port registers early)
   * - 3
     - hold, func, slow
     - +0.071
     - -0.191
     - 3 scan inputs delayed
   * - 4
     - hold, func, fast
     - +4.176
     - -0.074
     - 8 scan inputs delayed, 1 hold buffer
   * - 5
     - hold, shift, fast
     - 
     - -0.060
     - 1 hold buffer (`rst_n` removal)
   * - 6 to 8
     - hold, shift and capture, fast and slow
     - 
     - +0.052 or more
     - none
   * - 9
     - design, func, slow
     - +0.072
     - 
     - 2 slew misses and 9 drivers over the fanout limit: 9 fanout buffers,
       1 driver sized (BIST address repeater `wire18531`)
   * - 10
     - design, func, typical
     - +2.749
     - 
     - none
   * - 11
     - design, capture, slow
     - 
     - 
     - none (0 misses)
   * - 12
     - clock slew, func, typical
     - 
     - 
     - none (0 pins over 140 ps)
   * - 13
     - setup, func, slow
     - +0.072
     - 
     - `_179255_` to `sg13g2_nand2_2`, +0.105
   * - 14
     - hold, shift, fast
     - 
     - +0.049
     - 1 scan input delayed
   * - 15
     - hold, func, fast
     - 
     - +0.052
     - none
   * - 16
     - design, func, slow
     - +0.102
     - 
     - none (0 misses)

The passes were run five times in this run. The first (13:00 to 13:43 UTC,
setup repaired below 0 ns, no scan input mend, no fanout mend) ended at
+0.072 ns setup and +0.029 ns fast-corner hold, with two hold passes that
inserted nothing. The second stopped in pass 1 on the OpenSTA assertion.
The third was stopped in pass 15 once its hold passes had again inserted
nothing. The fourth (15:27 to 16:04 UTC, 37 min 22 s) had every change but
the fanout mend. Its GDS and sign-off (`make signoff
ECO_SIGNOFF_FLAGS=--record`, 16:20 to 17:05 UTC) failed only the fanout
limit:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 9 pins over; worst
        u_core.u_regfile.node_limit[10]$_DFFE_PN0P_/Q 11 (at most 8), ...
   SIGNOFF FAIL muriqui_crx_eco (not signed off): 29 passed; failed: electrical

In that sign-off slack passed on all 84 items, mutants passed (26 of 30),
and DRC, LVS, IR, gate simulation and frozen passed. The fifth run (`make
eco-route ECO_RESUME=9`, 16:43 to 17:03 UTC) kept passes 1 to 8 of the
fourth, which the fanout mend cannot change since it acts only in design
passes, and ran passes 9 to 16 again. The tables give the checks of the
fourth and fifth runs together.

Sign-off of the ECO on one library
----------------------------------

`make eco-gds` (17:03 to 17:19 UTC), then `make signoff
ECO_SIGNOFF_FLAGS=--record` from 17:19 UTC, sign-off run 2,768 s, with the
framer timing check of the bench and an empty `signoff/pending`:

.. code-block:: text

   PASS  lock, design, size, structure, placement, antenna, grid, equiv,
         frozen, bench (17 of 17), crossings, parasitics, electrical
         (37 of 37), slack (84 of 84), corners, coverage, constrained,
         clocks, exceptions, sdc, routing, power, macros, rtl, gatesim
         (24 of 24), lvs, ir, mutants (2 of 2), drc, goals
   SIGNOFF PASS muriqui_crx_eco: 30 passed; not applicable: rebuilt,
         levels, faults, record

This is a build before release 1.2's release run, not a release: the
release run from a clean checkout has not been made.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, release run (0.1.3)
     - Release 1.1 on 0.1.4 (this run)
     - ECO of this run (0.1.4)
   * - setup, slow corner, func and bist
     - +0.071 ns
     - -0.110 ns
     - +0.102 ns
   * - hold, fast corner, every mode
     - +0.050 ns
     - +0.018 ns
     - +0.052 ns
   * - cells added, removed, resized
     - 369, 13, not recorded
     - 
     - 365, 13, 3
   * - nets rerouted
     - 767
     - 
     - 760
   * - power on the workload
     - 51.011 mW
     - 
     - 51.952 mW
   * - static drop, `VDD`
     - 4.67 mV (0.39%)
     - 
     - 4.76 mV (0.40%)
   * - mutants
     - 25 of 30 (open)
     - 
     - 26 of 30, 19 of 20 in control logic
   * - bench processor time
     - 32.0 s
     - 
     - 37.96 s

Power rises by 0.94 mW, mostly because 0.1.4's cells draw more at the
typical corner (release 1.0 on 0.1.4 read 51.875 mW against 50.936 mW on
0.1.3). Setup is now limited by release 1.0's own path from `bp_ready`
into `byte_port.ready_sample`, behind four `sg13g2_dlygate4sd3_1` hold
cells of that port (the last drives 184 fF, and the cell has no larger
size), with `_179255_` sized up by pass 13. Behind it lies release 1.0's
timing loop adder at about +0.105 ns. A larger margin would need release
1.0's cells to move or change, which the ECO's frozen placement forbids.
Hold is limited by the scan input of `viterbi_acs.g_high_metric[2]
.value[38]` at +0.052 ns, above the margin of 0.05 ns.

Checksums of this build, for the comparison with release 1.2's release
run: synthesized netlist SHA-256 edff0e190fc21118..., `6_final.v`
cd20eb89d99b7133..., `6_final.odb` 053a5ab37c44bbf7..., layout digest
(`scripts/gds_digest.py`) 9b8e916d0652d6dbea20657449d54734.

Our own scripts (`make eco-own-signoff`, in the same `make signoff`, from
18:10 UTC) on this build: inputs as signed off, `XCHECK PASS` (0 of 26
outputs unknown), `CLOCK TREE PASS` (3.170 ns insertion), `EM PASS` (worst
ratio 0.634 of the 60% share), `IDLE POWER PASS` (13.4%, 6.508 of
48.496 mW), `SCAN SHIFT PASS` (8 of 8 chains over 1,604 shifts) and
`BIST NETLIST PASS` (ends at 3.057 ms). `gate-probes` was still building
its netlist model at 19:20 UTC, and `check-floorplan` had not started, when
this record was written.

Release 1.0's gate simulation with the framer timing check, `signoff run
signoff/muriqui_crx.toml --only gatesim` on its synthesized and final
netlists, passed 24 of 24 (438 s). Its runs print the check's notes, so
the check runs at the gates too.

Not done
--------

- The release run of release 1.2 from a clean checkout, its views and the
  documents of its figures.
- `runs/022-worst-paths.tsv` was not renewed for this build.
- The routed picture was not drawn again.
