Demodulator
===========

The demodulator turns the 12-bit I and Q samples from the sample FIFO into one
pair of 3-bit soft decisions per symbol. A carrier NCO and mixer take out the
frequency offset, a matched filter decimates to two samples a symbol, a
digital gain brings the symbol level to a fixed target, and a cubic Farrow
interpolator, steered by a Gardner timing loop, picks the mid-symbol and
on-time points. The on-time pairs drive the Costas carrier loop, the lock
detector, the AGC and the soft quantizer.

The group module is `demod` (`rtl/demod.sv`). Its units, in data order, are
`nco_mixer`, `mf_decim`, `agc`, `farrow_interp`, `timing_loop` and
`carrier_loop`. The Python model `model/demod.py` has the same arithmetic and
gives the same soft decisions, bit for bit, for the same accepted samples.

Data formats
------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Format and scale
   * - `smp_i`, `smp_q`
     - 12
     - two's complement ADC codes
   * - mixer output
     - 12
     - two's complement, unity gain, saturated
   * - filter sum
     - 27
     - sum of 64 products of 12-bit data and 12-bit coefficients
   * - gain output, interpolants
     - 12
     - two's complement, symbol level 320 on a clean signal
   * - interval counter, step
     - 18
     - unsigned, 16 fraction bits, one filter sample is 65,536
   * - NCO phase, frequency word
     - 32
     - one turn is 2^32, one LSB of the word is 40 MHz / 2^32 = 9.3 mHz
   * - `freq_word`
     - 16
     - bits 31:16 of the word in use, 610 Hz per LSB, two's complement
   * - `agc_gain`
     - 16
     - bits 15:12 exponent, bits 11:0 mantissa fraction
   * - `lock_level`
     - 16
     - lock detector average, two's complement

NCO and mixer
-------------

The phase accumulator advances once per accepted sample by the frequency word
F. Phase bits 31:22 address a quarter-wave table of 256 entries,
round(2047 sin(2 pi (k + 1/2) / 1024)), so the table covers the four
quadrants by mirroring and negation. The half-index offset makes the quarter
wave symmetric. The table is `rtl/demod_sine_rom.sv`.

The mixer rotates each sample by minus the phase::

   I' = sat12((I cos + Q sin + 1024) >> 11)
   Q' = sat12((Q cos - I sin + 1024) >> 11)

Two multipliers serve both rails, taking the cosine products in one cycle and
the sine products in the next. Every multiplier in the demodulator is built
as two narrow halves (12 x 6 for a 12 x 12 product) that are registered apart
and added in the following stage, because a full 12 x 12 multiplier needs
about 6 ns at the slow corner.

F is the sum of the sweep offset, the loop integral and the proportional term
(see Carrier loop). A frequency offset of +5 kHz is corrected by
F = 536,871.

Matched filter
--------------

The 64 coefficients are a root-raised-cosine pulse with roll-off 0.35 at
8 samples a symbol, sampled at t = (k - 31.5) / 8 symbols, scaled so that
the two centre taps are 2047, and rounded to 12 bits. The pulse is symmetric,
h(63 - k) = h(k):

.. list-table::
   :header-rows: 1

   * - k
     - h(k)
     - k
     - h(k)
     - k
     - h(k)
     - k
     - h(k)
   * - 0
     - 11
     - 8
     - -49
     - 16
     - 82
     - 24
     - -53
   * - 1
     - 22
     - 9
     - -39
     - 17
     - 7
     - 25
     - 224
   * - 2
     - 27
     - 10
     - -13
     - 18
     - -94
     - 26
     - 569
   * - 3
     - 23
     - 11
     - 26
     - 19
     - -204
     - 27
     - 952
   * - 4
     - 11
     - 12
     - 71
     - 20
     - -298
     - 28
     - 1332
   * - 5
     - -8
     - 13
     - 109
     - 21
     - -352
     - 29
     - 1666
   * - 6
     - -28
     - 14
     - 131
     - 22
     - -340
     - 30
     - 1914
   * - 7
     - -44
     - 15
     - 124
     - 23
     - -243
     - 31
     - 2047

