027: carrier lock on a tracked carrier only, RTL and a first ECO
================================================================

Release 1.2 as signed off in run 026 still raised the carrier lock on a
clean carrier far outside the only searched bin. On the model, 2 of 1,200
draws of a carrier 40, 80 or 140 kHz from bin 0 (`python3
model/lock_qualify.py beyond-pull-in --trials 1200`) locked with the loop's
integral near bin 0: seed 1141 at +80 kHz after 1,915 symbol times, and seed
1307 at -140 kHz after 21,070. The other 10 locks were at 40 kHz with the
loop pulled in.

Cause
-----

The lock statistic -Re((I + jQ)^4) is taken on the aligned pair (I on time,
Q half a symbol later). On a carrier that turns against the NCO, the two
rails pick up each other's half-symbol transitions, and the statistic keeps
a positive mean. A numerical check on clean OQPSK with root-raised-cosine
pulses, with the phase held at 0 to 90 degrees in steps of 15, gave the
aligned pair's mean as 1.00, 0.73, 0.15, -0.25, -0.20, 0.12 and 0.30 of its
locked value. The mean over a turn is about a quarter of the locked value,
so on a turning carrier the lock average L sits at 275 to 591, and it can
meet the level or dwell rule now and then. Turning the carrier by 90 degrees
moves the on-time pair to the mid-symbol instants, so the same statistic
on the mid-symbol pair (the timing loop's mid interpolation, I and Q half a
symbol before the on-time pair) has the same mean there, and at lock it
falls on the transitions and stays small.

Mend
----

`carrier_loop.sv` (in `eco/rtl.patch`) runs the mid-symbol pair through the
lock multiplier after the aligned one, in steps 6 to 13 of the lock
sequence, and averages it as M with the same shift, one symbol behind L.
The mid-symbol cross term has its own register, so a sweep that cuts into a
symbol leaves the lock average as before. `timing_loop.sv` gives its mid
samples to the carrier loop. The lock rises when L reaches 1,200 or the
dwell count reaches 128, and L exceeds M by at least 640. It falls when L
drops below 512 or no longer exceeds M.

The thresholds were chosen on the model. In an evaluation of the model's
symbols outside the repository (132 untracked carriers of 16,000 symbols,
36 to 292 kHz, lock held off), L - M reached at most 561 where the level or
dwell rule held, away from 36 kHz. In the bench case `weak_relock` (6 dB,
-3 kHz, symbol clock 500 ppm slow) the three locks gave L - M medians of
836 to 1,040, with dips to 521. A first try at 800 to rise and 512 to fall
dropped the lock at 6 dB in that case and then missed the relock after the
second gap. At 640 and 0 the case relocks after each of the three gaps,
within the burst.

Model runs under rule G, with the mend (`python3 model/lock_qualify.py`):

.. list-table::
   :header-rows: 1

   * - Study
     - Result
   * - `beyond-pull-in --trials 1200`
     - 10 locks, all at 40 kHz with the integral within 1.8 kHz of the
       carrier (before the mend: 12, two of them near bin 0)
   * - `beyond-pull-in --offsets 36,37,38 --trials 120 --seed 7000`
     - 27 locks, each with the integral within 3.1 kHz of the carrier
   * - `lock-time --trials 30`
     - unchanged: median 86, 83, 264 and 378 symbols without noise, at 20,
       6.9 and 6 dB; L 2,312 to 2,323 and 1,160 to 1,373
   * - `relock-window --trials 30`
     - unchanged: 30 of 30 relocked, 321 to 2,231 symbols after the return
   * - `silent-noise`, `silent-carrier` (30 each)
     - no lock
   * - `untracked` (lock held off)
     - L as before; where the level or dwell rule holds, L - M reaches
       1,567 at 36 kHz and 2,501 at 35 to 41 kHz, where the loop holds the
       carrier for some hundred symbols before it slips

