025: release 1.2's ECO with the qualified carrier lock
======================================================

Release 1.2 changes release 1.1 in four places. The carrier lock now waits
for a settled gain and for a lock average that reaches 1,200 or stays at
800 or above for 128 symbols (`eco/rtl.patch`, model rule G). The SPI
inputs are timed from the falling edge of `spi_sclk`, as a mode-0 host
drives them, in a constraint set of the shipped chip (`constraints/eco`),
and the ECO moves the SPI frame clear ahead of the delay cells of
`spi_cs_n`. Electromigration reads the cut layers' limits per square
micron of cut area, as the LEF defines them. CI runs the RTL checks on the
shipped configuration as well (`make test-eco`).

All runs here are on one machine with 15 cores, commits 97a955c to
fdf88aa, with the build folder empty at the start. Release 1.0 was
rebuilt first (`make gds`, 03:44 to 05:41 UTC, beside other work): its
synthesized netlist (MD5 b21a62a6...), final netlist (b283e97e...) and
layout digest (67cffc129c456478c626767401e63d22) equal release 1.0's
record.

Lock and node window in the model
---------------------------------

`python3 model/lock_qualify.py STUDY --rule F|G` runs the model receiver
on the inputs of the change request, under release 1.1's rule (F) and
release 1.2's (G):

.. list-table::
   :header-rows: 1

   * - Input
     - Rule F
     - Rule G
   * - noise of 155 codes rms after 4,000 symbols of silence (30 trials)
     - lock in 15
     - no lock
   * - carrier 90 to 120 kHz from the only bin after that silence (30)
     - lock in 30, gain up to 0xEC5F
     - no lock
   * - carrier 40, 80 or 140 kHz from the only bin, 30,000 symbols (30)
     - 56 locks in 26 runs
     - no lock
   * - first node window after a relock following a gap with a noise floor
       30 dB below the carrier (96 relocks each at 20 and 6 dB, two floors)
     - wrong setting read down to 2,654, against the limit of 2,728
     - wrong setting 3,060 or more, right setting 2,527 or less

Under rule G the relock after such a gap comes at a settled gain (0x73FF
to 0x7D33), 315 to 404 symbol times after the carrier returns at 20 dB
and 433 to 5,569 at 6 dB, and every frame that started three node windows
and the decoder's 137 symbols after the lock was delivered (1,401 frames).
From the reset a clean carrier within 5 kHz of its bin locked after 86
symbols (median, 276 at most), at 6.9 dB after 264 (723), and the lock
level was 2,312 to 2,323 without noise and 1,160 to 1,373 at 6.9 dB. A
carrier 35 to 41 kHz from its bin, at the edge of the loop's pull-in, can
still be locked for as long as the loop holds it before a slip (17 of 95
draws that the loop did not pull in).

The bench
---------

Two runs were added to the shipped chip's bench, each chained after an
existing run because sign-off takes at most twelve. `false_lock` plays a
carrier 80 kHz from the only bin from the reset, silence, noise of 155
codes rms, silence and a carrier 100 kHz from the bin, and fails on any
rise of `stat_lock`. `relock_node` plays the relock of the change request
at a phase that needs node setting 3, and fails unless the setting steps
at the end of the first window and the frame sent three windows and 137
symbols after the lock comes out. On release 1.1 both fail:

.. code-block:: text

   stat_lock rises at sample 10676, in the noise after silence, 76 symbol times after it began
   stat_lock rises at sample 18008, in the carrier outside the bin after silence, 43 symbol times after it began
   frame 0 (channel 0, 65 bytes) not delivered by the end of the case
   node setting 0 after the first window after the relock (NODE_GROWTH 2709), setting 3 at the end

