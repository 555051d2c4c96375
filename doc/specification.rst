Muriqui-CRX specification
=========================

Muriqui-CRX is a spacecraft uplink command receiver in IHP SG13G2. It takes
12-bit I and Q samples from an external ADC at 40 MS/s, demodulates filtered
OQPSK at up to 5 Msym/s, decodes the K=7 rate-1/2 convolutional code, finds
frames by their 32-bit marker and delivers every frame whose CRC passes on one
of four virtual channels through an 8-bit byte port. Configuration and status
go through an SPI slave. The chip is flat: a ring of 80 pads around one core,
`crx_core`, under the top module `muriqui_crx`.

This document is the plan for the design and its verification. Ports,
registers and the outcome of colliding requests are in the Muriqui-CRX
interface specification. The review findings and their fixes are in the plan
review.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - `clk`
     - south pad, middle
     - 7.142 ns (140 MHz); 50 ns in `shift` and `capture`
     - the whole datapath, registers, BIST
   * - `adc_clk`
     - west pad
     - 25 ns
     - write side of the sample FIFO
   * - `spi_sclk`
     - south pad
     - 100 ns at the fastest
     - SPI shift register
   * - `bp_strobe`
     - generated, `clk` divided by four
     - 28.568 ns
     - forwarded with the byte port

`adc_clk` and `spi_sclk` are asynchronous to `clk`. Every crossing goes
through a wrapper: `sync_2ff`, the Gray-coded sample FIFO, or the SPI
request and acknowledge handshake.

A two-bit phase counter in `clk_div4` runs from the release of the core reset.
`bp_strobe` is high in phases 0 and 1 and low in phases 2 and 3, so it rises on
the `clk` edge that enters phase 0. Byte-port outputs, `stat_*` and `agc[4:0]`
change only on the edge that enters phase 1. `bp_ready` is sampled only on the
edge that enters phase 3.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - What it clears
   * - chip reset
     - `rst_n` low, asserted asynchronously, released through a two-stage
       synchronizer in the `clk` domain and another in the `adc_clk` domain
     - everything, registers included; the SPI shift logic is cleared while
       `rst_n` is low
   * - datapath soft reset
     - `CTRL.SOFT_RST` = 1 (level)
     - every `clk`-domain unit behind the FIFO read side: demodulator,
       decoder, framer, buffers, queues, byte port and the receiver state;
       registers, counters and the FIFO write side are kept
   * - BIST hold
     - `bist_en` = 1
     - the same units as the soft reset, for as long as `bist_en` is high
   * - SPI frame reset
     - `spi_cs_n` high
     - the SPI bit counter and shift register (asynchronous clear)

While a unit is in reset no port behind it accepts a transfer: `bp_valid` is
low, ADC samples read from the FIFO are discarded, and SPI accesses are
ignored until the rule below releases them. The soft reset and the BIST hold
open the clock gates of every unit they clear, so that the synchronous clears
reach every register. The gates of the register file, the memory BIST and the
FIFO write side open on their own writes, events and loads, and `bist_en`
opens every gate through its test enable.

The core synchronizer also holds the phase counter, so `bp_strobe` stays low
during reset and starts at phase 0 on the first edge after release.

SPI after reset. The SPI shift logic has no synchronizer because `spi_sclk`
runs only during a transfer. It is cleared asynchronously while `rst_n` is low
or `spi_cs_n` is high. A reset that ends in the middle of a transfer could
release the bit counter in mid-word, so the `clk` side discards every SPI
request after a chip reset until it has seen the synchronized `spi_cs_n` high.
The first transfer that starts after `rst_n` has risen and `spi_cs_n` has been
high for three `clk` cycles is therefore the first one carried out.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - `test_mode`
     - `scan_en`
     - `bist_en`
     - What runs
   * - `func`
     - 0
     - 0
     - 0
     - the receiver
   * - `bist`
     - 0
     - 0
     - 1
     - March C- over all ten macros at 140 MHz through their BIST ports
   * - `shift`
     - 1
     - 1
     - 0
     - eight scan chains at 20 MHz; the `adc_clk` and `spi_sclk` domains are
       switched to `clk` by `clock_mux`
   * - `capture`
     - 1
     - free
     - 0
     - one capture clock at 20 MHz