The bench has a new test, `untracked_carrier` (seed 1022, a carrier 80 kHz
from the only bin for 3,000 symbols), which fails on every rise of
`stat_lock` (verification document, Carrier lock and node tests). On
release 1.2's RTL of commit 578dba0 it fails with `stat_lock rises at
sample 12455, 1556 symbol times after the reset`. On the mended RTL
the sign-off bench step (`signoff run signoff/muriqui_crx_eco.toml --only
lock,design,bench`) passed 17 of 17 with `bench_relock_ms` 0.178.
`gate-probes` passed on the mended RTL (56 gates in each of three runs).
`spi-clear` and `xcheck` (0 of 26 control outputs unknown, on the ECO's
synthesized netlist) passed too.

The first ECO
-------------

`make eco-gds` on release 1.0's database of run 025 ran the synthesis,
edits and apply and was stopped in the first pass.

- The apply added 1,747 cells of the new cones (126 flops), 16 scan join
  repeaters and 78 fanout buffers, swept 393 cells and routed 2,602 nets
  again with no routing violation. The shared multiplier's operand and step
  logic is made anew, so the swept and added cones are about twice run
  026's.
- The first try stopped in the apply: one new cell had no placed neighbour
  on nets of up to 16 pins. `eco/apply.tcl` now places such a cell at the
  mean of its wide nets' placed cells in a last round.
- The edits read the sign bit of the new M as constant 0. Random
  simulation with 32,768 patterns rarely leaves 0 from there, and the
  edits then left out the flop under the same alias on both sides of the
  cone proof. `eco/cone_patch.py` now proves a constant register with ABC
  before it takes it as one. With the proof the flop was added.

Pass 1 read setup at -27.626 ns (total -1,672.972 ns) at the slow corner,
against +0.089 ns after pass 1 in run 026. The worst path runs from
`lock_dwell[1]` to `carrier_lock` through 22 new gates, all within about
150 um of each other:

.. code-block:: text

   Fanout     Cap    Slew   Delay    Time   Description
        3    0.63    5.88    4.61    5.67 v eco_177/Y (sg13g2_nand2_1)
        2    0.40    5.46    7.78   13.45 ^ eco_175/Y (sg13g2_nor2_1)
        3    0.47    2.51    2.49   24.60 v eco_191/Y (sg13g2_inv_1)
        1    0.37    3.47    2.83   29.87 v eco_213/Y (sg13g2_nand2_1)
                                  33.89   data arrival time
                                 -27.57   slack (VIOLATED)

The pins of `eco_177`'s net lie within 86 by 91 um, yet its extracted
capacitance is 0.620 pF. Its routed wire in the apply's database spans x
379 to 1,977 um and y 459 to 781 um, on Metal1 to Metal5, and the net of
`eco_175` spans x 1,212 to 1,983 um, so the router sent these nets across
much of the die. The pass sized 26 cells and reached
-12.259 ns, after which no size on the worst path gained. Sizing cannot
close such a path, so the passes were stopped. Why the router sends
these nets so far (congestion left by the locked cells around the carrier
loop is the first suspect) was not read, and no global-route congestion
map of the apply was drawn.

Timing at placement
-------------------

The apply was run again to its placement alone (`ECO_STOP_PLACED`, the
same edits, in a scratch folder), where it reports timing on placement
estimates at the slow corner:

.. code-block:: text

   u_core.u_demod.u_carrier_loop.mid_average[14]$_DFFE_PN0P_/D   9.57   12.68   -3.12 (VIOLATED)
   u_core.u_demod.u_carrier_loop.mid_average[15]$_DFFE_PN0P_/D   9.57   12.65   -3.09 (VIOLATED)
   u_core.u_demod.u_carrier_loop.carrier_lock$_DFFE_PN0P_/D      9.51   11.71   -2.20 (VIOLATED)

So the new logic misses by about 3 ns before any wire detour. The update
of M (a 17-bit difference, shift, sum and saturation) takes some 30 gates
in one cycle, and the decision now holds the 17-bit margin and its compares
beside the level and dwell terms. Both have spare steps in the 28 cycles
of a symbol: the update of M can take two steps, and the margin can be
compared after M's update and registered for the next symbol's decision,
one symbol later, which the model can follow. Neither is made yet.

Not done
--------

- No ECO database of the mended RTL exists beyond the apply and the first
  pass, and neither sign-off nor our layout scripts ran on it. The layout
  of release 1.2 that the sign-off command passed is run 026's, of the
  patch at commit 578dba0, without the mend.
- The goals of `signoff/muriqui_crx_eco.toml` for cells added and removed
  and nets rerouted were raised to 2,500, 450 and 4,000 from the apply's
  figures, and no pass has tested them.
- How soon the lock falls after the loop slips at 35 to 41 kHz was not
  measured.
