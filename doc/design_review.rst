Muriqui-CRX design review
=========================

The plan for Muriqui-CRX, and later its specification, were worked through
with concrete cases to find where they break: area and pins against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the hazards of the design itself. The R cases were found in the
plan and the S cases in the specification. The fix in each row is the one
that the Muriqui-CRX specification and the Muriqui-CRX interface
specification now carry. Bench runs are named as they are selected
(`+test=NAME`), and sign-off checks by their `signoff run` group or check
name.

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The Costas loop can settle at 0, 90, 180 or 270 degrees, and lock
       detect is satisfied in all four. At 90 and 270 degrees the decoder
       gets wrongly paired soft decisions, and at 180 degrees the marker
       arrives inverted (0xE53003E2). Three acquisitions in four would
       deliver nothing.
     - serious
     - `node_sync` feeds the decoder in one of four pairings and steps on
       poor decoder quality (see S2). `frame_sync` also accepts the inverted
       marker and then inverts the frame.
     - bench run `phases`, one acquisition from each carrier phase
   * - R2
     - With `spi_miso` launched one bit ahead, the first read bit had to
       leave on the edge that clocks in the last address bit, before the
       request could cross into `clk` and back. The first bits of every
       read were wrong.
     - serious
     - A read has eight dummy edges between command and data, and the read
       value is held in a `clk`-domain register until `spi_cs_n` rises.
     - bench runs `spi` (every register) and `resets` (first access after
       each reset)
   * - R3
     - A reset synchronizer in the `spi_sclk` domain only releases on the
       first edges of a transfer, because that clock runs only during
       transfers. The first write after reset lost its first bits.
     - serious
     - The SPI shift logic has no synchronizer. It is cleared
       asynchronously while `rst_n` is low or `spi_cs_n` is high.
     - bench run `resets`, with an SPI write in the first transfer after
       `rst_n` rises
   * - R4
     - The throughput figure could not reach 28 as first defined. Counting
       only data bits gives 28.22 cycles a bit, a window opened at the first
       marker adds the hold-back of one frame in the buffer, and a 25 ns
       `adc_clk` gives 28.003 rather than 28.
     - serious
     - The bench drives `adc_clk` at 3.5 times the `clk` period.
       `cycles_per_bit` counts every channel bit from marker to CRC between
       the first bytes of the first and the last frame. Delivery of every
       frame is checked on its own.
     - bench run `workload`, goal `bench_cycles_per_bit` at most 28
       (`signoff run` goals)
   * - R5
     - Root gates driven from lock stopped the byte port with `bp_valid`
       high, so the host took the same byte at every strobe until relock.
       The decoder and framer then resumed from stale state, and a soft
       reset during search reached none of the gated units.
     - serious
     - Queue and byte-port gates are open whenever a queue holds a frame or
       `bp_valid` is high. On entry to search the decoder, traceback,
       framer and buffer pointers are cleared with their gates open. The
       soft reset opens every gate.
     - bench runs `relock` (carrier lost in mid-frame) and `resets` (soft
       reset during search)
   * - R6
     - In `bist` with no carrier at the ADC, the gates in front of the
       memories' read registers stayed closed, so March C- compared stale
       words and failed a good die. A separate `A_BIST_CLK` branch would
       also have been timed against the wrong clock.
     - serious
     - The gates' test enable is `scan_en` or `bist_en`. `A_MEN` is held
       low in `bist`, and the wrappers tie `A_BIST_CLK` to the `A_CLK` net.
     - bench run `bist` without a carrier, on the RTL and on the final
       netlist (`signoff run` gatesim)
   * - R7
     - Search clocked both filter delay lines, the NCO, mixer, loops and
       AGC on every cycle. The estimated idle power came to 25 to 35% of
       full load against a limit of 15%.
     - serious
     - The delay lines, NCO, mixer, interpolator, loops and AGC are clocked
       by their own sample or symbol strobes. Search also runs in bursts
       (see S3).
     - idle-power script on the final netlist: 15.6% in run 011, still
       over the limit (Muriqui-CRX budgets, Idle power in search)
   * - R8
     - Without exceptions the byte-port outputs failed by about 5 ns and
       `bp_ready` by about 9 ns. A four-cycle multicycle path on `rst_n`
       into a synchronizer that samples every cycle described no real path.
     - minor
     - Multicycle paths between `clk` and `bp_strobe` (setup 3, hold 2)
       with phase assertions in the bench. `rst_n` is timed as an
       asynchronous input with a maximum delay into the synchronizers.
     - `signoff run` timing in `func` and `bist`, and the phase assertions
       in the bench
   * - R9
     - With `scan_en` held constant in every mode, its fall from shift to
       capture was never timed. `A_BIST_EN` has no timing arc at all.
     - minor
     - `scan_en` is left free and budgeted in `capture`. Each `A_BIST_EN`
       gets a one-cycle maximum delay with its reason.
     - `signoff run` timing in `capture` and `bist`
   * - R10
     - The IR limit of 2% at 1.25 times peak power is 1.6% only against
       peak power. A power average over the whole run, acquisition
       included, came to about 0.93 of peak, so a pass at 1.6% only
       guaranteed 2.15% at 1.25 times peak.
     - minor
     - The power window opens at `sustained_start_ns`, which the workload
       prints at the first delivered frame. The idle ratio uses the same
       window for full load.
     - `signoff run` power and ir, with the window set