In `shift` and `capture`, `adc_i[7:0]` are the scan inputs and `bp_data[7:0]`
the scan outputs. In test mode the asynchronous resets come from `rst_n`
directly, bypassing the synchronizers.

Uplink signal
-------------

The receiver and the reference model agree on every item below. Bits are sent
most significant bit first within every byte and field.

Frame
~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - marker
     - 32
     - 0x1ACFFC1D, not randomized
   * - header
     - 16
     - bits 15:14 channel, bits 13:10 zero, bits 9:0 data length minus one
   * - data
     - 8 to 8,160
     - 1 to 1,020 bytes
   * - CRC
     - 16
     - CRC-16-CCITT over header and data

The CRC has the polynomial 0x1021, an initial value of 0xFFFF, no reflection
and no final inversion. A receiver that runs the same CRC over header, data
and CRC gets zero. A header whose reserved bits are not zero or whose length
field exceeds 1,019 is a header error, counted with the CRC errors.

Header, data and CRC are randomized by XOR with the sequence of
h(x) = x^8 + x^7 + x^5 + x^3 + 1, set to all ones at the first header bit. Its
first bytes are 0xFF, 0x48, 0x0E, 0xC0. The marker is sent as it is.

A maximum frame is 4 + 2 + 1,020 + 2 = 1,028 bytes, or 8,224 channel bits.
Between frames the ground sends idle fill, which is the randomizer sequence
run on from all ones without restart. Idle fill is coded and modulated like
frame bits, so the decoder sees a valid code sequence at all times.

Code and modulation
~~~~~~~~~~~~~~~~~~~

The convolutional code has K = 7 and the generators G1 = 171 and G2 = 133
(octal), with no output inversion. With the input bit u(k) and the register
holding u(k-1) to u(k-6), G1 taps u(k), u(k-1), u(k-2), u(k-3) and u(k-6), and
G2 taps u(k), u(k-2), u(k-3), u(k-5) and u(k-6). The encoder starts from the
zero state and runs without tail bits across frames and fill.

Each information bit gives one symbol: the G1 bit on I and the G2 bit on Q.
Bit 0 maps to +A and bit 1 to -A. Q is delayed by half a symbol against I
(offset QPSK). Both rails are shaped by a root-raised-cosine pulse with a
roll-off of 0.35 at 8 samples a symbol. The ADC delivers I and Q in two's
complement.

Both generators have odd weight, so a received stream that is inverted on both
rails decodes to the inverted bit stream. The framer therefore accepts the
inverted marker (0xE53003E2) and then inverts the frame's bits.

Receiver chain
--------------

At 5 Msym/s a symbol is 28 `clk` cycles and carries one decoded bit. The
sample FIFO delivers a sample every 3.5 cycles on average.

.. list-table::
   :header-rows: 1

   * - Unit
     - Rate and structure
   * - `fe_fifo`
     - 8 x 24-bit asynchronous FIFO with Gray pointers. A write into a full
       FIFO is dropped and sets the sticky FIFO overflow flag.
   * - `nco_mixer`
     - 32-bit phase accumulator, quarter-wave sine table, complex mixer on two
       time-shared 12 x 12 multipliers, clocked once a sample
   * - `mf_decim`
     - 64-tap root-raised-cosine filter at 8 samples a symbol, decimating by 4
       to 2 samples a symbol, with `MF_MULTS` multipliers a rail. One output
       takes ceil(64 / `MF_MULTS`) cycles (11 at 6) against a budget of 14.
       The 64 x 12-bit delay line of each rail is in flip-flops.
   * - `agc`
     - power estimate over the symbol samples, a digital gain at the filter
       output, the 3-bit soft-decision quantizer and the coarse code on
       `agc[4:0]`
   * - `farrow_interp`
     - cubic Farrow interpolator on each rail; 0, 1 or 2 outputs per filter
       output
   * - `timing_loop`
     - Gardner detector, loop filter and the fractional-interval counter;
       interpolator output back to the interval within 7 cycles
   * - `carrier_loop`
     - QPSK Costas detector on the aligned symbol samples, proportional and
       integral loop filter to the NCO, lock detector with hysteresis,
       frequency sweep in search
   * - `node_sync`
     - pairs the soft decisions for the decoder in one of four settings, and
       steps to the next setting on poor decoder quality
   * - `viterbi_acs`
     - branch metrics from 3-bit soft decisions, 8 ACS units over 64 states,
       8 cycles a decoded bit, 8-bit modulo-normalized path metrics
   * - `viterbi_tb`
     - block traceback over four 64 x 64 survivor banks, two cycles a step,
       with the output order restored in a 64-bit LIFO
   * - `frame_sync`
     - marker correlator, search, check and lock states, derandomizer,
       CRC-16 and header check
   * - `frame_buf`
     - ping-pong between two 256 x 32 buffers; a frame is copied to its
       channel queue only when its CRC is good
   * - `vc_queues`
     - four 256 x 32 circular queues that hold whole frames; a frame that
       does not fit is dropped and counted
   * - `byte_port`
     - round-robin over the channels, one whole frame at a time
   * - `spi_slave`, `regfile`
     - SPI mode 0 slave in the `spi_sclk` domain, registers in `clk`
   * - `mbist`
     - one March C- controller for all ten macros
   * - `rx_ctrl`
     - receiver state (search, locked, drain), search bursts and the root
       clock-gate enables