The magnitudes of h add up to 22,226, so a full-scale input cannot overflow
the 27-bit sum. The table is `rtl/demod_coef_rom.sv`.

Mixed samples collect in a staging register. When four are there and the
multipliers are free, all four shift into the 64-sample delay line at once,
so the line stays still for the whole computation and is clocked once every
four samples. Multiplier m of each rail takes taps m, m + MF_MULTS,
m + 2 MF_MULTS and so on, one per cycle, and the products are summed in pairs
and accumulated.

In search mode only multiplier 0 of each rail runs. It takes the 14 central
taps (25 to 38) in 14 cycles, which hold 96% of the filter energy, so the
symbol level changes by less than 4% when the full filter is switched in. The
other multipliers and their operand registers sit behind a clock gate that
stays closed. A full-filter result is held until the time a search-mode
result would be ready, so the loops downstream see the same timing in both
modes, also across the switch.

.. list-table::
   :header-rows: 1

   * - `MF_MULTS`
     - Cycles per output
     - Budget
   * - 5
     - 13
     - 14
   * - 6
     - 11
     - 14
   * - 7
     - 10
     - 14
   * - 8
     - 8
     - 14
   * - search mode
     - 14
     - 14

In search mode the filter uses the whole budget, so four samples that arrive
in 13 cycles would find it busy. The staging register then holds the group,
and one more sample, until the filter is free. Since the samples keep their
average rate, the backlog never grows beyond a cycle or two.

Gain and AGC
------------

The gain register G (`agc_gain`) is a small floating-point number: the
exponent e = G[15:12] selects 12 bits of the filter sum and the mantissa
scales them::

   x = sat12((sat12(S >>> (22 - e)) * (1024 + G[11:2]) + 512) >> 10)

The gain is 2^(e - 22) (1 + G[11:0] / 4096), so one step of the exponent is
6 dB and the code is close to logarithmic. One multiplier scales I and then Q.

Once a symbol the AGC compares the on-time level with the target::

   G = clamp(G + ((640 - |I| - |Q|) >>> 4), 0, 65535)

which puts a clean symbol at a level of 320 on each rail. A level error of
1 dB moves G by about 4 per symbol, and a 6 dB step of the input level is
63% corrected after about 180 symbols. G resets to 0x8800. The model's test
signal at about 40% of full scale settles near G = 0x7440.

`agc_code` is G[15:11], the exponent and the top mantissa bit, so it rises by
one for about 3 dB of digital gain and by two for 6 dB. A code far above the
middle means the analog gain ahead of the ADC is too low.

A new G is taken into the gain stage after each filter output, so the value
from a symbol applies from the second filter output after it.

The AGC also averages its level error over about 32 symbols::

   A = A + (((640 - |I| - |Q|) - A) >>> 5)

A starts at 640, the error of a silent input, on reset and clear, and the
gain counts as settled (`gain_settled`) while A lies between -480 and 480, a
mean level between 160 and 1,120. The step is registered with the gain
update, the sum and the compare take one cycle each after it, and the lock
detector reads the flag eight cycles after the symbol, so the flag always
holds that symbol's outcome. A stays within the range of the level error,
-3,456 to 640, so it needs 13 bits and no saturation. During a gap with a
noise floor 30 dB below the returning carrier the gain climbs to about
0xD000 to 0xF000, and at 20 dB the lock came 315 to 404 symbol times after
the carrier returned (`python3 model/lock_qualify.py relock-window --trials
96 --seed 2000`), most of it spent bringing the gain down.

Interpolator and timing loop
----------------------------

