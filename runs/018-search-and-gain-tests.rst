018: bench runs for the search, the gain and the FIFO overflow
==============================================================

Release 1.0's bench never took the search past a pause, never locked in a
bin other than the first and never read `agc[4:0]`, `AGC_GAIN` or the FIFO
overflow flag (document Verification, section Not covered, as it stood).
This revision of the bench adds, from the specification and the interface
specification and without reaching inside the design:

- a twelfth run, `search`: five bins of step 128, `SEARCH_ON` 3 and
  `SEARCH_OFF` 2, the carrier in bin 4 and away during that bin's first
  burst. In each of the nine pauses before the lock `CARRIER_FREQ` and
  `AGC_GAIN` must hold and `CARRIER_FREQ` must be nearest to the burst's
  bin; `stat_lock` must rise within the tenth burst, after the wrap, and
  within the specification's bound;
- in `bist`, the sweep order at `CARRIER_FREQ` with 15 bins (all seen, wrap to
  bin 0) and with 0 bins (bin 0 only);
- in `noise` and `offset`, `AGC_GAIN` and `agc[4:0]` against the model's
  gain after every symbol;
- in `overflow`, a burst of fast `adc_clk` edges that fills the FIFO:
  `IRQ_FLAGS` bit 4, `stat_ovf` and `stat_irq`;
- in `idle_gap`, a sweep of the decoder's latency over every place of a
  survivor bank, which catches the traceback mutant that the shorter
  `resets` case no longer caught.

Most cases got shorter fill and fewer frames. `workload` keeps its case, whose
stimulus sets the power figure, and `phases` keeps its committed case: a
shorter lead made its carrier loop settle where node setting 0 is right in
every segment, so that the run no longer needed the node steps it is there
to test.

Each new check was seen to fail on a damaged copy of a case or of the bench
outside the repository; the failing lines are in the document Verification.

Results
-------

`signoff run signoff/muriqui_crx.toml --only
lock,design,bench,coverage,mutants,gatesim --out build/signoff/tests -j 8`
on the RTL of release 1.0 (12 min 43 s, at a load of about 15 from other
jobs)::

    PASS  bench        17 of 17 items passed, 81 s
            note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 84 s
    PASS  gatesim      24 of 24 items passed, 416 s
    OPEN  mutants      1 of 2 items passed, 759 s
            fail all: 83.333 % (at least 85), 25 of 30 caught

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (eleven runs)
     - Run 018 (twelve runs)
   * - bench runs passing
     - 11 of 11
     - 12 of 12
   * - gate simulation, synthesized and final netlists
     - 22 of 22
     - 24 of 24
   * - lines covered
     - 98.7% (2,029 of 2,055)
     - 99.3% (2,041)
   * - branches covered
     - 98.1% (914 of 932)
     - 98.6% (919)
   * - mutants caught
     - 25 of 30, 19 of 20 control
     - 25 of 30, 19 of 20 control, the same survivors
   * - processor time, runs one at a time, quiet machine, same minutes
     - 75.6 s
     - 51.9 s
   * - `bench_cycles_per_bit`
     - 28.00
     - 28.00

A first sign-off run with the shorter `resets` case and before the latency
sweep caught 24 of 30: the traceback mutant (`issue_phase` held at 0, so that
blocks leave the traceback 128 cycles early) had been caught only by the
old `resets` timing, by chance. `make gate-probes` passes with the new bench
(56 gates in `bist`, `workload` and `relock`).

What failed or went unchecked
-----------------------------

- The processor time is 51.9 s against the 40 s that the sign-off tool asks
  for, timed at a slow hour of the machine. Earlier the same evening the
  bench before took 46.7 s and the new one, with the shorter `phases` case
  and without the latency sweep, 29.7 s; with both changes it would have
  taken about 34 s then (estimated, not measured). The limit is not met with
  a margin.
- The model does not follow the chip through a search pause reached from
  the reset (`CARRIER_FREQ` -14 against 12 after the first burst of
  `search`), so `search` checks the pauses and the lock against the
  specification and not against the model.
- A carrier that appears after a long search on noise is locked falsely in
  the wrong bin: the gain has climbed to about 0xE000 and the first symbols
  clip. Listed in the document Verification, section Not covered; not
  changed.
- The `search` run's lock in the tenth burst depends on its noise draw (the
  model missed that burst in 2 of 12 other draws).