Latency
~~~~~~~

The chain's latency is fixed by its stages wherever the design fixes it, so
the edge on which `stat_sync` rises and on which a frame's first byte is
offered follows from the time of the symbols at the ADC. Each figure is given
once, in the description of its unit.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
     - Given in
   * - `adc_clk` edge that writes a sample into the FIFO
     - `smp_valid` of that sample
     - the third `clk` edge after it
     - this section
   * - `smp_valid` of the last sample of a filter group
     - `soft_valid` of a symbol interpolated from that group's output
     - 37 for the first interpolation, 38 for the second
     - demodulator description, Cycle budget
   * - `soft_valid` of the pair that fills a survivor bank
     - `bit_valid` of the bit at place p of the bank before
     - 269 + p
     - decoder description, Latency
   * - `bit_valid` of a frame's 16th header bit
     - `stat_sync`
     - 2 to `sync_locked`, then the first phase-1 edge after it
     - framer description, Latency
   * - `bit_valid` of a good frame's last CRC bit
     - first byte offered at an idle byte port
     - see the framer description, Latency
     - framer description, Latency

The FIFO writes the sample captured at `adc_clk` edge n at edge n + 1. Its
write pointer then passes the two synchronizer stages on the next two `clk`
edges, and the pop register raises `smp_valid` on the third. A pointer step
that comes within a setup window of a `clk` edge can move this by one cycle
in silicon, so the testbench keeps its `adc_clk` edges 1.0 ns clear of every
`clk` edge.

Interpolation rule
~~~~~~~~~~~~~~~~~~

The filter gives two samples a symbol and the timing loop needs two
interpolated samples a symbol, so the nominal ratio is one to one. The
fractional-interval counter holds the time of the next output in units of
filter samples. Each filter output that arrives while the next output time
falls inside its interval makes one interpolation; when the counter has
advanced by less than one interval it makes a second one from the same
filter output, and when it has advanced past the interval it makes none. A
transmitter symbol clock that is slow or fast against the ADC therefore never
loses or repeats a half-symbol sample. The model and the RTL follow the same
rule, and the bench runs both signs of clock offset through several wraps.

Alignment and soft decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The I rail is delayed by one filter sample (half a symbol) after the filter,
so I and Q are aligned for the Gardner and Costas detectors. At each symbol
the on-time samples of both rails are quantized to 3-bit soft decisions: 0 is
a confident 0 (positive level) and 7 a confident 1 (negative level). The pair
(`soft_i`, `soft_q`) leaves the demodulator with `soft_valid`, once a symbol.

Node synchronization
~~~~~~~~~~~~~~~~~~~~

A carrier loop that settles at 90 or 270 degrees shifts the serial soft stream
by one decision and inverts one rail; at 180 degrees it inverts both. The
decoder is fed pairs from the serial stream I(k), Q(k), I(k+1), ... in one of
four settings:

.. list-table::
   :header-rows: 1

   * - Setting
     - Pair sent to the decoder
   * - 0
     - (I(k), Q(k))
   * - 1
     - (I(k), inverted Q(k))
   * - 2
     - (Q(k), I(k+1))
   * - 3
     - (Q(k), inverted I(k+1))

