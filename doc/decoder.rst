Decoder
=======

The decoder group turns the demodulator's soft decision pairs into decoded
bits for `frame_sync`. It has three units. `node_sync` forms the decoder pairs
in one of four node settings, `viterbi_acs` updates the 64 path metrics of the
K = 7 code and writes one decision word per bit, and `viterbi_tb` traces back
through the survivor banks and sends the bits out in their original order.
`node_sync` and `viterbi_acs` run on `clk_acs`, while `viterbi_tb` and the four
survivor banks run on `clk_tb`. Both are root-gated copies of `clk`, so every
path between them is an ordinary single-cycle path.

The reference model (`model/viterbi.py`) follows the RTL bit for bit. It has
the same pairing, metric arithmetic, tie rule, bank order and traceback.
Its `Decoder().run(symbols)` returns the decoded bits in the order the RTL
sends them and the growth and node setting of every window.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - `clk_acs`, `clk_tb`
     - in
     - gated root clocks
   * - `rst_n`
     - in
     - asynchronous core reset, active low
   * - `clear`
     - in
     - synchronous clear of metrics, node state, bank pointers and traceback
   * - `test_enable`
     - in
     - opens the group's own clock gates (`scan_en` or `bist_en`)
   * - `soft_valid`, `soft_i[2:0]`, `soft_q[2:0]`
     - in
     - one soft decision pair a symbol, 0 a confident 0 and 7 a confident 1
   * - `node_hold`, `node_limit[15:0]`
     - in
     - `CTRL.NODE_HOLD` and `NODE_LIMIT`
   * - `bit_valid`, `bit_value`
     - out
     - decoded bits, at most one a cycle
   * - `node_setting[1:0]`, `node_growth[15:0]`
     - out
     - present node setting and the growth of the last window
   * - `surv_mem_enable[3:0]`, `surv_write_enable[3:0]`, `surv_read_enable[3:0]`, `surv_address[3:0][5:0]`
     - out
     - one port set for each `sram_64x64` wrapper (`u_surv0` to `u_surv3`)
   * - `surv_write_data[63:0]`
     - out
     - decision word, shared by the four banks
   * - `surv_read_data[3:0][63:0]`
     - in
     - the wrappers' registered read data

Timing of one bit
-----------------

A pair takes the path below. Cycle S is the cycle in which `soft_valid` is
high.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - S
     - `soft_valid`
   * - S+1
     - `pair_valid`, and the branch metric table and the cycle-0 branch
       metrics are loaded
   * - S+2 to S+9
     - ACS cycles 0 to 7
   * - S+4
     - `step_valid` with `metric_step`
   * - S+5
     - end of a window, if this was its 1,024th bit
   * - S+6
     - new `node_setting` and the `metric_clear` pulse
   * - S+10
     - `dec_valid`, and the decision word is written to its bank at the end
       of the cycle

The next `soft_valid` may come at S+8 at the earliest. Its pair is loaded at
the end of S+9, the last ACS cycle of the previous bit, and it already sees the
node setting from S+6. The minimum spacing between two pairs is therefore 8
cycles, against 28 at 5 Msym/s. A pair that comes sooner overwrites the branch
metrics of a bit in progress.

Node synchronization
--------------------

Every `soft_valid` gives one pair `(soft_a, soft_b)`. The last Q decision is
kept for the shifted settings, and soft inversion is the bitwise complement
(7 - s).

.. list-table::
   :header-rows: 1

   * - Setting
     - `soft_a`
     - `soft_b`
   * - 0
     - I(k)
     - Q(k)
   * - 1
     - I(k)
     - 7 - Q(k)
   * - 2
     - Q(k-1)
     - I(k)
   * - 3
     - Q(k-1)
     - 7 - I(k)

`metric_step` is the growth of state 0's metric over one bit, taken modulo 256
as a signed 8-bit value. It lies between -98 (the metric spread) and +14 (one
branch), so a window sums to between -98 and 14,434 and `node_sync` keeps the
sum in 16 bits signed. After the 1,024th step the sum is compared with
`node_limit`. If it is larger and `node_hold` is low, the setting steps
(modulo 4) and `metric_clear` restarts the ACS metrics. `node_growth` takes the
sum of every window, with a negative sum shown as 0. The 0xFFFF limit of the
register is never reached. A new window starts with the next bit, whether or
not the setting stepped.