The I rail is taken one filter sample (half a symbol) later than Q, which
lines up the two rails of the offset signal. Each rail has a cubic Farrow
interpolator of the Catmull-Rom form between x0 and x1, with x-1 and x2 the
outer samples and mu the fractional interval in 10 bits. With the doubled,
integer coefficients::

   a3 = sat14(x2 - x-1 + 3 (x0 - x1))
   a2 = 2 x-1 - 5 x0 + 4 x1 - x2
   a1 = x1 - x-1
   t2 = sat14(((a3 mu) >> 10) + a2)
   t1 = sat14(((t2 mu) >> 10) + a1)
   y  = sat12(x0 + ((t1 mu + 1024) >> 11))

The three multiplies of Horner's rule run on one multiplier a rail. A second
interpolation from the same samples runs one cycle behind the first.

The interval counter o holds the time of the next interpolation in filter
samples, relative to x0 of the current window. When a filter output arrives,
the counter follows this rule, with w the present step:

.. list-table::
   :header-rows: 1

   * - Case
     - Interpolations
     - New counter
   * - o - 1 >= 1
     - none
     - o - 1
   * - o - 1 < 1 and o - 1 + w >= 1
     - one, at o - 1
     - o - 1 + w
   * - o - 1 + w < 1
     - two, at o - 1 and o - 1 + w
     - o - 1 + 2w

A symbol clock that is slow against the ADC therefore now and then gives an
output with no interpolation, and a fast one an output with two, and no
half-symbol point is lost or repeated.

The interpolations alternate between mid-symbol and on-time. At every on-time
pair the Gardner detector and the loop filter work on both rails::

   p = mid ((last - on) >>> 1)              for each rail
   integral = sat16(integral + (pI >>> 6) + (pQ >>> 6))
   control  = clamp((integral >>> 8) + (pI >>> 7) + (pQ >>> 7), -16384, 16384)
   w = 65536 + control

The detector slope is about 110,500 per symbol of timing error at the target
level, which gives Kp = 0.013, Ki = 1.0e-4 per symbol, a damping of 0.65 and
a loop bandwidth BnT of 0.005. A symbol clock 500 ppm off needs a control of
33. The integral saturates at 16 bits, which still allows a control of 128.
A wider integral let the clipped symbols after a carrier gap drive it to a
rate error of nearly 5%, from which the loop never returned. The step is
written five cycles after the on-time interpolant leaves the
interpolator (the limit is seven), before the next filter output arrives.
When the on-time interpolant is the second one of a filter output, the step
lands in the cycle just before the next gain-stage output, so that case has
no cycle to spare (6 times in 45,493 outputs of the workload).

Carrier loop
------------

The Costas detector works on the on-time pair, with the sign of zero taken as
positive::

   e = sgn(I) Q - sgn(Q) I
   integral = integral + 64 e              (32 bits, wraps)
   F = sweep offset + integral + 4096 e

The detector slope is about 400 per radian, which gives Kp = 0.019,
Ki = 3.0e-4 per symbol, a damping of 0.56 and BnT = 0.009. For any offset up
to 5 kHz, without noise and at 20 dB, the lock comes in a median of about 65
symbols under the lock rule of releases 1.0 and 1.1 and about 80 under
release 1.2's. The loops have a slow tail that is the same under every lock
rule, and the slowest of 1,000 model draws at 20 dB locked after 470 and 495
symbols, well within the first burst of 2,048. The section Lock detector
gives the spread.

The NCO must see a new word at a fixed sample, or the model and the RTL would
drift apart by a sample now and then. Every word therefore carries a tag, the
number (modulo 4) of the sample group whose filter output gave the symbol,
plus 3. The NCO loads the word with the last sample of the tagged group. In
the regular sample pattern the word is written 38 cycles after the last
sample of its own group and loaded at 42.

The sweep steps through the bins 0, +step, -step, +2 step, -2 step and so on,
with `sweep_bins` bins (0 acts as 1) and the step `sweep_step` in units of
2^16 of the word. With the default step of 16 a bin is 9.77 kHz wide. Each
`sweep_next` moves to the next bin, wrapping to bin 0, clears the loop
integral and the lock detector, and loads the new offset into the NCO at
once. From a bin at or beyond a reduced `SWEEP` bin count, the next bin is
bin 0. The first `sweep_next` after a clear stays at bin 0, so the first
burst of a search starts without an offset. The offset stays in F when the
receiver locks, and the integral keeps what it acquired.