Inversion of both rails needs no setting, because the framer accepts the
inverted marker. `node_sync` judges the setting by decoder quality and not by
missing markers, so idle fill between frames never moves a correct setting. It
sums the growth of the path metric of state 0 (taken modulo 256, as a signed
step) over windows of 1,024 decoded bits. A window whose growth exceeds
`NODE_LIMIT` steps to the next setting and clears the decoder's metrics; a
window at or below it keeps the setting. The quantizer puts the nominal
levels at soft values 1 and 6, so even a clean signal costs about two a bit on
the correct path: the reference model measures 2,050 to 2,110 a window at
20 dB and 2,400 to 2,540 at 6 dB with the correct setting, against 3,200 to
3,370 with a wrong one. The default limit of 2,816 (0x0B00) lies between.
`CTRL.NODE_HOLD` stops the stepping.

After a relock. The entry to search clears the decoder, which restarts the
node setting at 0 and the window count, so the first window after a lock
counts 1,024 decoded bits from the lock. No window is passed over while the
loops and the gain settle. In release 1.0 the first window is judged like
every other. From release 1.1 on the first window after a clear of the
decoder (the entry to search, the soft reset, the BIST hold or the chip
reset; a node step is not one) is judged against `NODE_LIMIT` less
`NODE_LIMIT` / 32 (2,728 at the default
limit), and later windows against `NODE_LIMIT`. The first-window limit
takes a value written to `NODE_LIMIT` two clock cycles after the write.

