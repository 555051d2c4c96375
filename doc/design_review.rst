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

Re-acquisition rule
-------------------

The rule that the first burst after the drain searches the bin that last
locked (Muriqui-CRX verification, Relock at the weakest signal, and run 016)
and the plan for its ECO on the routed chip of release 1.0 were reviewed
against the requirements before any RTL change. The E cases are the faults
found. A fix marked as chosen on the model was chosen there first and then
made in the RTL patch of release 1.1. The covering test names the runs of the
patched bench that ran it, or says that it is not yet written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With the first proposal, `phases` (20 dB) loses one of its twelve
       frames. The first node window after the second relock reads 2,776
       with a wrong node setting, under `NODE_LIMIT` (2,816), so the wrong
       setting is kept for a window. The AGC has raised its gain on the noise
       of the carrier gap, the first few hundred soft decisions saturate, and
       the first window reads low with any setting. Today's rule passes
       `relock` by 9 counts for the same reason.
     - serious
     - Chosen on the model: the first window after each decoder clear is
       judged against `NODE_LIMIT` less a thirty-second of it (2,728 at the
       default). With it the nine stimulus cases deliver every frame they
       deliver today (run 016).
     - bench runs `phases` and `relock` on the patched RTL (`signoff run`
       bench on the ECO configuration, runs 019, 021 and 022)
   * - E2
     - The plan gave the first window as about 500 low whatever the setting.
       Later windows with the right setting would then read above the limit
       at 6 dB, which the frames delivered contradict.
     - minor
     - Measured on the model by window, setting and signal level (run 016,
       today's rule, seeds 201 to 208). At 20 dB the first window after a
       relock read 1,459 to 2,013 with the right setting and 2,773 to 3,228
       with a wrong one, later windows 2,051 to 2,122 and 3,240 to 3,360. The
       first window is low with either setting, by different amounts, so
       the limit of E1 is set between the two first-window ranges: with the
       chosen rule the highest right reading at 6 dB was 2,644 and the
       lowest wrong one at 20 dB 2,762, 84 and 34 counts from 2,728.
     - `python3 model/relock_margin.py --by-setting`
   * - E3
     - Nothing limits how often the first proposal stays in one bin. A lock
       that keeps ending within a few hundred symbols (the gain transient of
       E1, or a false lock after a long search on noise) could hold the
       sweep in that bin and keep the demodulator running without pauses.
     - serious
     - Chosen on the model: after a lock that closed no node window, the
       entry stays only if the entry before it did not stay after such a
       lock, so at most two entries in a row reload a bin after short
       locks. It never refused a stay in the model runs and costs one
       register.
     - a bench run with a short false lock in one bin and the carrier in
       another; not yet written
   * - E4
     - Taking the stay from `entry_count == 16` rests on the entry counter's
       behaviour after the chip reset and on the carrier loop's clear; a
       change in either could pin the sweep to one bin.
     - serious
     - The stay is set by the drain-to-search transition alone, in a
       register of `rx_ctrl` that no reset or hold sets. The soft reset and
       the BIST hold clear `sweep_index` with the carrier loop.
     - bench run `bist` (sweep order after the reset); runs after the soft
       reset and the BIST hold on the patched RTL, not yet written
   * - E5
     - A `SWEEP` write that lowers the bin count below the bin that locked
       makes the first proposal search a bin that is no longer in the sweep.
     - minor
     - The entry stays only if the remembered bin is below the bin count,
       else it takes the next bin as today. A step change while locked
       reloads the bin index, so the frequency follows the new step; the
       specification must say so.
     - a bench run that writes `SWEEP` while locked; not yet written
   * - E6
     - The first burst after the entry might start anywhere on the unit grid
       and be shorter than `SEARCH_ON`.
     - minor
     - No change: `rx_ctrl` restarts the unit count at every entry
       (`search_start` clears `unit_cycle`), so the first burst is whole;
       `SEARCH_ON` is 1 or more.
     - bench runs `bist` and `search`
   * - E7
     - A carrier that moved to another bin is reached one search cycle later
       when the first burst stays.
     - minor
     - Measured on the model (run 016). The rule gains for carriers at the
       bin edges and for one that moves one step up in a gap, and loses
       for one that moves one step down at 6 dB (59 against 74 frames of 96)
       and for one at -21 kHz at 12 dB (50 against 57), where the bin that
       locked still locks briefly on the gain transient. Listed as known
       weaknesses.
     - `python3 model/reacquire.py` with the moved carriers of run 016
   * - E8
     - The relock figure had no stated start, end or treatment of relocks
       that took several bursts.
     - minor
     - Defined (run 016): from the sample at which the carrier returns to
       the rise of the lock that lasts to the next gap, relocks over several
       bursts included, returns without a lasting lock counted apart. The
       model prints it as one `RELOCK` line that the bench can print too.
     - `python3 model/reacquire.py`
   * - E9
     - Copying whole changed cones gives a patch of about 260 cells for a
       four-bit multiplexer and a small decode, and the copied logic is
       neither sized nor placed as the flow would.
     - serious
     - Seen in the trial ECO of the first proposal (run 017): setup slack
       of -3.83 ns on the changed registers after the edit, -1.70 ns after
       the first timing repair. The ECO must rewire the loads of the old
       signal to the new one at the cut and keep the routed arithmetic.
     - the ECO's setup passes and sign-off slack (runs 019 to 022)
   * - E10
     - Matching nets by random simulation can take a wrong net as equal.
     - serious
     - Seen in the trial (run 017): sign-off's equivalence check failed at
       `base[31]` where uniform random patterns had matched. The script now
       simulates the edited routed netlist against the patched netlist
       before it writes the edits, with patterns biased to mostly 0 and
       mostly 1 as well, which shows that failure; a formal check of the
       edits before they are written is still to be added. Sign-off's
       equivalence and `rtl` checks prove the result.
     - `signoff run` equiv and rtl on the ECO configuration
   * - E11
     - An equivalence check against a synthesized netlist alone would pass
       a synthesis fault.
     - minor
     - The ECO configuration names the patched RTL as the design, so the
       `rtl` check compares the final netlist with it as well.
     - `signoff run` rtl on the ECO configuration
   * - E12
     - Fill cells occupy the free sites of the routed chip, and the timing
       passes may resize or move released cells, which the frozen check
       would flag.
     - serious
     - The ECO removes the fill cells, places the new cells with every
       other cell locked and fills again, as the flow's own ECO passes do.
       The frozen check's exception list is written from the cells the ECO
       swept. The flow's timing passes leave the cells they resize unlocked,
       so those may move; the frozen check will show whether they did.
     - `signoff run` frozen on the ECO configuration (runs 021 and 022)
   * - E13
     - Wires of nets that lose a sink are left with dangling segments.
     - minor
     - The ECO routes again every net whose pins changed, including the nets
       that lost a sink, not only the nets of new cells.
     - `signoff run` routing and drc on the ECO (runs 021 and 022)
   * - E14
     - A new pin between hardened partitions would change their views.
     - minor
     - Not applicable: the chip is flat.
     -
   * - E15
     - The path from the stay decision through the offset arithmetic into
       the loop integral is a single-cycle path at 140 MHz.
     - serious
     - Seen in the trial (E9). The patch makes the stay a cycle ahead by
       setting `sweep_index` back one bin, so the arithmetic is kept, and the
       register file keeps the first-window node limit beside `NODE_LIMIT`,
       so no subtraction stands before the window compare. The sweep then
       meets timing; the compare missed by 2.23 ns after the edit, through
       unsized new cells, before any repair pass (run 017). The register
       file's own subtraction, loaded in the cycle after the write, then
       missed by 0.383 ns at sign-off (run 021), so the first-window limit
       is loaded over the two cycles after the write, the low byte and its
       borrow first.
     - `signoff run` slack on the ECO (run 022)
   * - E16
     - New registers need a clock leaf, a scan chain place and the chain
       lengths the scan checks read.
     - serious
     - The ECO joins each new flop to the nearest leaf of its clock branch
       and puts it ahead of the nearest flop of the same clock root on the
       shortest chain, leaving out synchronizer stages and the first flops
       of chains, and writes the chain list with the new lengths. On the
       adopted patch's 19 new flops the chains came to five of 793 and
       three of 792 flops (run 017). Joined one at a time, the chains in
       turn, the 30 flops of run 022's patch took scan wires of up to
       1,060 um, and a release flop behind one failed setup; each chain's
       share of new flops now forms one run in it, with a repeater at each
       long end.
     - `make scan-shift`, `make check-floorplan` and `signoff run` clocks on
       the ECO (run 022)
   * - E17
     - The tests of the plan run only on the frozen RTL, where the rule is
       absent.
     - serious
     - The ECO's bench patch adds the runs of E3 to E5 and a weak-signal run
       that prints the relock figure, and the ECO's sign-off runs the whole
       bench on the patched RTL and on the ECO's netlist.
     - `signoff run` bench and gatesim on the ECO configuration (runs 021
       and 022)
   * - E18
     - The specification and the interface specification still describe
       today's rule.
     - minor
     - The specification states the rule, its history register, the node
       window limit and the acquisition bound when the ECO lands; the text
       is drafted in run 016.
     - review of the specification with the ECO
   * - E19
     - If a frame copy stalls on a full queue, the drain does not end and
       search never resumes.
     - minor
     - No change; this predates the rule. The bound of the specification
       counts from the entry to search.
     - not covered
   * - E20
     - The frozen check compares with a rebuild of release 1.0, which is
       meaningful only if the rebuild is exact.
     - minor
     - The release's layout digest, which leaves out write times, is
       recorded (`make gds-digest`), and `record` compares the rebuild's
       figures with the release's.
     - `make gds-digest`, `signoff run` record
