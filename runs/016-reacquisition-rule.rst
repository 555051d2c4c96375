016: re-acquisition in the bin that last locked (model only)
=============================================================

At the weakest signal (6 dB, -3 kHz, +500 ppm, three carrier gaps of 1,500
symbol times) the model delivers 59 of 96 frames for the seeds 201 to 208
(Muriqui-CRX verification, Relock at the weakest signal). Most of the loss
comes from one pattern. The drain ends while the carrier is still off, the
entry to search moves the sweep to the next bin, and when the carrier comes
back the burst in that bin locks for 100 to 200 symbol times and drops it.
After the next drain the entry moves on again, and when that burst fails
too the 10,240-symbol pause follows. Seed 201 shows it after its second
carrier gap (times in symbol times from the carrier's return)::

    next seed 201: 8 of 12 frames, by group 3/3 3/3 0/3 2/3
      return 2: back in search, first lock 61, no lasting lock
        burst in bin 3 -897, locked +61, drain +216, burst in bin 4 +727, search +727

We gave the model receiver a re-acquisition rule for the return to search
from the drain and tried three. The chip reset, the soft reset and the BIST
hold start the sweep at bin 0 under every rule.

.. list-table::
   :header-rows: 1

   * - Rule
     - First burst after the drain
     - Carrier loop integral at the entry
   * - A `next` (the RTL today)
     - next bin of the sweep
     - restarts at that bin's offset
   * - B `stay`
     - the bin that last locked
     - restarts at that bin's offset, as a sweep load of the same bin does
   * - C `stay-keep`
     - the bin that last locked
     - kept as the drain left it

Later bursts continue the sweep order from the first burst's bin. The rule is
`REACQUIRE` in `model/receiver.py` (default `next`). `model/receiver.py` and
`model/relock_margin.py` take it as `--reacquire` and `--rule`, and
`model/reacquire.py` runs the weak-signal stimulus of `relock_margin.py`
for any set of rules and seeds. For every carrier return it reports the
first lock, and the lock that holds up to the next carrier gap (the first
lock after the last return to search in that stretch) with the bursts it
took. The relock time runs from the sample at which the carrier returns to
the one at which that lock is raised. A return counts as "no lasting lock"
if the receiver is in search when the next gap starts.

Default unchanged
-----------------

With the rule left at `next`, `python3 model/cases.py --out DIR` into a
folder outside the repository gave all 36 files of the nine cases byte for
byte equal to `tests/cases` (`cmp` on each file; `diff -rq` reported a copy
with one changed digit in `noise/adc.hex` as differing). `python3
model/relock_margin.py` printed exactly what the model before the change
printed (59 of 96 frames, 16 relocks, 2,045 to 2,491, 17 windows of 2,980
to 3,366), and `python3 model/receiver.py` printed the same nine lines.

Results
-------

The rules were chosen on the seeds 201 to 208 and checked on 209 to 216,
which were not looked at before the choice. Each set has 96 frames and 24
carrier returns. Times are over the returns with a lasting lock, in symbol
times (5,000 to the millisecond).

.. list-table:: Seeds 201 to 208 (choice)
   :header-rows: 1

   * - Rule
     - Frames
     - Lasting lock
     - No lasting lock
     - More than one burst
     - Relock time, median / mean / max
     - Mean / max (ms)
   * - A `next`
     - 59
     - 16
     - 8
     - 6
     - 1,167 / 1,502 / 4,642
     - 0.300 / 0.928
   * - B `stay`
     - 82
     - 21
     - 3
     - 2
     - 53 / 136 / 960
     - 0.027 / 0.192
   * - C `stay-keep`
     - 65
     - 15
     - 9
     - 0
     - 49 / 55 / 94
     - 0.011 / 0.019

.. list-table:: Seeds 209 to 216 (check)
   :header-rows: 1

   * - Rule
     - Frames
     - Lasting lock
     - No lasting lock
     - More than one burst
     - Relock time, median / mean / max
     - Mean / max (ms)
   * - A `next`
     - 68
     - 18
     - 6
     - 4
     - 56 / 1,043 / 6,161
     - 0.209 / 1.232
   * - B `stay`
     - 93
     - 24
     - 0
     - 3
     - 62 / 191 / 1,185
     - 0.038 / 0.237

.. list-table:: Frames per seed (of 12)
   :header-rows: 1

   * - Seed
     - 201
     - 202
     - 203
     - 204
     - 205
     - 206
     - 207
     - 208
     - 209
     - 210
     - 211
     - 212
     - 213
     - 214
     - 215
     - 216
   * - A
     - 8
     - 5
     - 0
     - 9
     - 7
     - 12
     - 9
     - 9
     - 9
     - 9
     - 6
     - 12
     - 12
     - 11
     - 3
     - 6
   * - B
     - 12
     - 11
     - 0
     - 12
     - 12
     - 11
     - 12
     - 12
     - 10
     - 12
     - 11
     - 12
     - 12
     - 12
     - 12
     - 12
   * - C
     - 12
     - 2
     - 0
     - 12
     - 12
     - 12
     - 3
     - 12
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

C relocks fastest when it works. In seeds 202 and 207, though, it keeps the
integral of a drain in which the loop had lost the carrier while it was on,
the first burst in the same bin fails with that integral, and the bursts
after the pause fall in other bins and miss. B delivers the most frames on
both sets. Over both sets it relocks 40 times within the first burst, 31 to
87 symbol times after the carrier returns, and 5 times with a second burst
in the same bin (935 to 1,185 symbol times). B is the rule we propose. Seed
203 never locks after reset (its first burst, in bin 0, misses at 6 dB), so
its 12 frames and 3 returns are lost under every rule.

With B, `python3 model/relock_margin.py --rule stay` gives 21 relocks on
201 to 208 with first windows that keep their setting of 2,032 to 2,583
(233 below `NODE_LIMIT`) and 31 windows of 2,860 to 3,367 that step the
setting, and 24 relocks on 209 to 216 with 2,037 to 2,644 (172 below) and
45 windows of 2,971 to 3,371.

The rule in cycles
------------------

Cycle 0 is the cycle in which `soft_valid` of the 512th drain symbol is
high. Cycles 0 to 2 are as today: `drain_counted` is set at the end of cycle
0, and at the end of cycle 1 the state goes to search with `search_start`.
The change is one flag in `rx_ctrl` and one select in `carrier_loop`.

.. list-table::
   :header-rows: 1

   * - End of cycle
     - Today (A)
     - B
   * - 1
     - `state` to search, `search_start` set
     - the same, and `drain_entry` set (cleared in every other cycle and
       never set when `hold` starts the search)
   * - 2
     - `sweep_next` set, burst timer restarts
     - the same, and `sweep_stay` set from `drain_entry`
   * - 3
     - `sweep_index` takes `index_next`, `base` and `freq_pending` take
       that bin's offset, `lock_average` and `carrier_lock` clear,
       `freq_load` set
     - `sweep_index` keeps its value, `base` and `freq_pending` take the
       offset of `sweep_index`; the rest as today
   * - 4
     - NCO `freq_active` takes `freq_pending`
     - the same

Later bursts load `index_next` as today, since `sweep_stay` is high only
with the entry's `sweep_next`. After `clear` the index is 0, so a hold or
reset entry still starts at bin 0. For C, `base` would also keep its value
and `freq_pending` would take `base` at the end of cycle 3.

Acquisition bound
-----------------

With the default timing (5 bins, 32 units on, 160 off, 1,792 cycles a unit
at 140 MHz) the bin k places after the first burst's bin is reached k x 192
units after the entry, and a bin comes round again after 960 units. Under B
the first burst after the drain is the bin that locked, so the two cases
swap places against today's rule. Lock is taken to come within the burst.

.. list-table::
   :header-rows: 1

   * - Carrier after a return to search from the drain
     - A, burst starts / lock by
     - B, burst starts / lock by
   * - in the bin that locked, present during the first burst
     - 768 units (9.830 ms) / 800 units (10.240 ms)
     - at the entry / 32 units (0.410 ms)
   * - in another bin
     - at the entry to 576 units / 608 units (7.782 ms)
     - 192 to 768 units / 800 units (10.240 ms)
   * - in a bin whose burst it just missed
     - 960 units (12.288 ms) later / 992 units (12.698 ms)
     - the same

The bound over every entry stays at 12.288 ms plus the lock time, at most
12.698 ms, as in the specification (Receiver states and search, Acquisition
time).

Stimulus cases
--------------

`python3 model/receiver.py --reacquire stay` on the nine cases of
`tests/cases`::

    phases    FAIL   11/ 12 frames  FRAMES_OK 11  ...  locked@59575 ... locked@120523 ... locked@180959
              channel 2: 3 frames expected, 2 delivered, 1 missing, 0 unexpected
    relock    pass    8/  8 frames  ...  locked@98035 ... locked@170975
    8 passed, 1 failed

The seven cases without a return to search print the same lines as today.
Cases written with B (outside the repository) differ from `tests/cases`
only in `phases/growth.hex` and `relock/growth.hex`. In `phases` the first
window after the second relock reads 2,776 with a wrong setting, 40 below
`NODE_LIMIT`, so the setting is kept for one window and reaches the right
one (3) only 134 symbol times after the marker of that segment's first
frame. Today's rule has the same margin in `relock`, where the first window
after the second relock reads 2,825 with a wrong setting, 9 above the limit.
C passes all nine cases.

Not checked
-----------

- The RTL is unchanged, and nothing here ran on it. The cycle table above
  is read from `rx_ctrl` and `carrier_loop`, not simulated.
- With B, `phases` loses a frame in the model. A patched RTL with a
  regenerated `phases` case would fail that run until the case or the node
  rule changes.
- At 6 dB, seed 206 under B, the first window after the first relock reads
  2,860 and steps a setting that was correct. A copy of the model outside
  the repository with `NODE_LIMIT` at 0x0C00 kept setting 0 there and read
  2,428 and 2,446 in the next windows. `relock_margin.py` counts that window
  among the wrong ones. The node rule was not changed.
- A `SWEEP` write that lowers the bin count below the bin that locked makes
  B's first burst search that bin once more, and the next burst wraps to
  bin 0. No run covered it.
- Only the weak-signal stimulus was run for the choice, at the default
  burst timing. C was not run on the seeds 209 to 216.

Commands::

    python3 model/cases.py --out DIR
    python3 model/relock_margin.py
    python3 model/reacquire.py --events 201 202 203 204 205 206 207 208
    python3 model/reacquire.py --events --rule next --rule stay 209 210 211 212 213 214 215 216
    python3 model/relock_margin.py --rule stay
    python3 model/relock_margin.py --rule stay 209 210 211 212 213 214 215 216
    python3 model/receiver.py --reacquire stay

One seed takes about 7 s; the 24 runs of the first `reacquire.py` line took
32 s on 8 processes.

Node rule, stay limit and moved carriers
----------------------------------------

Rule B was then checked against its weak points: the node window that loses
a frame in `phases`, the lack of any limit on staying, a remembered bin
beyond a lowered bin count, and a carrier that moves to another bin while it
is away. The result is rule B with three additions, each a model option whose
default leaves the model as it was.

.. list-table::
   :header-rows: 1

   * - Part
     - Model option (default)
     - Rule
   * - re-acquisition
     - `REACQUIRE`, `--reacquire` (`next`)
     - `stay`, as in rule B above
   * - first node window
     - `NODE_FIRST`, `--node-first` (`judge`)
     - `lower32`, the first window after a decoder clear steps if its
       growth exceeds `NODE_LIMIT` less `NODE_LIMIT` / 32 (2,728 at the
       default limit)
   * - stay limit
     - `STAY_AFTER` and `STAY_LIMIT`, `--stay-after` and `--stay-limit` (0,
       0)
     - 1,024 and 1, an entry after a lock that closed no node window stays
       only if the entry before it did not stay after such a lock
   * - bin check
     - always on with `stay`
     - the entry stays only if the remembered bin is below the `SWEEP` bin
       count, else it takes the next bin as today

The options are in `model/receiver.py`, `model/viterbi.py` and
`model/demod.py`. `model/reacquire.py` takes a variant as a rule and its
settings (`--rule stay,after=1024,limit=1,node=lower32`), and
`model/relock_margin.py` takes the same settings as options. We call the
combination rule F below.

The first node window
~~~~~~~~~~~~~~~~~~~~~

During a carrier gap the AGC raises the gain on the noise floor (20 LSB rms a
rail). When the carrier returns, the filter output is three to four times
its target for a few hundred symbols, so most soft decisions sit at 0 and 7.
A path's growth is the sum of its decision costs, and with saturated
decisions both the right path and the paths of a wrong setting cost less.
`node_sync` sums a window from the first decoded bit after the lock (the
decoder is gated in search), so the first window after a relock holds the
whole transient. In `phases` the gain fell from about 56,900 to 30,100 in
the 500 symbols after each relock and the filter output from about 2,300 to
the target of 640 (read from the model's symbol trace in an interactive
session on that case, not kept as a script). After the chip reset the gain
starts from its reset value, so the first lock has a smaller transient.

`python3 model/relock_margin.py --by-setting --esn0 E` runs four decoders
that each hold one node setting beside the model's own, and takes the
setting with the least growth in a window as the right one. It prints the
growth by window and setting and the mean cost of a soft decision (the lesser
of s and 7 - s). With rule A on the seeds 201 to 208, leaving out the windows
that end a lock and those without a clear right setting, it gave the growth
ranges below, with the number of windows in parentheses and the mean cost of
a decision:

.. list-table:: Node window growth, rule A, seeds 201 to 208
   :header-rows: 1

   * - Window
     - 6 dB
     - 12 dB
     - 20 dB
   * - first after the reset, right setting
     - 2,330 to 2,445 (6), cost 1.10
     - 1,848 to 1,924 (7), 0.91
     - 1,772 to 1,804 (8), 0.86
   * - first after a relock, right setting
     - 2,045 to 2,465 (10), 1.07
     - 1,600 to 2,098 (10), 0.80
     - 1,459 to 2,013 (12), 0.74
   * - first after a relock, wrong setting
     - 2,980 to 3,333 (6), 1.04
     - 2,820 to 3,203 (14), 0.82
     - 2,773 to 3,228 (12), 0.74
   * - later, right setting
     - 2,367 to 2,803 (81), 1.16
     - 2,061 to 2,189 (121), 1.04
     - 2,051 to 2,122 (125), 1.02
   * - later, wrong setting
     - 3,297 to 3,366 (12), 1.16
     - 3,195 to 3,312 (30), 1.04
     - 3,240 to 3,360 (31), 1.02

With rule F the relocks come earlier and the first windows after a relock
read lower still: 2,032 to 2,518 (11) right and 2,951 to 3,295 (9) wrong at
6 dB, 1,567 to 1,742 and 2,764 to 2,882 at 12 dB, 1,476 to 1,628 and 2,762
to 2,834 at 20 dB. One window at 6 dB had no clear right setting (seed 206,
first window after the first relock, 2,860 with the settings at 2,860,
3,106, 3,075 and 2,709): the carrier loop changed its phase during the
window, and no rule on that window keeps the setting that later proves
right. At 20 dB a wrong setting in a first window reads 2,762 to 2,834 under
either rule, around `NODE_LIMIT`, which is why `relock` passes by 9 counts
(2,825) under A and `phases` keeps a wrong setting at 2,776 under B. In the
20 dB runs rule A kept a wrong setting in 7 first windows after a relock
(2,773 to 2,810), and each cost a window.

We tried four node rules for the first window after a decoder clear, on top
of rule B. The stimulus-case runs of the last three also had the stay limit
of rule F, which never acts in them.

.. list-table:: First-window rules, seeds 201 to 208, nine stimulus cases
   :header-rows: 1

   * - Rule
     - Frames of 96
     - Stimulus cases
   * - `judge` (today)
     - 82
     - `phases` 11 of 12
   * - `skip`, never steps on the first window
     - 72
     - `errors`, `idle_gap` and `phases` lose frames (with A: `errors`,
       `idle_gap`, `relock`)
   * - `settle`, sums nothing for 512 symbols, then a full window
     - 81
     - all pass
   * - `lower16`, limit less a sixteenth (2,640)
     - 82
     - all pass
   * - `lower32`, limit less a thirty-second (2,728)
     - 82
     - all pass

`skip` and `settle` cost a window or half of one on every lock with a wrong
setting. `lower16` lies in the middle of the readings of 201 to 208, but on
the seed 216 the first window after the second relock reads 2,644 with the
right setting, steps it and loses a frame. `lower32` lies between that
reading and the lowest wrong first window at 20 dB (2,762), 84 above the one
and 34 below the other. We chose `lower32`, using the seed 216 from the set
209 to 216, which no longer counted as unseen. The margin of 34 is thin and
depends on the noise floor that the AGC follows during a gap.

Stay limit and bin check
~~~~~~~~~~~~~~~~~~~~~~~~

A lock that closed no node window since the decoder clear (fewer than 1,024
symbols in lock and drain) is short. Most short locks in these runs are the
same gain transient: a burst in the right bin locks within about 60 symbol
times of the carrier's return and drops 100 to 300 symbol times later, and
the next burst in the same bin holds the lock (seed 201, third return:
locked +51, drain +212, burst in bin 0 +724, locked +960). A limit must
therefore allow one stay after a short lock.

.. list-table:: Stay limits with `node=lower32`, seeds 201 to 208
   :header-rows: 1

   * - Variant
     - Frames
     - Lasting lock
     - Entries kept from staying
     - Relock time, median / mean / max
   * - no limit
     - 82
     - 21
     - 0
     - 53 / 136 / 960
   * - `limit=1`, at most one stay in a row
     - 68
     - 18
     - 11
     - 59 / 779 / 5,250
   * - `limit=2`
     - 78
     - 20
     - 8
     - 52 / 282 / 1,565
   * - `after=1024`, no stay after a short lock
     - 78
     - 20
     - 3
     - 54 / 172 / 1,477
   * - `after=1024,limit=1` (F)
     - 82
     - 21
     - 0
     - 53 / 136 / 960
   * - `after=1024,limit=2`
     - 82
     - 21
     - 0
     - 53 / 136 / 960

A plain count of stays in a row also stops the stay after a long lock that
follows a stay, so it loses B's gain from the second carrier gap on. F bounds
the sweep to two bursts in a row in the same bin after short locks and keeps
all of B's gain. Its limit never acted in any run here, including the moved
carriers below, so the data do not show it to be needed; it is there for
the case the model does not produce, a lock that keeps ending early in a bin
the carrier is not in.

The bin check acts only when `SWEEP` is written with fewer bins than the
remembered index, which no run here does. It was seen to act in `demod.Demod`
directly: after four sweeps of 5 bins (bin 3), a stay with 5 bins stays in
bin 3, and a stay with 3 bins moves to bin 0.

Moved carriers and bin edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stimulus of `relock_margin.py` was run at 6 and 12 dB with other
carriers (`--esn0`, `--carrier`): at the edges of bin 0 (+-4.9 kHz), inside
bin 1 (+12 kHz) and bin 4 (-21 kHz), and moved by one step of 9.766 kHz in
the first gap and back in the third (-3 kHz to +6.8 kHz or to -12.8 kHz). The
model splices waveforms made with each carrier in the middle of each gap,
where the ADC sees the same noise whatever the carrier. Seeds 201 to 208, 96
frames and 24 returns in each row, relock times in symbol times.

.. list-table:: Moved carriers, rule A against rule F
   :header-rows: 1

   * - Carrier (kHz)
     - Es/N0
     - Frames A / F
     - No lasting lock A / F
     - Relock median A / F
     - Relock mean A / F
     - Relock max A / F
   * - +4.9
     - 6 dB
     - 71 / 94
     - 4 / 0
     - 501 / 54
     - 1,074 / 249
     - 5,782 / 1,441
   * - +4.9
     - 12 dB
     - 91 / 96
     - 0 / 0
     - 48 / 50
     - 49 / 48
     - 75 / 70
   * - -4.9
     - 6 dB
     - 65 / 92
     - 6 / 0
     - 1,121 / 52
     - 1,643 / 432
     - 5,663 / 5,085
   * - -4.9
     - 12 dB
     - 91 / 96
     - 1 / 0
     - 59 / 47
     - 463 / 47
     - 2,116 / 69
   * - +12
     - 6 dB
     - 56 / 67
     - 5 / 2
     - 1,601 / 1,679
     - 1,605 / 1,490
     - 4,839 / 4,651
   * - +12
     - 12 dB
     - 84 / 92
     - 0 / 0
     - 49 / 54
     - 299 / 215
     - 1,685 / 1,410
   * - -21
     - 6 dB
     - 5 / 5
     - 20 / 20
     - 4,636 / 5,274
     - 4,443 / 5,286
     - 7,339 / 7,339
   * - -21
     - 12 dB
     - 57 / 50
     - 4 / 8
     - 1,038 / 79
     - 1,286 / 1,501
     - 7,038 / 7,038
   * - -3, +6.8, +6.8, -3
     - 6 dB
     - 64 / 89
     - 6 / 0
     - 1,354 / 60
     - 1,596 / 552
     - 5,436 / 3,584
   * - -3, +6.8, +6.8, -3
     - 12 dB
     - 86 / 96
     - 0 / 0
     - 54 / 46
     - 529 / 48
     - 2,272 / 84
   * - -3, -12.8, -12.8, -3
     - 6 dB
     - 74 / 59
     - 3 / 10
     - 967 / 62
     - 950 / 822
     - 2,760 / 5,022
   * - -3, -12.8, -12.8, -3
     - 12 dB
     - 87 / 95
     - 2 / 0
     - 51 / 46
     - 437 / 239
     - 1,791 / 2,258

F loses in two rows. In both the carrier is more than one step from the bin
that locked, and the burst in that bin still locks briefly on the gain
transient. With the carrier at -12.8 kHz and 6 dB, seed 201 shows it:
burst in bin 0, locked +60, drain +358, burst in bin 0 again +870, no lock,
and the pause. Rule A reaches bin 2 one burst after the brief lock in bin 1
and relocks there. The carrier loop pulls in well beyond half a bin:
a carrier at -21 kHz locked in bin 0 at 12 dB, and one at -3 kHz in bin 1 at
6 dB (seed 205 with `after=1024`), so the bin that locked says little about
where a carrier has moved. With
`after=1024` alone instead of F these two rows gave 50 and 47 frames, no
better.

The relock time
~~~~~~~~~~~~~~~

`model/reacquire.py` now prints one line for every carrier return::

    RELOCK return=3 on=213365 lock=221043 time=960 ms=0.192 locks=2 bursts=2 bin=0
    RELOCK return=2 on=142265 lock=none time=none locks=1

`on` is the ADC sample at which the carrier returns (the end of the gap, a
case event in `meta.hex`). The lasting lock is the last rise of
`carrier_lock` from search before the next gap starts (or the case ends),
taken only if the receiver is not in search at that point, and `lock` is the
sample taken as it rises. A lock lost and regained within the drain is the
same lock. `time` is `lock` minus `on` in symbol times of 8 samples, and
`ms` the same at 5,000 symbol times to the millisecond. Relocks that took
more than one burst or lock are included, and `locks` and `bursts` count
the rises of `carrier_lock` from search and the bursts from the return (a
burst running at the return included) up to the lasting lock. A return with
no lasting lock prints `lock=none` and is left out of the times. The line
replaces the description of each return quoted at the top of this record, and
`--events` still lists the bursts and state changes. A testbench
has every field: the event from `meta.hex`, the sample counter at the rise
of `carrier_lock`, and `sweep_next` and the sweep index for the bursts.

Final rule and check
~~~~~~~~~~~~~~~~~~~~

F was chosen on the seeds 201 to 208 and checked on 217 to 224, which were
not run before the parts of F were chosen (they were run once with
`lower16` in place of `lower32`, with the same 94 frames).

.. list-table:: Rules A, B and F
   :header-rows: 1

   * - Seeds
     - Rule
     - Frames
     - Lasting lock
     - More than one burst
     - Relock time, median / mean / max
     - Mean / max (ms)
   * - 201 to 208
     - A
     - 59
     - 16
     - 6
     - 1,167 / 1,502 / 4,642
     - 0.300 / 0.928
   * - 201 to 208
     - F
     - 82
     - 21
     - 2
     - 53 / 136 / 960
     - 0.027 / 0.192
   * - 209 to 216
     - A
     - 68
     - 18
     - 4
     - 56 / 1,043 / 6,161
     - 0.209 / 1.232
   * - 209 to 216
     - F
     - 93
     - 24
     - 3
     - 62 / 191 / 1,185
     - 0.038 / 0.237
   * - 217 to 224
     - A
     - 48
     - 13
     - 4
     - 1,572 / 1,936 / 4,490
     - 0.387 / 0.898
   * - 217 to 224
     - F
     - 94
     - 24
     - 4
     - 54 / 203 / 1,051
     - 0.041 / 0.210

B gave the same figures as F on all three sets. Frames per seed, 217 to 224:
A 3, 7, 6, 4, 6, 5, 12, 5 and F 12, 12, 12, 11, 11, 12, 12, 12. Under F,
`relock_margin.py` gives first windows that keep their setting after a
relock of 2,032 to 2,583 (201 to 208), 2,037 to 2,644 (209 to 216, 84 below
the first-window limit) and 2,045 to 2,524 (217 to 224).

`python3 model/receiver.py` with F passes all nine cases. The seven without
a return to search print the same lines and node windows as today. In
`phases` both rules relock in the first burst after the drain, A in the
next bin and F in the bin that locked, and the carrier loop settles at
another phase. Under A every segment keeps setting 0. The first windows after the second and third relocks read
2,776 and 2,827 with a wrong setting and step, both segments reach setting 3
three windows after the lock, and all 12 frames come out. In `relock` every
lock keeps setting 0, where A needs setting 3 after the second relock. Cases written with F (outside the repository)
differ from the committed `tests/cases` only in `phases/growth.hex` and
`relock/growth.hex`.

The rule in cycles (F)
~~~~~~~~~~~~~~~~~~~~~~

Cycle 0 is again the cycle in which `soft_valid` of the 512th drain symbol is
high. F adds four flip-flops to the RTL, and no counter.

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Reset and hold
     - Changes
   * - `first_window`
     - `node_sync`
     - set by `rst_n` and by `clear`
     - cleared at the end of the cycle in which `window_done` is high
   * - `drain_entry`
     - `rx_ctrl`
     - cleared, never set by `hold`
     - set at the end of cycle 1 when the state goes from drain to search,
       cleared at the end of cycle 2
   * - `sweep_stay`
     - `rx_ctrl`
     - cleared
     - at the end of cycle 2 takes `drain_entry` and (`window_closed` or not
       `short_stay`), cleared at the end of cycle 3
   * - `short_stay`
     - `rx_ctrl`
     - cleared by `rst_n` and `hold`
     - at the end of cycle 2, if `drain_entry`, takes not `window_closed`
       and not `short_stay`, otherwise holds

`window_closed` is `first_window` inverted, a new output of `decoder`.
`node_sync` compares the window sum with `node_limit - (node_limit >> 5)`
while `first_window` is set and with `node_limit` otherwise, so a 16-bit
subtractor and a multiplexer come in front of the existing comparator, and
`node_setting` and `metric_clear` change in the same cycle as today. In cycle
2 the decoder is not yet cleared (`clear_decoder` rises at the end of cycle
2), so `window_closed` still describes the lock that ended, and
`first_window` is set again at the end of cycle 3. In cycle 3 `sweep_next`
and `sweep_stay` are high together, and `carrier_loop` loads `sweep_index`,
`base` and `freq_pending` from `sweep_index` if `sweep_stay` is high and
`sweep_index` is below `bins_used`, and from `index_next` otherwise (a 4-bit
comparator and multiplexer). The NCO takes the frequency at the end of cycle
4 as today. The stay limit on its own costs `short_stay` and the wire from
`first_window`, which the node rule already needs.

If the 1,024th decoded bit since the clear comes with the last drain symbol,
its window closes some cycles after cycle 2, behind the ACS pipeline, so the
RTL sees a short lock where the model counts a long one. The model was not
made to follow this case, which needs exactly 1,024 decoded symbols.

Default unchanged
~~~~~~~~~~~~~~~~~

With every option at its default, `model/cases.py` of the
last commit, run against the model files of the work tree, wrote all 36 files
of the nine cases byte for byte equal to the committed `tests/cases` (`cmp`
on each file). `python3 model/relock_margin.py` printed the same lines as
before the change (59 of 96 frames, 16 relocks, 2,045 to 2,491, 17 windows of
2,980 to 3,366), and `python3 model/receiver.py` on the committed cases
printed the same nine lines as the model of the last commit. A variant with an unknown setting, an unknown
node rule or two carriers for four stretches is refused by
`model/reacquire.py` with an error.

Not checked
~~~~~~~~~~~

- Nothing here ran on the RTL. The cycle table is read from `rx_ctrl`,
  `node_sync` and `carrier_loop`, not simulated.
- F loses frames against A when the carrier has moved more than one step from
  the bin that locked (59 against 74 at -12.8 kHz and 6 dB, 50 against 57
  at -21 kHz and 12 dB). The seed 206 still loses a frame under F to the
  window in which the carrier loop changes phase.
- The first-window limit is 34 counts above the lowest wrong first window
  at 20 dB and 84 below the highest right one at 6 dB. Both readings depend
  on the AGC's gain during the gap, which follows the noise floor at the
  ADC. The model's floor is 1% of full scale a rail. A lower floor would
  lengthen the transient. No other floor was run.
- The stay limit never acted in a run of rule F. The bin check was seen only
  on `demod.Demod` directly.
- The case checks used the cases of release 1.0, written to a folder
  outside the repository, since the bench's cases were being shortened at
  the time (run 018). A `phases` case shortened to a lead of 1,300 symbol
  times passes under A and delivers 6 of 12 frames under B and under F with
  `lower16`, `lower32` or `settle`; its lead had been sized for rule A, and
  the bench kept the committed case (run 018).
- Only the weak-signal stimulus and its variants were run, at the default
  burst timing. C was not run again.

Commands::

    python3 model/relock_margin.py --by-setting --esn0 6     # also 12 and 20
    python3 model/relock_margin.py --by-setting --esn0 6 --rule stay --stay-limit 1 --stay-after 1024 --node-first lower32
    python3 model/reacquire.py --rule stay,node=lower16 --rule stay,node=lower32 --rule stay,node=skip \
        --rule stay,node=settle --rule stay,limit=1,node=lower32 --rule stay,limit=2,node=lower32 \
        --rule stay,after=1024,node=lower32 --rule stay,after=1024,limit=2,node=lower32
    python3 model/reacquire.py --events --esn0 6 --carrier=-3000,-12766,-12766,-3000 \
        --rule next --rule stay,after=1024,limit=1,node=lower32 --rule stay,after=1024,node=lower32
    python3 model/reacquire.py --events --rule next --rule stay --rule stay,after=1024,limit=1,node=lower32 \
        217 218 219 220 221 222 223 224
    python3 model/relock_margin.py --rule stay --stay-limit 1 --stay-after 1024 --node-first lower32
    python3 model/receiver.py --cases DIR --reacquire stay --stay-limit 1 --stay-after 1024 --node-first lower32

The moved-carrier table comes from twelve runs like the second
`reacquire.py` line (`--carrier` +4900, -4900, +12000, -21000,
-3000,+6766,+6766,-3000 and -3000,-12766,-12766,-3000 at `--esn0` 6 and
12), 30 to 40 s each on 8 processes.