In release 1.2 the carrier lock waits for a settled gain (Muriqui-CRX
demodulator description, Lock detector), so the first window never starts
on clipped symbols, even after a gap whose noise floor lies far below the
returning carrier. The reference model was run on such gaps (`python3
model/lock_qualify.py relock-window --trials 96 --seed 2000`, with `--esn0`
20 or 6 and `--floor` 4.9 or 1.0: a lock at 20 dB, 2,000 to 3,000 symbol
times of the carrier 20 dB weaker at 30 dB, 1,500 of noise alone, then the
carrier back at a new phase; 96 relocks for each of 20 and 6 dB and gap
noise of 4.9 and 1.0 codes rms; 383 of the 384 relocked within the run).
The first window read 3,060 or more with a wrong setting and 2,527 or less
with the right one, so every wrong setting stepped at the end of the first
window and no right one did. On the weak-signal relock stimulus (Muriqui-CRX
verification, Relock at the weakest signal) the first window after a relock
read 2,377 to 2,561 with the right setting and 3,268 to 3,377 with a wrong one
in 15 relocks. A lock that starts with a wrong setting therefore costs up to
three windows (3,072 symbols) before the frames decode, and in the runs above
every one of the 1,401 frames that started 3,209 symbol times (three windows
and the decoder's 137 symbols) or more after the lock was delivered.

Decoder
~~~~~~~

Each branch metric is the distance of the two soft decisions from the
expected code bits: a soft value s costs s against an expected 0 and 7 - s
against an expected 1, so a branch costs 0 to 14. Eight ACS units update
eight of the 64 states each cycle, so one decoded bit takes eight cycles, and
the 64 decision bits of a step are written as one word to the current survivor
bank. The update is a one-cycle recurrence: operand select, add, compare,
select and store. Metrics are 8 bits with modulo arithmetic; the spread of the
64 metrics stays below 6 x 14 + 14 = 98, inside the 128 that an 8-bit
comparison allows.

The four banks each hold 64 steps. While one bank is written, traceback starts
from state 0 at the newest full bank, runs 64 steps through it to merge, and
decodes the 64 steps of the bank before, which leave through a 64-bit LIFO in
their original order. A step is two cycles (a read into the register next to
the macro, then the select of the decision bit and the new address), so a
block of 128 steps takes 256 cycles against the 512 or more that filling a
bank takes. Three banks are busy at any time (written, merged, decoded), and
the fourth gives the traceback a whole block of slack. A decoded bit leaves
the decoder 64 to 127 symbols plus 269 to 332 cycles after its symbol arrives
(76 to 137 symbols at 5 Msym/s). The exact schedule is in the Muriqui-CRX
decoder description, section Latency. A pair may follow the previous one after 8
cycles at the earliest.

Frame synchronization
~~~~~~~~~~~~~~~~~~~~~

`frame_sync` has four states. In search it compares every 32-bit window of the
decoded stream with the marker and its inverse and requires an exact match. In
frame it derandomizes the header, checks it, then takes data and CRC. In check
it expects the next marker right after the CRC and allows `MARKER_TOL` bit
errors; a match moves to lock, a miss to search. Lock behaves like check.
`stat_sync` is high in frame, check and lock after a frame whose header was
good.

Frame buffering and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

`frame_sync` writes header and data bytes into one of the two frame buffers.
When the CRC is good, `frame_buf` copies the frame to its channel's queue
(one word a cycle) while the next frame fills the other buffer. A queue stores
a frame as one length word followed by the data bytes packed four to a word,
first byte in bits 31:24; a maximum frame takes 256 words, the whole queue. A
frame is copied only if its queue has room for all its words, else it is
dropped and `DROPS` counts it. A queue's frame becomes visible to the byte
port only when its last word is written.

`byte_port` serves the channels round-robin, one whole frame at a time,
starting after the channel it served last (channel 0 first after a reset or
clear). It sends only data bytes; the first carries `bp_sof` and the last
`bp_eof`.

The length word holds the 16-bit header in bits 15:0. Queue room is freed a
word at a time as the host takes the bytes, so a short frame that follows a
long one on the same channel is not dropped while the long one drains. A good
frame that ends while the previous copy is still running is dropped and
counted; at 5 Msym/s a copy (about 350 cycles) always ends long before the
next frame. The Muriqui-CRX framer description gives the state details and a
byte-port timing diagram.

Receiver states and search
--------------------------

`rx_ctrl` has three states.

.. list-table::
   :header-rows: 1

   * - State
     - What runs
     - Leaves when
   * - search
     - FIFO read side, NCO and mixer, one multiplier a rail on the 14 central
       taps, interpolator, loops and AGC, in bursts of `SEARCH_ON` x 64 symbol
       times followed by `SEARCH_OFF` x 64 symbol times with the demodulator
       gated; each burst starts at the next frequency bin of the sweep
     - the lock detector asserts: to locked, with the full filter
   * - locked
     - everything
     - the lock detector drops: to drain
   * - drain
     - everything, for 512 symbol times, and then until no copy to a queue
       is in progress
     - the count ends: to search (the lock detector asserting again returns
       to locked)

A decoded bit leaves the traceback up to 137 symbols after its symbol, so
the drain keeps the decoder, framer and buffers clocked long enough to finish
a frame whose last symbols arrived just before the carrier was lost. On entry
to search `rx_ctrl` clears the decoder, traceback, framer and buffer pointers
for 16 cycles with their gates open, then closes the gates. Queues and byte
port keep running whenever a queue holds a frame or `bp_valid` is high, never
from lock alone, so frames already released are delivered during search.

First burst. A burst counter restarts on entry to search, so the first burst
begins at once, whatever led to the entry:

- After the chip reset, the soft reset or the BIST hold the demodulator starts
  from its cleared state, with the sweep at bin 0 and the filter on its 14
  central taps, from the first sample that the FIFO hands over.
- After the drain the demodulator is neither cleared nor gated. The drain
  ends with the 512th symbol that the demodulator delivers after the lock
  detector dropped (once no copy is in progress), the state changes two
  cycles after that symbol, and the first burst follows without a pause: the
  samples in flight, the timing loop and the gain are kept. In release 1.0
  the entry moves the sweep to the next bin. In release 1.1 it stays in the
  bin that last locked (the bin the sweep is in) if that bin is below the
  `SWEEP` bin count and either the lock that ended closed a node window
  (1,024 decoded bits, those of the drain included) or the entry before this
  one did not stay after a lock that closed none. Otherwise it moves to the
  next bin. From a bin at or beyond a reduced `SWEEP` bin count, the next
  bin is bin 0. A burst
  therefore stays in the bin at most twice in a row after locks too short to
  judge their node setting. Either way the bin's frequency is loaded before
  the next symbol, which restarts the carrier loop's integral and the lock
  average. The NCO advances by the
  bin's frequency from the first sample that reaches the demodulator four
  cycles or more after the state change, and the filter returns to its 14
  central taps with the first group of four samples whose last sample
  reaches it two cycles or more after the state change.

From the entry on, bursts and pauses are counted in `clk` cycles, 1,792 a
unit, and each later burst starts at the next bin. The node setting and the
node window restart with the decoder, which the entry clears.

Default burst timing is 32 on and 160 off (in units of 64 symbol times), a
duty of one sixth: a burst of 0.410 ms, a pause of 2.048 ms and a search cycle
of 192 units, 2.458 ms at 140 MHz. `SEARCH_OFF` = 0 searches without a pause.
The FIFO read side keeps running during a pause and discards the samples, so a
pause never overflows the FIFO and each burst starts on fresh samples.

Acquisition time. Each burst takes the next bin of the sweep, so with the
default five bins a carrier in one bin is visited by one burst in every five
search cycles, 960 units or 12.288 ms apart. After the chip reset, the soft
reset or the BIST hold the sweep starts at bin 0, and the bin in place k of
the sweep order (k = 0 to 4) is reached k x 192 units after the entry, 9.830 ms
after it for the last one. A carrier that appears during search just too
late to lock in the burst of its bin waits for that bin's next burst, which
starts at most 12.288 ms later. It must then lock within that burst, which
bounds the lock time at 0.410 ms. For any offset up to 5 kHz the loops lock
in a median of about 65 symbol times (0.013 ms) under the lock rule of
releases 1.0 and 1.1 and about 80 (0.016 ms) under release 1.2's, and within
the burst at 20 dB and above (Muriqui-CRX demodulator description, Carrier
loop), and in the model run of the nine stimulus cases (`python3
model/receiver.py`) the lock came 375 to 1,399 samples (0.009 to 0.035 ms)
after the first burst began. The worst-case acquisition time at the default
timing is therefore 12.288 ms plus the lock time, about 12.3 ms, and at most
12.698 ms when that burst locks. At the weakest signal a burst can miss a
carrier in its bin (Muriqui-CRX verification, Relock at the weakest signal),
and each miss adds up to another 12.288 ms.

In release 1.2 the lock also waits for the gain to settle, for the lock
average to reach its level or dwell and for it to exceed the mid-symbol
average, so that it is taken only while the loop tracks the carrier
(Muriqui-CRX demodulator description, Lock detector). From the reset a
carrier up to 5 kHz from its bin locks in a median of about 80 symbol times
into the burst, and within the first burst of 2,048 without noise and at
20 dB: in 1,000 model draws at each level the slowest locks came at 394 and
495 symbol times (`python3 model/lock_qualify.py lock-time --trials 1000`).
At 6 dB the median is about 400 symbol times and the first burst can miss
(11 of those 1,000 draws), after which the lock comes in a later burst of
the carrier's bin, as above. A carrier that appears
during a search on a low noise floor first waits for the gain to come down:
at 20 dB, with the floor 30 dB below the carrier, the lock came 315 to 404
symbol times (0.081 ms) after it appeared (`python3 model/lock_qualify.py
relock-window`). The bound of 12.698 ms therefore still holds when that
burst locks, and no lock is taken on noise, on clipped symbols in another
bin or on a carrier that the loop does not pull in, which would cost a
drain and move the sweep.

Re-acquisition in release 1.1. When the carrier returns in the bin that last
locked and is present at the entry from the drain, the first burst searches
that bin, and the relock comes within that burst, 32 units (0.410 ms) after
the entry. At the weakest signal that burst can miss, after which the relock
comes in a later search cycle. When the carrier is not in that bin at the
entry, the first burst after a stay is spent in the old bin and the sweep
goes on from there, so a carrier in another bin is reached 192 to 768 units
after the entry and locks by 800 units (10.240 ms), against 608 units
(7.782 ms) in release 1.0. A carrier that just missed the burst of its
bin waits 960 units as before, so the bound over every entry stays at 12.698
ms. In the model at the weakest signal with three carrier gaps (Muriqui-CRX
verification, Relock at the weakest signal) the mean relock time fell from
0.300 ms to 0.027 ms on the seeds that chose the rule and from 0.209 ms to
0.038 ms on the seeds that checked it.

Idle power, which the requirements hold to 15% of full load, is the
standard-cell power averaged over whole search cycles, each one burst and
one pause, in a run with no carrier at the ADC (noise only) at the default
burst timing. Full load is the standard-cell power of the sustained
workload. Since the chip does the same work in every burst and in every
pause, the average is measured from three windows of such a run, on the
final netlist with its extracted parasitics: the start of a burst, its
middle and a pause, each weighted by the time it stands for (32 units of
burst and 160 of pause at the default timing; `make idle-power`).

The reduced filter needs 14 cycles on its one multiplier, and four samples
can arrive in 13 cycles when the FIFO's synchronizers add a cycle of jitter.
The filter therefore takes each group of four samples through a staging
register that holds it until the multiplier is free, so no output is lost.

Memories and BIST
-----------------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
   * - `u_surv0` to `u_surv3`
     - `RM_IHPSG13_1P_64x64_c2_bm_bist`
     - survivor decisions, one 64-bit word a decoded bit
   * - `u_fbuf0`, `u_fbuf1`
     - `RM_IHPSG13_1P_256x32_c2_bm_bist`
     - frame buffers, ping-pong
   * - `u_vcq0` to `u_vcq3`
     - `RM_IHPSG13_1P_256x32_c2_bm_bist`
     - channel queues

Each macro sits behind a wrapper (`sram_64x64`, `sram_256x32`) that ties
`A_DLY` high and the byte mask to all ones, brings the `A_BIST_*` pins out for
`mbist`, ties `A_BIST_CLK` to the net of `A_CLK`, and registers the read data
next to the macro. A read issued on one edge is in the wrapper's register after
the next edge.

`mbist` runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
down r0) with a solid background on all ten macros, one macro after another,
while `bist_en` is high. It keeps the functional `A_MEN` low and one idle cycle
around every change of `A_BIST_EN`. It raises `stat_bist_done` at the end and
`stat_bist_fail` if any read differed, and records a fail bit for each macro in
`BIST_RESULT`. A run takes about 10 x 10 x 256 cycles, under 0.2 ms.