Lock detector
-------------

The lock statistic is minus the real part of (I + jQ)^4, which is large and
positive for a locked QPSK signal at any of the four phases and averages near
zero for noise::

   i = I >>> 3, q = Q >>> 3
   d = sat11((i i - q q) >>> 6)
   c = sat11((i q) >>> 5)
   s = sat13(c c - d d)
   L = sat16(L + ((s - L) >>> 7))      while gain_settled
   L = 0                               otherwise

One multiplier takes the five products in turn, and `lock_level` is L. A
dwell count D beside it takes each symbol as follows::

   D = min(D + 1, 128)                 if L >= 800
   D = max(D - 2, 0)                   if 512 <= L < 800
   D = 0                               if L < 512

The multiplier then takes the same statistic on the mid-symbol pair, the I
and Q values that the timing loop interpolated half a symbol before the
on-time pair, and averages it as M after the lock decision. The margin of
the two updated averages is then compared, and the next symbol's decision
reads it as two flags::

   M = M + ((s_mid - M) >>> 7)         while gain_settled
   M = 0                               otherwise
   R = (L - M >= 640), F = (L - M < 0) after the update of M

`carrier_lock` rises when L reaches 1,200 or D reaches 128, and R is set.
It falls when L drops below 512 or F is set. So the margin that a decision
reads is that of the symbol before. A sweep step or a clear sets L, M, D,
R, F and the lock to zero.

Both averages stay within the range of s, -4,096 to 4,095, since each update
moves an average towards s and never past it, so M needs 13 bits and no
saturation. The steps of the lock sequence after the decision each add at
most seven bits: (s_mid - M) >>> 7 is the difference of the bits above the
seventh less the borrow of the low seven bits; M's low seven bits and their
carry come one step before its high six; the margin's borrow of the low
seven bits comes one step before its high part, and the flags compare only
that high part, since L - M >= 640 exactly when (L - M) >>> 7 >= 5.

We hold L and M at zero while the AGC reports the gain unsettled (Gain and
AGC), because a gain that has climbed on silence or on a low noise floor
clips both rails at the gain stage. A clipped pair is a perfect 45-degree
point and adds 4,095 to the average whatever the carrier's phase or
frequency. The lock therefore rests only on symbols taken at a settled gain,
and so does every node window of the decoder, which starts at the lock.

The statistic of OQPSK does not average to zero on a carrier that the loop
does not track. The rails then pick up each other's half-symbol
transitions, and L wanders with medians of 275 to 591 at any carrier phase,
with excursions past 800 of up to 70 symbols and, rarely, long enough to
meet the level or dwell rule. Turning the carrier by 90 degrees moves the
on-time pair to the mid-symbol instants and back, so on a turning carrier M
has the same mean as L and L - M averages to zero. On a tracked carrier the
mid-symbol pair falls on the transitions and M stays small, so L - M is
close to L. A tracked carrier at 6 dB settles with L between about 900 and
1,250 and may hover near 800 for some hundred symbols first, which is why D
falls on a dip and does not restart.

