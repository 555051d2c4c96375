029: lock time from the reset over 1,000 draws (model only)
===========================================================

The documents gave the lock time from the reset for a carrier within 5 kHz
of its bin as the range of 30 model draws a level (54 to 276 symbol times
without noise, up to 1,605 at 6 dB), and the carrier loop's text said about
200 symbols. Thirty draws do not reach the loops' slow tail, so we ran the
model's `lock-time` study with 1,000 draws at each level.

The study now plays 4,500 symbol times of carrier in place of 3,000, so that
a lock in the second burst (2,048 to 4,096 symbol times, no pause, the same
bin) is seen, and it prints the 99th percentile, the slowest draw and the
locks after the first burst. Each level draws its own seeds once the trials
pass 100, and 30 trials keep their old seeds. The rule and everything the
chip does are unchanged.

.. code-block:: text

   $ python3 model/lock_qualify.py lock-time --trials 1000 --jobs 7
   rule G: {'REACQUIRE': 'stay', 'STAY_AFTER': 1024, 'STAY_LIMIT': 1, 'NODE_FIRST': 'lower32', 'LOCK_QUALIFIED': True}
   lock-time no noise: 1000 of 1000 locked, first lock 54 to 394 symbol times (median 80, 99th percentile 269, slowest seed 1885 at -3077 Hz), 0 after the first burst of 2048, lock average 2310 to 2324, lock falls 52 to 54 symbol times after the carrier
   lock-time 20.0 dB: 1000 of 1000 locked, first lock 54 to 495 symbol times (median 85, 99th percentile 282, slowest seed 2601 at -2805 Hz), 0 after the first burst of 2048, lock average 2299 to 2325, lock falls 51 to 54 symbol times after the carrier
   lock-time 6.9 dB: 1000 of 1000 locked, first lock 91 to 2295 symbol times (median 278, 99th percentile 962, slowest seed 3317 at +3239 Hz), 1 after the first burst of 2048 (2295 to 2295), lock average 1167 to 1440, lock falls 49 to 57 symbol times after the carrier
   lock-time 6.0 dB: 1000 of 1000 locked, first lock 107 to 2826 symbol times (median 396, 99th percentile 2386, slowest seed 4210 at +3001 Hz), 11 after the first burst of 2048 (2385 to 2826), lock average 895 to 1230, lock falls 39 to 57 symbol times after the carrier

The same draws under rule F (release 1.1) and rule A (release 1.0) gave
identical lines to each other: medians 63, 66, 154 and 190 symbol times,
slowest 375, 470, 2,162 and 2,554 from the same seeds as under rule G, and 1
and 9 locks after the first burst at 6.9 and 6 dB. The slow tail is
therefore the acquisition of the carrier and timing loops. The qualified
lock of release 1.2 adds 17 and 19 symbol times to the median without noise
and at 20 dB, and 124 and 206 at 6.9 and 6 dB.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (30 draws)
     - Now (1,000 draws, rule G)
   * - median, no noise and 20 dB
     - 86 and 83
     - 80 and 85
   * - slowest, no noise and 20 dB
     - 276 and 205
     - 394 and 495
   * - slowest, 6.9 and 6 dB
     - 723 and 1,605
     - 2,295 and 2,826
   * - first burst missed, 6.9 and 6 dB
     - not counted (3,000 symbol times played)
     - 1 and 11

The specification (Receiver states and search, Acquisition time and the
release 1.2 paragraph after it), the demodulator description (Carrier loop,
Lock detector) and the verification description (the `search` case's
limits) now give these figures. The bound of 12.698 ms is unchanged, since
every draw at 20 dB and without noise locked well inside the first burst.

Not run: the chip's RTL on these draws, and any draw after a soft reset.
The model starts from its reset state, which the soft reset also restores
(Receiver states and search), but that was not simulated here.