Unit boundaries
---------------

The groups below meet only through these signals, all in the `clk` domain.
A `_valid` signal is a one-cycle pulse.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - `fe_fifo`
     - demodulator
     - `smp_valid`, `smp_i[11:0]`, `smp_q[11:0]`
   * - `rx_ctrl`
     - demodulator
     - `search_mode`, `burst_active`, `sweep_next`
   * - `regfile`
     - demodulator
     - `sweep_step[7:0]`, `sweep_bins[3:0]`
   * - demodulator
     - `node_sync`, `rx_ctrl`
     - `soft_valid`, `soft_i[2:0]`, `soft_q[2:0]`, `carrier_lock`
   * - demodulator
     - `regfile`, pads
     - `agc_code[4:0]`, `agc_gain[15:0]`, `freq_word[15:0]`,
       `lock_level[15:0]`
   * - `node_sync`
     - `viterbi_acs`
     - `pair_valid`, `soft_a[2:0]`, `soft_b[2:0]`, `metric_clear`
   * - `viterbi_acs`
     - `node_sync`
     - `step_valid`, `metric_step[7:0]`
   * - `viterbi_acs`
     - `viterbi_tb`
     - `dec_valid`, `dec_word[63:0]`
   * - `viterbi_tb`
     - `frame_sync`
     - `bit_valid`, `bit_value`
   * - framer group
     - `regfile`, `rx_ctrl`
     - `frame_ok`, `crc_error`, `frame_drop`, `sync_locked`, `copy_busy`,
       `queue_nonempty[3:0]`, `bp_active`

Each unit also takes `clk`, the asynchronous core reset `rst_n` and a
synchronous `clear`. The decoder and framer groups run on clocks from root
clock gates that `rx_ctrl` drives.

Test
----

Full scan uses `sg13g2_sdfrbpq_1` and eight chains balanced within one flop,
stitched by location from `adc_i[7:0]` to `bp_data[7:0]`. No chain ends on a
synchronizer's first stage. The clock gates are `sg13g2_slgcp_1` behind the
`clock_gate` wrapper, with `scan_en` or `bist_en` on the test enable.
