028: lock detector timing and an ECO that places and sizes its new logic
========================================================================

Run 027 left the lock tracking margin of release 1.2 without a layout: its
first ECO pass read -27.6 ns of setup, and the apply at placement alone
-3.12 ns at `mid_average` and -2.20 ns at `carrier_lock`. This run spreads
the new arithmetic over spare steps of the lock sequence and mends four
faults of the ECO scripts that the runs below showed.

RTL
---

`carrier_loop.sv` (in `eco/rtl.patch`) now updates the mid-symbol average M
and compares the margin after the lock decision:

- step 14: (s_mid - M) >>> 7, as the difference of the bits above the
  seventh less the borrow of the low seven bits (-64 to 63);
- steps 15 and 16: M's low seven bits and their carry, then its high six;
- step 17: the borrow of L - M in the low seven bits;
- step 18: the high part of L - M, and the flags R (>= 5, that is
  L - M >= 640) and F (< 0), which the next symbol's decision reads.

Both averages stay within -4,096 to 4,095, the range of the 13-bit level,
since each update moves an average towards a level and never past it, so M
is kept in 13 bits without saturation and the margin takes L's low 13 bits.
The lock decision stays at step 9, so lock times do not move. A first split
(M's update over two steps in 17 bits with its saturation, the margin in
one step) read -4.99 ns at `mid_average` on placement estimates, which is
why no step now adds more than seven bits.

The model (`model/demod.py`) reads the margin of the previous symbol's two
updated averages, as the RTL does; `model/lock_qualify.py`'s `untracked`
study does the same. Under rule G, with `--jobs 6`:

.. list-table::
   :header-rows: 1

   * - Study
     - Result
   * - `lock-time`
     - as in run 027: medians 86, 83, 264 and 378 symbols without noise, at
       20, 6.9 and 6 dB; L 2,312 to 2,323 and 1,160 to 1,373
   * - `relock-window --trials 96 --seed 2000`, 20 and 6 dB, floors 4.9
       and 1.0
     - 383 of 384 relocked; every wrong first-window setting stepped (lowest
       growth 3,060) and no right one did (highest 2,527)
   * - `beyond-pull-in --trials 1200`
     - 10 locks, all at 40 kHz with the integral within 1.8 kHz
   * - `beyond-pull-in --offsets 36,37,38 --trials 120 --seed 7000`
     - 27 locks, the integral within 3.06 kHz of the carrier
   * - `silent-noise`, `silent-carrier`
     - no lock in 30 trials each
   * - `untracked`, and `--offsets 35,36,37,38,39,41 --draws 4 --seed 5000`
     - where the level or dwell rule holds, the margin reaches 1,559 (one
       draw at +36 kHz, 40 dB, where the loop holds the carrier) and 2,502
       at 35 to 41 kHz

On the patched RTL, `make test-eco` (in a separate checkout) passed lock,
design, bench (17 of 17, `bench_relock_ms` 0.125), coverage (99.36% of
lines, 98.98% of branches) and mutants (27 of 30, 19 of 20 in control
logic, the same survivors as before).

The apply
---------

`make eco-gds` first ran with the apply of run 027. Pass 1 read -4.930 ns
(total -158.364 ns). The worst paths ran from `clear_demod` through two
gates of release 1.0's clear tree, a `sg13g2_nor2_1` and the `sg13g2_inv_1`
after it, which the new lock registers loaded with 13 and 19 pins, and on
through a new `sg13g2_o21ai_1` whose net of two pins had 0.237 pF. Of the
nets on new cells, 123 had global-route guides more than 100 um outside
their pins' box in run 027's apply, and 61 in this one; those of
`eco_net_149720033`, two pins 117 um apart near x 1,330 um, ran east to
x 1,915 um round the SRAM `u_fbuf0` and back. Global routes of the same
placement in a scratch session showed the cause: the incremental router
takes the wires of the nets that it does not route as blockages, and the
flow's reservations (0.65 of Metal2, 0.5 of Metal3) come on top, which left
no vertical track across the channel between the SRAM columns where the new
cells sit. With 0.4, 0.3 and 0.1 the new nets' length fell from 221,169 to
201,873 um.

`eco/apply.tcl` now:

- lowers the reservations for its incremental route (and `eco/passes.tcl`
  for the passes') to 0.4 on Metal2, 0.3 on Metal3 and 0.1 above;
- pads every new cell by a site on each side and spreads the new cells from
  their mean places with the global placer (`global_placement
  -skip_initial_place -density 0.65`), every cell of the release locked.
  Legalized from the means with that padding, the lock detector's decision path of
  21 gates lay over 200 by 160 um, with nets of 100 to 190 um between
  neighbours;
- splits the new loads of a release 1.0 net past the fanout limit of 8
  behind `sg13g2_buf_4` cells, as it did for new nets;
- sizes the new gates and swaps their pins for setup on placement
  estimates (`repair_timing -sequence "sizeup,swap"`), every cell of
  release 1.0 but the antenna diodes marked dont-touch. In trials,
  rebuffering strung 46 `sg13g2_buf_1` in series into the new logic, and
  gate cloning stopped on a load of release 1.0 that it may not disconnect.

In a scratch trial with these steps, every setup miss left on placement
estimates lay on release 1.0 nets whose estimate exceeds their routed wire
(to -1.36 ns at the NCO mixer's clock gate), none on the new logic. The
apply of this run added 1,738 cells of the new cones, 16 scan join
repeaters and 115 fanout buffers, swept 401 cells and routed 2,637 nets
again, with no routing violation left. One new net had guides more than
100 um outside its pins' box (104 um).

The passes
----------

Pass 1 read -1.859 ns (total -12.675 ns), on the lock detector's clock gate
enable: the OR of the 18 step bits ends in a `sg13g2_nand4_1` that drove
0.140 pF to the release's clock gate, 2.0 ns. Sizing reached -0.710 ns and
stopped, since the kit has no larger nand4. `eco/passes.tcl` now puts a
`sg13g2_buf_8` next to the driver of the slowest stage of the worst path
(over 0.5 ns) whose driver has no larger size, up to three a pass; with it
pass 1 ended at +0.058 ns on the kept SPEF (13 cells sized, 2 buffers).

The other fifteen passes ran as before. The hold passes mended 28 scan
inputs with delay cells (pass 4 had read -0.108 ns at the fast corner), the
first design pass found 9 drivers over the fanout limit and 9 slew and
capacitance misses and mended them, and pass 13 read +0.072 ns at setup
and sized two cells to +0.104 ns. The last pass read +0.097 ns of setup and
+0.218 ns of hold at the slow corner, with no fanout, slew or capacitance
miss.

Sign-off
--------

`make eco-signoff ECO_SIGNOFF_FLAGS=--record` on the GDS of these passes
gave `SIGNOFF PASS muriqui_crx_eco: 30 passed; not applicable: rebuilt,
levels, faults, record` and renewed the ECO's rows of `runs/signoff.csv`.
`eco/frozen.toml` was copied from the apply's table (`make eco-frozen`)
before it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 028
     - Run 026 (patch of commit 578dba0)
   * - setup, worst of all modes and corners
     - +0.097 ns (func, slow, `byte_port.ready_sample`)
     - +0.081 ns
   * - hold, worst
     - +0.051 ns (fast)
     - +0.051 ns
   * - electrical
     - 37 of 37 items
     - 37 of 37
   * - clock-pin slew, typical corner
     - 132.4 ps
     - 99.2 ps
   * - cells added, removed, resized, moved; nets rerouted
     - 1,913, 401, 9, 0; 3,819 (goals 2,500, 450, 4,000)
     - 896, 85, 3, 0; 1,989
   * - logic cells
     - 50,196
     - 49,804
   * - workload power
     - 53.57 mW (clock 16.41)
     - 52.11 mW (clock 15.81)
   * - static IR drop
     - 0.40% (4.79 mV)
     - 0.40% (4.76 mV)
   * - bench, gate simulation, coverage, mutants
     - 17 of 17 (`bench_relock_ms` 0.125), 24 of 24, 99.36% and 98.98%,
       27 of 30 and 19 of 20
     - 17 of 17 (0.128), 24 of 24, 99.3% and 99.0%, 27 of 30 and 19 of 20
   * - DRC, LVS
     - none, 22 of 22
     - none, 22 of 22

The gate simulation runs the bench's `untracked_carrier` on the synthesized
and final netlists, so the test of the false lock on an untracked carrier
passes at every level that the other runs do.

The clock-pin slew rose from 99.2 to 132.4 ps at the typical corner, under
its limit of 150 ps; which clock pin sets it was not read.

Our scripts
-----------

`make eco-own-signoff` ran in four parts with `ECO_OWN_CHECKS` set, so that
the checks that do not read sign-off's output could run beside it. The
first part (`xcheck`, `scan-shift`, `bist-netlist`) started before sign-off
had written its report, so its `inputs` line failed; the later parts read
`ECO INPUTS PASS`. The second took `clock-tree`, `em` and `idle-power`, and
the third `gate-probes`, `check-floorplan` and `spi-clear` in a scratch
folder of its own (`ECO_SCRATCH=build/eco/scr3`). The first part was then
stopped after `bist-netlist`, before it ran the checks that the third had
passed; the command that stopped it matched the second part's recipe too
and stopped its `idle-power`, which ran again alone in a fourth part
(`ECO_SCRATCH=build/eco/scr4`).

- `xcheck`: 0 of 26 control outputs unknown over 2,424 cycles.
- `scan-shift`: 8 of 8 chains flushed over 1,632 shifts (807 to 808 flops).
- `bist-netlist`: passes, ends at 3.057 ms.
- `clock-tree`: insertion 3.196 ns (limit 3.5 ns), trunk on Metal4 and up
  with its double-width rule, below Metal4 only at the pins.
- `em`: fails as listed in `signoff/pending`, 2.998 of the 60% share, 792
  of 1,459,051 items over, the same rail-to-strap stacks.
- `idle-power`: 13.5% of full load (limit 15%), 6.787 of 50.116 mW.
- `gate-probes`: 56 gates in each of the runs `bist`, `workload` and
  `relock`, all pass.
- `check-floorplan`: passes, 8 chains of 807 to 808 flops.
- `spi-clear`: passes.

`make port-margins-eco` after sign-off gave ports at least +0.097 ns of
setup (`bp_ready`, slow) and +0.099 ns of hold (`bp_sof`, fast).
`make worst-paths SIGNOFF_FULL=build/signoff/eco` wrote
`runs/028-worst-paths.tsv`. `make views-1.2` read every hand-off view back
(`runs/028-views-readback.txt`), and `make pinout-1.2` passed with 1,092
lines equal to the pinout.

Not done
--------

- No release run from a clean checkout: release 1.0's database of run 025
  was reused, as its inputs did not change.
- The second buffer that pass 1 put in (after `_172598_`, 0.518 ns) gained
  nothing at the slow corner and stays in the layout.
- `eco/apply.tcl` now legalizes the new cells in three places with the same
  eight lines; they were not folded into one procedure, since that would
  have changed the apply's input during this run.
- The lock detector's clock gate enable ORs the 18 step bits in one cycle.
  A registered busy flag would take that off the gate's check; the RTL was
  not changed for it, since the buffer closed the path.
- How soon the lock falls after the loop slips at 35 to 41 kHz was still
  not measured.