.. list-table::
   :header-rows: 1

   * - Input
     - L and the lock
   * - locked, no noise
     - about 2,300 (2,310 to 2,324)
   * - locked, Es/N0 6.9 dB
     - about 1,300 (1,167 to 1,440)
   * - noise only
     - at most 540 seen in 20,000 symbols
   * - carrier 44 to 292 kHz from the bin, 20 and 40 dB
     - at most 956, longest run at 800 or above 70 symbols, in 2.1 million
       symbols; no lock
   * - carrier 35 to 41 kHz from the bin, 20 and 40 dB
     - the loop pulled in 1 of 96 draws of 16,000 symbols; in 17 of the
       other 95 it held the carrier for up to some hundred symbols before it
       slipped, L reached up to 2,396 and L - M up to 2,502, so the lock
       can rise while the loop holds the carrier
   * - carrier 36 to 38 kHz from the bin, 20 dB, lock in use
     - 27 locks in 120 draws of 30,000 symbols, each with the loop's
       integral within 3.1 kHz of the carrier at the rise
   * - carrier 40, 80 or 140 kHz from the bin, 20 dB, lock in use
     - 10 locks in 1,200 draws of 30,000 symbols, all at 40 kHz with the
       loop's integral within 1.8 kHz of the carrier; without M the same
       draws gave 2 more, at 80 and 140 kHz with the loop near bin 0
   * - signal lost, noise floor at 1% of full scale
     - 0 within 39 to 57 symbols, as the gain leaves its settled range

The figures come from `python3 model/lock_qualify.py` with the studies
`lock-time` (`--trials 1000`: 1,000 draws at each level, a carrier within
5 kHz of the only bin for 4,500 symbol times from the reset, with no search
pause), `untracked` (the lock held off;
132 carriers of 16,000 symbols, and 96 more with `--offsets
35,36,37,38,39,41 --draws 4 --seed 5000`) and `beyond-pull-in` (`--trials
1200`, and `--offsets 36,37,38 --trials 120 --seed 7000`). `lock-time` also gives the time
from the reset to the lock, in symbols, over its 1,000 draws at each level.
A lock after 2,048 symbols means that the first burst missed the carrier and
the second burst, in the same bin, locked:

.. list-table::
   :header-rows: 1

   * - Es/N0
     - Median
     - 99th percentile
     - Slowest
     - After the first burst
   * - no noise
     - 80
     - 269
     - 394
     - none
   * - 20 dB
     - 85
     - 282
     - 495
     - none
   * - 6.9 dB
     - 278
     - 962
     - 2,295
     - 1 draw
   * - 6 dB
     - 396
     - 2,386
     - 2,826
     - 11 draws (2,385 to 2,826)

Under the lock rule of releases 1.0 and 1.1 (`--rule A` and `--rule F` give
the same times) the same draws lock sooner, in medians of 63, 66, 154 and
190 symbols, but the slowest draws are the same ones (375, 470, 2,162 and
2,554 symbols), and at 6 dB 9 of them miss the first burst. The tail therefore comes from the acquisition of the carrier and
timing loops and not from the lock rule.

The same script finds no lock in 30 draws each of noise at 155 codes rms
after 4,000 symbol times of silence (`silent-noise`) and of a carrier 90 to
120 kHz from the only bin after that silence (`silent-carrier`).

Releases 1.0 and 1.1 raise the lock when L reaches 800 and keep no settled
gain and no M. The rule above is release 1.2's (`eco/rtl.patch`), and the
model follows it under rule G of `model/cases.py`.

Soft decisions
--------------

The on-time values are quantized in steps of 128, with the sign boundary
between codes 3 and 4::

   soft = clamp(3 - (v >>> 7), 0, 7)

.. list-table::
   :header-rows: 1

   * - v
     - soft
   * - 384 and above
     - 0
   * - 256 to 383
     - 1
   * - 128 to 255
     - 2
   * - 0 to 127
     - 3
   * - -128 to -1
     - 4
   * - -256 to -129
     - 5
   * - -384 to -257
     - 6
   * - below -384
     - 7

A clean symbol at level 320 gives 1 or 6. `soft_valid` pulses once a symbol.
`soft_i` is the I decision of symbol k and `soft_q` the Q decision of the same
symbol, which came half a symbol later on the air.

Clocks, bursts and clear
------------------------

The whole group runs on one gated clock that is open while `burst_active` is
high and for 63 cycles after it falls, enough for the last samples to leave
the pipeline. Samples that arrive while `burst_active` is low are not
accepted, and every loop holds its state. Below that clock each register
group has its own gate, opened by the strobe that loads it: the input stage
by the sample strobe, the delay line once every four samples, the
multipliers while they run, and the loops once a symbol. `clear` opens every
gate and clears every register, including the delay line.

