030: TopMetal2 space beside wide lines (TM2.bR)
==============================================

The kit's design rules recommend 5.0 um of space between TopMetal2 lines
where one of them is wider than 5.0 um and the two run side by side for
more than 50 um (TM2.bR). The grid of releases 1.0 and 1.1, and of run
028's layout, did not keep it, and sign-off's drc check passed them. This
run widens the two gaps that broke it, adds a check of our own and builds
release 1.2 again from an empty build folder.

Cause
-----

TopMetal2 carries the north and south sides of the two core rings and the
straps from the core supply pads. Both gaps were narrower than 5 um:

- the rings, 10 um wide, lay 3 um apart (`add_pdn_ring -spacings 3.0`) over
  the whole 1,626 um of each side;
- each pad strap, 54 to 60 um wide, was split by a 4 um slit into halves of
  25 to 28 um, which run side by side over 52 to 60 um.

The check
---------

`scripts/tm2_space.py` (`make tm2-space` on release 1.0's GDS, and a step
of `make eco-own-signoff` on release 1.2's) flattens the layout, takes the
wide parts of the drawn TopMetal2 as the drawing opened by 2.5 um, finds
every space or notch under 5 um whose edges project onto each other over
more than 50 um, and counts a gap that touches a wide part. It fails as a
check that cannot run on a missing or unreadable file, a layout without
one top cell or one without TopMetal2.

- `make tm2-space-test` runs it on seven test layouts; it fails the four
  that break the rule (rings 3 um apart, slit halves 4 um apart, a narrow
  line 3 um from a wide one, a 4 um notch between wide arms) and passes
  the three that do not. A copy of the script set to a 3 um space judged
  four of the seven cases wrongly.
- On the TopMetal2 of the old grid, drawn from the floorplan of commit
  57378ac with its strap slits (without pad cells), it failed with 12
  gaps: the two ring sides, 3 um over 1,625.9 um, and ten strap slits, 4 um
  over 52 to 60 um (six VDD, four VSS). Among them lie the points
  (1152.96, 345.38), (327.00, 612.00) and (1978.96, 612.00).
- The kit's deck, run by its `run_drc.py` with the table `topmetal2` and
  its recommended rules on, in the KLayout 0.30.8 program here, gave no
  TM2.bR marker on a test layout of two 10 um lines 3 um apart over 200 um.
  The same rule written as a flat separation check in KLayout's Python
  module (0.30.12) found the one gap. Our script therefore finds the gaps
  on the drawing alone.

The fix
-------

- `flow/pdn.tcl`: the rings 5 um apart, VSS 6 to 16 um and VDD 21 to 31 um
  from the core.
- `flow/pad_straps.tcl`: the pad straps end at the moved VDD ring.
- `flow/grid_trim.tcl`: the slit is 5 um wide, which leaves halves of 24.5
  to 27.5 um, over the kit's minimum slit of 2.8 um (Slt.a) and still under
  30 um (Slt.c).
- The drop feed points of both sign-off configurations were generated
  again (`make power-sources`); the VDD points lie 1 um nearer the pads.

The core, the rows, the macros and the cells did not move. The flow builds
release 1.0's netlist on this grid too, so release 1.2's ECO now starts from
a release 1.0 database that differs from release 1.0 as released in its
grid and in what the flow's timing passes did on it.

The build
---------

`make eco-gds` ran from an empty build folder at commit 95ecebc, on 15
cores with runs of 8 threads, from 00:10 to 05:26 on 2026-12-27: release
1.0's netlist through the flow to its final GDS at 02:41, then the ECO of
the current patch on that database.

Release 1.0's netlist:

- detailed routing took 31 minutes and ended with no violation; its
  fifteen route passes ended at +0.042 ns of setup (func, slow);
- `make tm2-space` on its final GDS: `TM2 SPACE PASS`, 155 merged TopMetal2
  polygons, 112 wide parts, no gap;
- `.ci/run` (`make ci`) on a clone of commit 95ecebc with this run's
  `eco/frozen.toml`, in a folder of its own and with an empty home,
  passed: on the new placement `make early` gave `SIGNOFF
  PARTIAL muriqui_crx`, 3 passed (constrained, sdc, exceptions), and
  `make check-floorplan` gave `FLOORPLAN CHECK PASS`.

The ECO:

- 118 pins rewired and 1,738 cells of the new cones to add, as in run 028;
  the apply swept 470 cells of release 1.0 (run 028: 401). The extra cells
  include compare logic of the node synchronizer and repair buffers of
  release 1.0's flow; why the rebuilt database leaves 69 more cells without
  loads was not traced.
- The apply's detailed routing ended with no violation.
- Pass 1 read -1.300 ns of setup (total -7.802 ns, func, slow); 10 cells
  sized and one stage buffered took it to +0.083 ns, and pass 2 read
  +0.064 ns on the extracted wires.
- The hold passes (3 to 8) mended hold misses of the func mode (-0.384 ns
  at the slow corner, -0.069 ns at the fast) and of the capture mode
  (-0.191 ns, fast) with delay cells. After them pass 9 read -0.260 ns of setup at
  the slow corner, and mended 11 slew and capacitance misses.
- Pass 13, the last setup pass, sized the port buffer
  `port_hold_shift_fast_0_bp_ready` and one `sg13g2_nand2_1` to -0.026 ns,
  then buffered three times the output of the hold delay cell `hold18575`
  (0.68 to 0.71 ns to its output), each time worse (-0.178, -0.287 and
  -0.395 ns), and kept the last: -0.392 ns. A buffer cannot shorten a
  delay cell's own delay, and the pass keeps a round that made the worst
  slack worse; `eco/passes.tcl` was not changed in this run.
- Pass 15 read +0.051 ns of hold at the fast corner (func), and the last
  pass -0.390 ns of setup (func, slow) with no slew or capacitance miss.

Sign-off
--------

Release 1.0's netlist on the present grid: `signoff run
signoff/muriqui_crx.toml --out build/signoff/full -j 7` on its final GDS,
beside the ECO's passes, gave `SIGNOFF PASS muriqui_crx: 30 passed; not
applicable: frozen, rebuilt, levels, faults` in 70 minutes, with the drc
check (3 of 3 items) and lvs (22 of 22) among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0's netlist, present grid (run 030)
   * - setup, worst of all modes and corners
     - +0.042 ns (func, slow)
   * - hold, worst
     - +0.031 ns (shift and capture, fast)
   * - clock-pin slew
     - 97.1 ps
   * - static IR drop
     - 0.40% (4.77 mV)
   * - workload power
     - 51.91 mW (clock 15.74)
   * - logic cells
     - 49,227

Release 1.2 (the ECO): `make eco-signoff` started at 05:26 on the ECO's
final GDS. When this record was written, 20 minutes later, it had passed
lock, design, structure, size, equiv, placement, frozen (6 of 6 items, the
470 swept cells excepted in `eco/frozen.toml`), crossings, antenna, bench
(17 of 17), grid, parasitics, electrical (37 of 37) and corners, and failed
slack, 82 of 84 items:

- `setup/func/slow_1p08V_125C` and `setup/bist/slow_1p08V_125C`:
  -0.390 ns from the port `bp_ready` to `byte_port.ready_sample`, 1 of
  14,094 endpoints. This is the input whose hold delay cells the passes
  added and whose delay cell pass 13 buffered.

The drc, lvs and goals checks among the rest had not ended, and the run
was then stopped so that the work could land within the session.

`signoff run signoff/muriqui_crx_eco.toml --only frozen,goals` on the same
database (its own `--out`) gave frozen 6 of 6 and the ECO goals
`cells_added` 1,914 (at most 2,500, passes), `cells_removed` 470 (at most
450, fails) and `nets_rerouted` 4,146 (at most 4,000, fails); the goals on
bench and die figures could not be judged in that partial run. The run was not
recorded (`ECO_SIGNOFF_FLAGS` empty), since the passes had already left
setup at -0.390 ns.

Our scripts
-----------

- `make tm2-space` on release 1.0's final GDS of this grid: `TM2 SPACE
  PASS`, 155 merged TopMetal2 polygons, 112 wide parts, no gap.
- `make eco-own-signoff` with `ECO_OWN_CHECKS` set to `tm2-space
  check-floorplan xcheck scan-shift bist-netlist spi-clear` and
  `ECO_SCRATCH=build/eco/scrA`, started four minutes after the ECO's
  sign-off, before it had written its report, so its `inputs` line failed:
  `tm2-space` passed on the ECO's GDS (155 polygons, 112 wide parts, no
  gap), `check-floorplan` passed (8 chains of 807 to 808 flops) and
  `xcheck` passed (0 of 26 control outputs unknown over 2,424 cycles).
  `scan-shift` passed (8 of 8 chains flushed over 1,632 shifts);
  `bist-netlist` and `spi-clear` had not ended, and were stopped with the
  sign-off.
- `clock-tree`, `em`, `idle-power`, `gate-probes`, `port-margins-eco`,
  `worst-paths`, the layout picture and the hand-off views were not run on
  this layout.

Misses
------

- Setup of release 1.2 on the present grid: -0.390 ns (func and bist,
  slow), against 0 (`muriqui_crx_eco:slack:setup/func/slow_1p08V_125C`).
  Pass 13's buffering of a hold delay cell's output made it worse and was
  kept.
- ECO goals `cells_removed`, at most 450: 470, and `nets_rerouted`, at
  most 4,000: 4,146.
- These four items are listed in `signoff/pending` with their figures.

Not done
--------

- The ECO's sign-off was stopped before it ended, so release 1.2 on the
  present grid has no sign-off verdict beyond the slack failure above; our scripts that read sign-off's output were not run on
  it.
- `eco/passes.tcl` was not changed: a setup round that makes the worst
  slack worse is kept, and a slow stage driven by a delay cell is buffered.
- Why the apply swept 470 cells in place of 401 was not traced.
- No release run from a clean checkout with `make signoff`.
- Releases 1.0 and 1.1, and run 028's layout, are not changed and keep the
  3 um rings and 4 um slits.