On release 1.2's RTL every run passes (`signoff run
signoff/muriqui_crx_eco.toml --only lock,design,bench,coverage,mutants`):
17 of 17 bench items, `bench_relock_ms` 0.128, lines 99.34% and branches
98.96% covered, mutants 27 of 30 (one more proved equivalent) and 19 of 20
in control logic. The twelve runs took 41 to 54 s of processor time on
the shared machine, which sign-off notes as over its 40 s guide.

Timing of the settled flag
--------------------------

The first apply put the AGC's level average and its compare in the cycle
of the gain update. The first ECO pass read -1.03 ns at the slow corner
into `agc.gain_settled`. With the average and the compare in the two
cycles after it, the pass read -0.775 ns into `agc.average_step` (the level
through two subtractions), and sizing stopped at -0.035 ns. The patch now
keeps TARGET less the average in a register for the next symbol, so that
each of the three cycles holds one adder. The lock detector reads the flag
eight cycles after the symbol, so no symbol's outcome changed, and the bench
passed again on the same cases. The first pass then read -0.316 ns
(`agc.settle_base`, new cells far apart before sizing) and sized five cells
to +0.086 ns.

ECO
---

`make eco-route` ran the sixteen passes from 07:06 UTC. The first design
pass (pass 9) stopped on an OpenSTA error: its fanout mend looked up the
loads' pins in one list of names, and the new AGC registers' names, which
hold escaped brackets, found none. With each pin looked up by its own name
(commit fdf88aa), `make eco-route ECO_RESUME=9` kept passes 1 to 8, since
the mend runs only in design passes, and the pass buffered 17 nets over
the fanout limit of 8. Three of them are clock leaves under the AGC's
level gate, to which the apply had joined the new registers. The passes'
own checks on the extracted wires read, at the slow corner in `func`,
setup +0.089 ns after pass 1 and +0.083 ns before pass 16, and hold at the
fast corner +0.051 ns in `func` and +0.042 to +0.050 ns in `shift` and
`capture` before their last passes. The passes ended at 08:34 UTC and
`make eco-gds` at 08:49.

`make signoff ECO_SIGNOFF_FLAGS=--record` started after it. By 09:10 UTC
its checks had given:

.. code-block:: text

   PASS  lock, design, structure, size, placement, antenna, equiv, frozen,
         bench (17 of 17), grid, parasitics, corners, slack (84 of 84),
         coverage, crossings, constrained, clocks, sdc, exceptions,
         routing, lvs (22 of 22), macros
   FAIL  electrical   33 of 37 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place14787/X 307.2 fF (at most 300)

The capacitance miss is the same in all four modes. `place14787` is a
`sg13g2_buf_1` of release 1.0 whose net the apply lengthened. The last
design pass saw it (0.31 against 0.30 pF on its own extraction) and sized
it to `sg13g2_buf_2`, but the rule that keeps release 1.0's cells in place
put it back, because the larger cell overlaps a neighbour. The mend needs a
buffer where the size does not fit, as the fanout mend does. The run ended with
`SIGNOFF FAIL muriqui_crx_eco (not signed off): 29 passed; failed:
electrical`. Among the passes are gatesim (24 of 24), mutants, power, ir,
drc and goals. Its renewed rows of `runs/signoff.csv` were not kept, so the
recorded figures stay run 024's.

Our own scripts: `spi-clear` passed (`SPI CLEAR PROOF PASS`) and `xcheck`
passed on the ECO's synthesized netlist (0 of 26 control outputs unknown
over 2,424 cycles), both run by hand beside the passes with the commands of
`make eco-own-signoff`. `gate-probes`, run the same way, was stopped while
compiling its model and gave no result. In `make eco-own-signoff` after the sign-off, inputs and `xcheck` passed,
`em` failed as listed (2.992, 776 items over), and `clock-tree` failed:
insertion 3.180 ns is within 3.5 ns, but one trunk net is below Metal4 or
below double width and spacing. The fanout mend's buffers on three clock
leaves under the AGC's level gate are the likely cause, which was not
traced. The rest were still running at this record. `em` fails by design of
the grid, as `signoff/pending` lists.

Before and after, release 1.1's pre-release build (run 024) against this
one, where it has been read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 024
     - Run 025
   * - cells added by the apply
     - 310
     - 855 (821 of the new cones, 15 scan joins, 19 fanout buffers)
   * - cells swept
     - 13
     - 85
   * - nets routed by the apply
     - 561
     - 1,315
   * - electrical
     - 37 of 37
     - 33 of 37 (one pin 7.2 fF over)
   * - slack
     - 84 of 84
     - 84 of 84
   * - mutants (RTL checks)
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - bench processor time
     - 37.96 s
     - 41 to 54 s on the shared machine

CI (`.ci/run` with an empty HOME on a clean clone of commit a91d188) passed
in 39 min 52 s, `make test-eco` included.

Not done
--------

- The release run of release 1.2 from a clean checkout, its views and the
  documents of its figures.
- A design pass that buffers where a release 1.0 cell cannot grow in
  place, and one more ECO round for `place14787`.
- The sign-off verdict of this build and the rest of our own scripts.
- The grid still misses the electromigration limit (`signoff/pending`).
- `runs/022-worst-paths.tsv` and the routed picture were not renewed.