Because the steps telescope, a window's sum is the difference of state 0's
metric between the ends of the window, which stays within the metric spread of
the growth of the best path. The table gives the window growth in the reference
model for a random stream of 12,288 bits with the node held, leaving out the
first window. The soft values there are
round(3.5 - 3.5 x) clipped to 0 to 7, where x is the transmitted level
(+1 or -1) plus Gaussian noise of the given standard deviation.

.. list-table::
   :header-rows: 1

   * - Noise (sigma)
     - Correct setting
     - Wrong settings
   * - 0
     - 0 to 14
     - 1,638 to 1,834
   * - 0.3
     - 778 to 877
     - 2,215 to 2,367
   * - 0.5
     - 1,363 to 1,476
     - 2,512 to 2,642
   * - 0.7
     - 1,755 to 2,128
     - 2,691 to 2,829

These figures come from a quantizer with nominal levels at 0 and 7. The
demodulator puts them at 1 and 6, which adds about two a bit on every path,
so the reset value of `NODE_LIMIT` (2,816) is set from the demodulator's own
levels in the specification, section Node synchronization.

ACS schedule
------------

A state holds u(k-1) in bit 5 down to u(k-6) in bit 0. Butterfly j (0 to 31)
takes the predecessors 2j and 2j+1 and produces the states j (input 0) and
j+32 (input 1). The decision bit of a state is bit 0 of the predecessor it
chose, so traceback from state s with decision d goes to ((s << 1) & 63) | d.

Four butterflies (eight ACS units) run in each of the eight cycles. Butterfly
b of cycle c is j = 4c + b. The low results overwrite their own register in
the same cycle, because state 4c+b is read as an operand only in cycle
floor((4c+b)/8), which is never later than c. The high state 32+4c+b is still
needed as an operand in cycle 4 + floor(c/2), so it waits in a four-deep delay line and is
written in that cycle, right after its last read.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Butterflies
     - Metrics read
     - Low states written
     - High states written
   * - 0
     - 0 to 3
     - 0 to 7
     - 0 to 3
     -
   * - 1
     - 4 to 7
     - 8 to 15
     - 4 to 7
     -
   * - 2
     - 8 to 11
     - 16 to 23
     - 8 to 11
     -
   * - 3
     - 12 to 15
     - 24 to 31
     - 12 to 15
     -
   * - 4
     - 16 to 19
     - 32 to 39
     - 16 to 19
     - 32 to 39 (from cycles 0 and 1)
   * - 5
     - 20 to 23
     - 40 to 47
     - 20 to 23
     - 40 to 47 (from cycles 2 and 3)
   * - 6
     - 24 to 27
     - 48 to 55
     - 24 to 27
     - 48 to 55 (from cycles 4 and 5)
   * - 7
     - 28 to 31
     - 56 to 63
     - 28 to 31
     - 56 to 63 (from cycles 6 and 7)

Each butterfly reads its two operands through an 8:1 AND-OR select driven by
a one-hot copy of the cycle count. The metric storage is 64 x 8 flops, the
delay line 4 x 4 x 8 flops, and the decision word a 64-bit shift register that
takes eight decisions a cycle.

Branch metrics
~~~~~~~~~~~~~~

A soft value s costs s against an expected 0 and 7 - s against an expected 1,
so a branch costs 0 to 14. The even branch into state j expects
G1 = j4 xor j3 xor j2 and G2 = j3 xor j2 xor j0. Both generators tap u(k) and
u(k-6), so the other three branches of the butterfly expect either the same
bits or both inverted, and their costs are `match` and `cross` = 14 - `match`.
The four possible costs are computed when the pair arrives. In every cycle the
`match`, `cross` and `cross - match` of each butterfly for the next cycle are
selected and registered, so the recurrence starts from flop outputs.

Metric arithmetic
~~~~~~~~~~~~~~~~~

Metrics are 8 bits and wrap. Because the spread of the 64 metrics stays below
98, the sign of an 8-bit difference orders any two of them. Each ACS unit
compares through the difference of its two operands plus the branch term, so
the compare runs beside the two additions instead of after them:

* low state: odd wins if (odd - even + cross - match) mod 256 is negative,
* high state: odd wins if (odd - even - cross + match) mod 256 is negative.

A tie keeps the even predecessor. `metric_clear` sets every metric to 0 at the
end of the bit in progress, so the bit that closed the window is finished with
the old metrics and the next one starts from zero. `clear` does the same at
once.

The one-cycle recurrence is the critical path of the group (metric flop,
operand select, subtract, add, sign, select, metric flop).

Survivor banks and traceback
----------------------------

Decision words go to the banks in turn, 64 words to a bank, at the address of
the bit within the bank. When the last word of a bank is written and an
earlier bank is already full, the traceback starts from state 0 at word 63 of
the newest full bank. It merges through that bank (64 steps) and then decodes
the 64 words of the bank before it. The decoded bit of a step is bit 5 of the
state before the step, which is the input bit of that word's symbol.

A step reads one word every second cycle. The wrapper returns the word two
cycles after the read is issued, and the selected decision bit forms the next
state in that cycle, just in time for the next read's data. Reads go only to
the newest full bank and the one before it, and the write goes to the bank
after the newest, so a read and a write never meet in one bank.

The decoded bits come out newest first. They are pushed into a 64-bit LIFO and
leave with `bit_valid`, one a cycle, once the last step is done. Only the LIFO
count is cleared, because the 64 pushes of a block overwrite every entry
before the first pop.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
   * - 128 reads, one every second cycle
     - 256
   * - last read to its state update
     - 2
   * - LIFO output
     - 64
   * - filling one bank at the minimum pair spacing
     - 512

A traceback with its output therefore ends well before the next bank is full.
After a clear the first two banks must be filled before the first traceback,
so the banks are never read at an address that has not been written since the
clear.

A bit waits for the rest of its own bank and for the whole next bank, which is
64 to 127 symbols. The pair pipeline, the traceback and the bit's place in the
LIFO add 269 to 332 cycles, so at 28 cycles a symbol a bit leaves 2,124 to
3,825 cycles (76 to 137 symbols) after its `soft_valid`.

Latency
-------

Cycle D is the cycle in which `dec_valid` writes word 63 of a bank while the
bank before it is full (`bank_full` and `primed`). The traceback then runs as
below, and the bit at place p of the bank before leaves with `bit_valid` in
cycle D + 259 + p. `dec_valid` comes 10 cycles after the pair's `soft_valid`
(Timing of one bit), so a bit leaves 269 + p cycles after the `soft_valid` of
the pair that fills the next bank.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - D + 1
     - `trace_active`, read of step 0 issued
   * - D + 1 + 2k
     - read of step k (0 to 127), one every second cycle
   * - D + 255
     - read of step 127
   * - D + 257
     - its word selected, last LIFO push
   * - D + 258
     - pop count loaded with 64
   * - D + 259 + p
     - `bit_valid` of place p (0 to 63)

A bit therefore leaves 269 to 332 cycles after the pair that completes the
next bank. We checked these figures on a simulation of the RTL with a
monitor inside the design (run `idle_gap`, outside the repository): 275 of
275 tracebacks put their first bit 259 cycles after the filling write, and
17,726 of 17,726 decision words came 10 cycles after their `soft_valid`.

Clock gates
-----------

The group has its own clock gates behind the `clock_gate` wrapper, all opened
by `test_enable`.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Enable
   * - `u_datapath_gate`
     - branch metrics, operand select, delay line, decision word, state 0 step
     - a pair arrives or the ACS is busy
   * - `g_low_gate[c]` (8)
     - low metrics 4c to 4c+3
     - ACS cycle c, metric restart or `clear`
   * - `g_high_gate[k]` (4)
     - high metrics 32+8k to 39+8k
     - ACS cycle 4+k, metric restart or `clear`
   * - `u_lifo_gate`
     - LIFO
     - a push or a pop

With the gates open in test mode the metric registers load the ACS outputs in
every cycle, so the group is only functional with `test_enable` low. In
`bist` the decoder is held in clear anyway.