Cycle budget
------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
     - Cycles used
     - Cycles available
   * - `nco_mixer`
     - one sample
     - 2 on the multipliers
     - 3 or 4
   * - `mf_decim`
     - one filter output
     - ceil(64 / `MF_MULTS`), 14 in search
     - 14
   * - `agc`, gain stage
     - one filter output
     - 2 on the multiplier
     - 14
   * - `farrow_interp`
     - one or two interpolations
     - 3 or 6 on the multiplier, done after 7 or 8
     - 14
   * - `timing_loop`
     - on-time interpolant to new step
     - 5
     - 7
   * - `carrier_loop`
     - symbol to new frequency word
     - 2
     - 28
   * - lock detector
     - one symbol
     - 9
     - 28

A symbol's `soft_valid` comes 36 cycles after the cycle in which the FIFO
hands over the last sample of its filter group, plus one for the first
interpolation of that filter output and two for the second. The filter holds
a full-filter result to the search-mode time, so the figure is the same in
both modes. The reference model uses it as `SYMBOL_LATENCY`, and in a
simulation of the RTL with a monitor inside the design (run `idle_gap`,
outside the repository) each of the 135 symbols that filled a survivor bank
under a framer event came with `soft_valid` on the cycle it gives. The stages
that make up the 36 cycles are not listed here.

Timing of the input
-------------------

The design assumes the following of the sample stream. The regular pattern
of 3 and 4 cycles meets all three.

* Accepted samples are at least 2 cycles apart, because the mixer uses its
  multipliers for two cycles a sample.
* Filter outputs are at least 14 cycles apart, so that the timing step, the
  gain and the frequency word from one symbol are in place before the next
  filter output needs them. Outputs 13 cycles apart still work, but a loop
  value can then arrive one output late, and the model no longer matches bit
  for bit.
* Four samples never arrive in fewer than 13 cycles, and a `sweep_next`
  arrives while no sample is in flight, as at the start of a search burst.

Reference model
---------------

`model/demod.py` processes the accepted samples one by one and has no clock.
`Demod(mf_mults=6).run(samples, burst_active, search_mode, sweep_next)`
takes a list of (I, Q) pairs and per-sample flag lists and returns the soft
decisions and the value of `carrier_lock` after each symbol. The search flag
of the fourth sample of a group selects the filter for that group, as in the
RTL. `oqpsk_signal()` is a small OQPSK modulator for tests, with a frequency
offset, a carrier phase, a symbol clock error, a timing offset and noise.

The two ROM tables are generated from the model::

   python3 model/demod.py --tables rtl

Performance in the reference model
----------------------------------

Each row is 20 or 30 runs of 4,000 symbols with a random frequency offset up
to 5 kHz, a random carrier phase, a symbol clock error up to 500 ppm and a
random timing offset, at an amplitude of about 40% of full scale. The
receiver starts in search mode with the reduced filter and switches to the
full filter 5 symbols after `carrier_lock` rises. Es/N0 is per symbol, which
carries one decoded bit. The bit error rate is that of the hard decisions.

.. list-table::
   :header-rows: 1

   * - Es/N0
     - Lock, median
     - Lock, slowest
     - Runs that lost lock
     - Raw bit error rate
   * - no noise
     - 60 symbols
     - 206 symbols
     - 0 of 20
     - 0
   * - 9.8 dB
     - 111 symbols
     - 556 symbols
     - 0 of 30
     - 0.0014
   * - 6.9 dB
     - 183 symbols
     - 581 symbols
     - 0 of 30
     - 0.016
   * - 5.2 dB
     - 305 symbols
     - never in 2 runs
     - 19 of 30
     - 0.074

At 5.2 dB the loops slip and the lock detector drops now and then, so the
receiver is not fit for use below about 6 dB. The lock columns hold release
1.0's rule, a lock at L of 800; release 1.2's lock times are given under Lock
detector.