Specification
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - When the transmitter symbol clock runs fast against the ADC, one
       filter output sometimes has to give two interpolations, and when it
       runs slow, none. An interpolator that always makes exactly one drops
       or repeats a half-symbol sample at every wrap of the fractional
       interval, and the timing loop slips.
     - serious
     - A filter output gives 0, 1 or 2 interpolations, and the model and
       the RTL follow the same rule (Muriqui-CRX specification,
       Interpolation rule).
     - bench runs `noise` and `offset`, at +500 and -500 ppm through
       several wraps
   * - S2
     - Stepping the node setting when no marker is found moves a correct
       setting during a long run of idle fill between frames, and the next
       frame is lost.
     - serious
     - `node_sync` steps on decoder quality, the growth of the state-0 path
       metric over 1,024 decoded bits against `NODE_LIMIT`. Idle fill is a
       valid code sequence, so a correct setting stays (Muriqui-CRX
       specification, Node synchronization).
     - bench run `idle_gap`
   * - S3
     - Even with strobe gating, a search that runs without pause keeps the
       mixer, one multiplier a rail, the delay lines and the loops clocked,
       and the always-on control logic adds to that. The estimate stays
       above 15% of full load.
     - serious
     - Search runs in bursts of `SEARCH_ON` followed by `SEARCH_OFF` with
       the demodulator gated, one quarter duty by default (Muriqui-CRX
       specification, Receiver states and search). The idle-power script
       later gave 16.4% at that duty with the clock tree rebuilt (run
       013), and the default pause went from 96 to 160 units, a duty of
       one sixth.
     - idle-power script (`make idle-power`). The estimate in Muriqui-CRX
       budgets, Idle power in search, is still 23%, because of registers
       that are clocked in every state
   * - S4
     - The last bits of a frame leave the traceback up to 256 symbols after
       they arrive. A carrier lost right after the CRC closed the decoder
       and framer gates before the frame was complete, so a good frame was
       lost.
     - serious
     - `rx_ctrl` passes through a drain state that keeps everything clocked
       for 512 symbol times and then until no copy to a queue is in
       progress.
     - bench run `relock`
   * - S5
     - The requirement applies 60% of the LEF DC limit at 1.25 times peak
       current. A check of the measured workload currents against 60%
       passes a segment at 55% of the limit, which is 69% at 1.25 times
       peak.
     - minor
     - The electromigration script scales the workload currents by 1.25
       and compares them with 60% of the limit, which is 48% at the
       measured workload.
     - electromigration script, not yet written
   * - S6
     - The SPI shift logic is released as soon as `rst_n` rises. A reset
       that ends in the middle of a transfer lets the bit counter start in
       mid-word, so the rest of the transfer can be taken as a command and
       write a wrong register.
     - serious
     - The `clk` side discards every SPI request after a chip reset until
       it has seen the synchronized `spi_cs_n` high (Muriqui-CRX
       specification, SPI after reset).
     - bench runs `resets` and `spi`
