Muriqui-CRX integration notes
=============================

This page is for the integration of the chip into its package and onto its
board: supplies and decoupling, clocks and resets, the host's timing at the
byte port and the SPI slave, the test modes, the hand-off views, and what
is still open. The pad
table, with every pad's side, slot, cell and function, is in the Muriqui-CRX
pinout (`doc/pinout.rst`). Ports, registers and protocols are specified in
the Muriqui-CRX interface specification (`doc/interface.rst`). Figures come
from run 011 (`signoff run` of commit 5c7b261 and our own scripts on the
same final database) unless a line says otherwise; the power figures are
explained in the Muriqui-CRX power and supply figures (`doc/power.rst`).

Supplies
--------

Pads
~~~~

The core has its own supply, 1.20 V on `VDD` and `VSS`, and the pad ring
has the I/O supply, 3.3 V on `IOVDD` and `IOVSS`. Every side of the ring
has five supply pads in slots 3, 6, 10, 13 and 16 (slot 0 at the south or
west end of the side), placed by `flow/pads.tcl`:

.. list-table::
   :header-rows: 1

   * - Side
     - Slot 3
     - Slot 6
     - Slot 10
     - Slot 13
     - Slot 16
   * - north
     - `u_pad_north_vdd0`
     - `u_pad_north_iovdd0`
     - `u_pad_north_vss0`
     - `u_pad_north_iovss0`
     - `u_pad_north_vdd1`
   * - south
     - `u_pad_south_vdd0`
     - `u_pad_south_iovdd0`
     - `u_pad_south_vss0`
     - `u_pad_south_iovss0`
     - `u_pad_south_vdd1`
   * - east
     - `u_pad_east_vss0`
     - `u_pad_east_iovdd0`
     - `u_pad_east_vdd0`
     - `u_pad_east_iovss0`
     - `u_pad_east_vss1`
   * - west
     - `u_pad_west_vss0`
     - `u_pad_west_iovdd0`
     - `u_pad_west_vdd0`
     - `u_pad_west_iovss0`
     - `u_pad_west_vss1`

That is six `VDD` (`sg13g2_IOPadVdd`), six `VSS` (`sg13g2_IOPadVss`), four
`IOVDD` (`sg13g2_IOPadIOVdd`) and four `IOVSS` (`sg13g2_IOPadIOVss`) pads,
as the final database of run 011 holds them. The pad cells join their supply
rails by abutment, so each of the four supplies is one ring around the die;
the six core pads of each rail also feed the core grid through their
straps. Every supply pad must be bonded.

.. list-table::
   :header-rows: 1

   * - Supply
     - Signed off at
     - Current at the workload, typical corner
     - Largest current
   * - `VDD` / `VSS`
     - 1.08 V (slow corner), 1.20 V (typical), 1.32 V (fast)
     - 44.7 mA (53.6 mW)
     - 50.4 mA at the fast corner, 63.0 mA at 1.25 times that
   * - `IOVDD` / `IOVSS`
     - 3.0 V (slow), 3.3 V (typical), 3.6 V (fast)
     - about 0.8 mA (2.65 mW, of which 2.50 mW is `bp_strobe` into 5 pF)
     - grows with the board's load on the outputs

The current of each core pad lies between 0.57 and 1.37 times the mean of
its rail, at most 10.2 mA at the workload (run 011, Supply figures of run
011, section Static drop). In carrier search the standard cells draw 3.1 mW in a pause and 22.8 mW
in a burst (run 015), so the core current steps by about 16 mA at every burst
edge (after 409.6 us of burst and 2,048 us of pause with the default burst
timing), and by about 24 mA more when the receiver locks and the decoder and
framer start.

On-chip capacitance
~~~~~~~~~~~~~~~~~~~

Since run 012 the rows hold decoupling cells (68,980 in run 015, about
3,046 pF), placed by the
finishing stage before the plain fill (`flow/decap.tcl`); with them the
on-chip capacitance is about 3,747 pF and the supply resonance about
64 MHz, below the clock, with a damping factor of 0.15 (estimate of run 015,
Muriqui-CRX power and supply figures, section On-chip capacitance and supply
resonance). The estimate
below is that of run 011, before the decoupling cells, when the rows held
plain fill only and the kit's netlist of the fill cells holds no
transistor. The capacitance between
`VDD` and `VSS` is therefore what the circuits and the grid bring. We
estimate it as Larsson does (Resonance and Damping in CMOS Circuits with
On-Chip Decoupling Capacitance, P. Larsson, IEEE Transactions on Circuits
and Systems I, 1998, Section III): a node that does not switch in a cycle
holds its capacitance between the rails through the resistance of the
transistor that drives it, and a node that switches is excluded.

Estimate from run 011 (`scripts/rail_report.py`):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - decoupling cells
     - 0.0 pF
     - cells of the database whose only pins are VDD and VSS, gate area from
       the kit's CDL
   * - fill cells
     - 0.882 mm2, no transistors
     - the kit's CDL
   * - signal wires
     - 387.0 pF
     - report.json, typical-corner extraction
   * - cell inputs
     - 482.4 pF
     - Liberty input capacitance of every placed cell, typical corner
   * - switched each cycle (Larsson's C_s)
     - 266.1 pF
     - core power / (V^2 f) = 53.64 mW / (1.2 V)^2 / 140 MHz
   * - nodes that toggle in a cycle
     - 186.6 pF
     - twice the switching power 18.81 mW / (V^2 f)
   * - non-switching nodes (decoupling through their drivers)
     - 682.8 pF
     - wires and inputs less the toggled nodes
   * - supply grid
     - 2.40 pF
     - overlap of VDD and VSS shapes on adjacent layers from Metal4 up,
       times the process specification's area capacitance (shapes of one net
       that overlap count twice)
   * - on-chip capacitance, C
     - 685.2 pF
     - decoupling cells, non-switching nodes and grid
   * - Larsson's decoupling for noise under V_T peak to peak
     - 916.5 pF
     - C_s (2 V / V_T - 1), V_T = 0.54 V
   * - decap cells that the fill area would hold
     - 3.33 nF
     - `sg13g2_decap_8`, 48.0 fF in 12.7 um2, over all fill

The gate capacitance of a decoupling cell is its gate area times the oxide
capacitance of the kit's SPICE models of the thin-oxide transistors
(electrical oxide thickness 2.24 nm for the NMOS and 1.97 nm for the PMOS).
V_T is the target threshold voltage of the thin-oxide NMOS (SG13G2 Process
Specification, section NMOS, VTN of a 0.15 x 0.13 um device), and the area
capacitances of the grid are the specification's targets (section Parasitic
Capacitances). Not counted, so the estimate is low in this respect: the
drain junctions of the drivers, the n-well junction under the PMOS
transistors, and the internal capacitance of the SRAM macros, for which the
kit documents read here give no figure.

Supply resonance
~~~~~~~~~~~~~~~~

The inductance of the bond wires and package leads and the on-chip
capacitance form a series resonant circuit, fed by the board, which is an
ideal short in this model if the board decouples well at the package pins
(Larsson, Section II). Its resonance frequency is 1 / (2 pi sqrt(L C)), its
damping factor (R / 2) sqrt(C / L), where R is the series resistance of the
loop. The package is not chosen, so the inductance is assumed:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - inductance of one supply connection
     - 5 nH
     - assumed: bond wire and package lead
   * - loop inductance, L
     - 1.67 nH
     - 6 VDD and 6 VSS connections in parallel, no mutual inductance
   * - bond wire resistance
     - 0.1 ohm each, 0.033 ohm in the loop
     - assumed
   * - grid resistance
     - 0.053 ohm (VDD) and 0.047 ohm (VSS)
     - average static drop over the rail current, ir check
   * - resistance of the non-switching circuits
     - 0.073 ohm
     - gate time constant 50 ps (assumed) over C
   * - series resistance, R
     - 0.207 ohm
     - sum of the three
   * - resonance, 1 / (2 pi sqrt(L C))
     - 149 MHz
     - clock 140 MHz
   * - damping factor, (R / 2) sqrt(C / L)
     - 0.066
     -
   * - decay time constant, 2 L / R
     - 16.1 ns
     - 2.3 clock periods
   * - charge-sharing step, V C_s / (C_s + C)
     - 0.34 V
     - all of a cycle's charge at one instant

This estimate, with a supply inductance that we assumed, says:

- The resonance lies close to the 140 MHz clock, and the damping factor is
  far below the 0.3 to 0.4 that a decoupling capacitance with a matched
  series resistance would give (Larsson, Section IV). A disturbance rings
  for several clock periods.
- The chip gates its clocks: the demodulator turns on and off with every
  search burst, the decoder and framer with lock, and every unit has its
  own leaf gates. Larsson (Section V) warns that such steps of the average
  current can add up when the ringing has not decayed within a clock period,
  which it has not here.
- The switched capacitance of a cycle is large against the capacitance that
  holds the rails: if all of a cycle's charge were drawn at one instant, the
  charge shared with the non-switching circuits alone would move the rail
  by the step in the table. The switching is spread over the cycle and over
  the spread of the clock arrivals (2.37 ns at the slow corner), so the real
  noise is lower, but Larsson's sizing (Section III), which keeps the
  peak-to-peak noise under the threshold voltage, asks for more capacitance
  than the chip has.
- With a quarter of the inductance (1.25 nH a connection), the resonance
  doubles and the damping factor doubles. With more on-chip capacitance
  the resonance falls below the clock and the charge-sharing step shrinks.

The supply noise itself has not been simulated, and no figure of it is
signed off.

What the board must add
~~~~~~~~~~~~~~~~~~~~~~~

- At every `VDD`/`VSS` pad pair and every `IOVDD`/`IOVSS` pair, a ceramic
  capacitor at the package pins, with the shortest connection the board
  allows, so that the board is the low impedance that the model above
  assumes up to a few hundred MHz. The resonance itself lies between the
  package and the chip and cannot be moved from the board.
- Bulk capacitance at each regulator, sized for the load steps above
  (about 18 mA on the core at every search burst edge, about 24 mA more at
  lock).
- A core regulator for 1.20 V within the signed-off 1.08 to 1.32 V,
  including its own ripple and the on-chip static drop of at most 4.0 mV
  (5.0 mV at 1.25 times the workload), for at least 63.0 mA; an I/O
  regulator for 3.3 V within 3.0 to 3.6 V.
- A package with short bond wires on the twelve core supply pads. The
  estimate above should be made again with the package's own inductance
  once it is chosen.

Clocks and resets
-----------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Frequency
     - Notes
   * - `clk`
     - south, slot 9 (the middle of the side)
     - 140 MHz (7.142 ns) in `func` and `bist`; 20 MHz (50 ns) in `shift`
       and `capture`
     - the whole datapath, the registers and the BIST; `bp_strobe` is
       derived from it
   * - `adc_clk`
     - west, next to `adc_i`
     - 40 MHz (25 ns)
     - asynchronous to `clk`; clocks only the write side of the sample FIFO
   * - `spi_sclk`
     - south
     - 10 MHz at most (100 ns)
     - asynchronous to `clk`; runs only during a transfer, idles low (mode 0)
   * - `bp_strobe` (output)
     - east, among `bp_data`
     - `clk` divided by four, 35 MHz
     - rises on the `clk` edge that enters phase 0; forwarded with the byte
       port

Sign-off times every clock with 0.2 ns of setup uncertainty and 0.05 ns of
hold uncertainty, which must hold the board clock's jitter, and with a 50%
duty cycle. The board drives every input with an edge like the kit's
`sg13g2_buf_4` (board.sdc). In `shift` and `capture` the clock muxes put
`clk` on the `adc_clk` and `spi_sclk` domains, so `adc_clk` and `spi_sclk`
may stop.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset
     - Released
   * - `clk`: every unit, the registers, the BIST, the `bp_strobe` divider
     - `rst_n` low, asserted asynchronously, released through
       `u_core_reset` (`reset_sync`, two flip-flops on `clk`)
     - on the second rising `clk` edge after `rst_n` rises; `bp_strobe`
       stays low until then and first rises on the third rising `clk` edge
       after `rst_n` rises
   * - `adc_clk`: the write side of the sample FIFO
     - `rst_n` through `u_adc_reset` (two flip-flops on `adc_clk`)
     - on the second rising `adc_clk` edge after `rst_n` rises; the FIFO
       takes its first sample on the third
   * - `spi_sclk`: the SPI shift logic
     - `rst_n` low or `spi_cs_n` high, asynchronous, no synchronizer
     - when `spi_cs_n` falls; after a chip reset the `clk` side ignores
       every SPI request until it has seen `spi_cs_n` high, so the first
       transfer carried out is the first that starts after `rst_n` has
       risen and `spi_cs_n` has been high for three `clk` cycles
   * - test mode (`test_mode` = 1)
     - `rst_n` drives every asynchronous reset directly, bypassing both
       synchronizers
     - with `rst_n`

The datapath soft reset (`CTRL.SOFT_RST`) and the BIST hold are internal
and need nothing from the board.

The board has one reset pin to release, and each domain releases itself on
its own clock, so the order of the two clock domains is free. What the board
must keep:

- Assert `rst_n` from power-up until both supplies are within their range,
  and keep it low while `clk` and `adc_clk` run. Assertion needs no clock;
  the release needs two edges of each clock. The bench holds `rst_n` low for
  30 `clk` periods (214 ns) with all clocks running and `spi_cs_n` high,
  which is the sequence that is verified.
- Hold `spi_cs_n` high through the reset and for at least three `clk`
  cycles after `rst_n` rises before the first transfer.
- `clk` runs whenever `adc_clk` runs after `rst_n` rises. After any stop of
  `clk`, the host sets and clears `CTRL.SOFT_RST` once `clk` runs again.
  The samples stored during a stop reach the demodulator two cycles apart,
  against the four samples in no fewer than 13 cycles that it assumes
  (Muriqui-CRX demodulator description, Timing of the input). If `adc_clk`
  runs while `clk` is stopped, the FIFO fills and drops samples, and its
  overflow toggle reaches the `clk` side once `clk` starts, which sets the
  FIFO overflow flag (`IRQ_FLAGS` bit 4, `stat_ovf`) until the host clears
  it.
- `rst_n` meets its sign-off budget when it reaches the pin within 12 ns
  of a `clk` edge (run 015: +1.00 ns of recovery margin at the slow corner);
  it has no hold requirement, since the synchronizers take the release.

Host timing
-----------

All times are at the pins, with the board's 5 pF on every output, as
`constraints/ports.sdc` and `constraints/board.sdc` give them and sign-off
checks them. The margins are run 015's: `make port-margins` times the
functional constraints on the final database with sign-off's parasitics and
Liberty, one session per corner, and gives the worst path of each port or
bus at the slow corner for setup and at the fast corner for hold
(`scripts/port_margins.tcl`). They agree with sign-off's own slacks where
both report a path (run 015: `bp_ready` setup +0.124 ns). A port with a
negative margin fails the script: on a copy of the constraints with
`bp_ready`'s budget 0.5 ns longer it printed a miss of -0.376 ns for
`bp_ready` and PORT MARGINS FAIL, on run 015's database.

Byte port
~~~~~~~~~

`bp_strobe` rises every four `clk` cycles. The chip changes `bp_data`,
`bp_valid`, `bp_chan`, `bp_sof` and `bp_eof` on the `clk` edge one cycle
after a rising strobe, and the host takes them at the next rising strobe,
three cycles (21.43 ns) later. The host drives `bp_ready` in answer to a
rising strobe, and the chip samples it on the `clk` edge three cycles after
that strobe, to act on it at the next rising strobe.

.. list-table::
   :header-rows: 1

   * - Signal
     - Budget for the host
     - Run 015 margin
   * - `bp_data`, `bp_valid`, `bp_chan`, `bp_sof`, `bp_eof` (outputs, 16 mA
       pads)
     - the host needs them at most 12 ns before the rising strobe (its
       setup and board skew), and for at least 0 ns after it (its hold)
     - setup +5.63 ns (`bp_sof`); hold +0.140 ns (`bp_chan[1]` and
       `bp_sof`) as sign-off checks it, against the strobe edge of the
       `clk` edge that launches the data
   * - `bp_ready` (input)
     - valid from 0 to 12 ns after each rising strobe at the pin
     - setup +0.124 ns, the worst setup path of the chip; hold +2.78 ns
   * - `bp_strobe`
     - forwarded clock, 35 MHz, 16 mA pad; edges within 4 ns into 5 pF
     -

The outputs and the strobe leave through the same kind of pad from
flip-flops on the same clock tree, so the host sees them move together. The
hold check treats the data as launched on the same `clk` edge as the strobe
edge, one `clk` period earlier than the chip launches them, so at the pins
the outputs change about 7.2 ns after a rising strobe at the fast corner.
On the slow corner they are stable 17.6 ns before the next one.

`bp_ready` is the tightest input: a host that drives it later than 12 ns
after the strobe at the pin fails at the slow corner. At 35 MHz a host may
find it easier to drive `bp_ready` from its own copy of the strobe phase or
to hold it high and stop the stream at frame boundaries; the chip takes a
byte only at a rising strobe where both `bp_valid` and `bp_ready` are high.

SPI
~~~

Mode 0 at up to 10 MHz. The host changes `spi_mosi` and `spi_cs_n` while
`spi_sclk` is low, at most 45 ns after the falling edge, and the chip
samples `spi_mosi` on the next rising edge. The chip launches each bit of
`spi_miso` on the rising edge before the one at which the host samples it
(interface specification, SPI). Release 1.2's constraints time exactly this
(`constraints/eco/ports.sdc`). Releases 1.0 and 1.1 were timed from the
rising edge. On them a host that uses the whole window has about the same
setup on `spi_mosi`, and `spi_cs_n` must keep the 50 ns before the first
rising edge that the specification asks. The margins are those of release
1.2's constraints on the ECO's final database of run 031, timed by `make
port-margins-eco` in OpenSTA, one corner a session, with the kit's Liberty
0.1.4 and the wires that sign-off extracted and scaled. The margin into the
`clk` synchronizer was timed on release 1.0's final database with the ECO's
edit of the `spi_cs_n` clear made in memory, and has not been read on the
ECO's.

.. list-table::
   :header-rows: 1

   * - Signal
     - Budget for the host (against `spi_sclk` at the pin)
     - Margin
   * - `spi_mosi` (input)
     - changes 0 to 45 ns after a falling edge, sampled at the next rising
       edge
     - setup +1.33 ns (slow corner), hold +50.57 ns (fast corner)
   * - `spi_cs_n` (input)
     - changes 0 to 45 ns after a falling edge; falls at least 50 ns before
       the first rising edge and stays high at least 40 ns between transfers
     - recovery of the SPI logic +2.37 ns, removal +50.10 ns;
       into the `clk` synchronizer, against its maximum delay, +2.66 ns
       (release 1.0's database)
   * - `spi_miso` (output, 16 mA pad)
     - the host needs it at most 45 ns before its sampling edge and for
       0 ns after it
     - setup +48.37 ns, hold +1.88 ns

Setup on `spi_mosi` is far below the 50 ns half period, because the test
modes need three delay cells between its pad and the shift register
(Muriqui-CRX budgets, Interface margins).

Other ports
~~~~~~~~~~~

The ADC bus, `adc_i` and `adc_q`, must be valid from 2 to 11 ns after the
rising `adc_clk` edge at the pins (run 015: setup +10.57 ns on `adc_q`,
hold +2.44 ns; the worst setup of `adc_i`, +9.98 ns, ends on a scan data
pin that functional mode does not use).
`stat_*` and `agc[4:0]` change only on the `clk` edge one cycle after a
rising strobe and hold for four cycles; the board samples them at most
12 ns before its edge (run 015: setup +5.70 ns on `agc[2]`, hold +3.36 ns
on `stat_lock`). They leave
through 4 mA pads, whose edges into 5 pF take up to 8 ns. `test_mode`,
`scan_en` and `bist_en` are static in the functional modes.

Test
----

Scan
~~~~

Every flip-flop is a `sg13g2_sdfrbpq_1` in one of eight chains of 794
flops in release 1.1, stitched by location. In release 1.2 the ECO's new
flops join them, and the chains hold 807 or 808 flops (run 031, `make
pinout-1.2`).
Chain k runs from pad `adc_i[k]` on the west side to pad `bp_data[k]` on
the east side, where a `sg13g2_mux2_1` (`scan_out_mux_k`) selected by
`test_mode` puts the chain's last flop on the pad. Each chain changes clock
branch once, at a `sg13g2_dllrq_1` lockup latch (`scan_lockup_k`).
`build/eco/scan_chains.txt` lists the chains.

.. list-table::
   :header-rows: 1

   * - Mode
     - `test_mode`
     - `scan_en`
     - `bist_en`
     - `clk`
   * - `shift`
     - 1
     - 1
     - 0
     - 20 MHz at most
   * - `capture`
     - 1
     - 0, timed as an input
     - 0
     - one pulse, 20 MHz at most

In both modes `rst_n` drives the asynchronous clear of every flop, so the
tester holds it high except to test the clear; `adc_clk` and `spi_sclk` are
not used. Every tester input is timed from 0 to 20 ns after the rising
`clk` edge and every output is expected from 0 to 20 ns before it. All
eight chains were flushed on the final netlist of run 011 (`make
scan-shift`, 1,598 shifts), again on that of run 015, and on release 1.2's
of run 031 (`scan-shift` of `make eco-own-signoff`, 1,632 shifts). Hold of `scan_en`
in `capture` is met at both corners since run 012 (run 015: every mode and
corner met in sign-off's slack check). No test pattern set has been
generated or simulated.

Memory BIST
~~~~~~~~~~~

With the chip out of reset, `clk` at 140 MHz, and `test_mode` and `scan_en`
low, the tester raises `bist_en` and holds it. The chip synchronizes it,
holds the datapath as in the soft reset (queues emptied, `bp_valid` low),
and runs March C- over the ten macros one after another. Counted from the
sequencer in `rtl/mbist.sv`, a run takes 10 x 64 + 3 cycles for each
survivor bank and 10 x 256 + 3 for each of the six other macros, about
17,960 `clk` cycles or 0.128 ms at 140 MHz; the bench allows 0.2 ms. The
sequence is synchronous, so a slower `clk` only makes it longer.

The result shows on `stat_bist_done` and `stat_bist_fail` (pins, which
change on the `clk` edge one cycle after a rising strobe), in `STATUS` bits
6 and 7, in `BIST_RESULT` (address 0x11: bit 15 done, bits 9:0 a fail flag
for each macro, `u_surv0` to `u_surv3`, `u_fbuf0`, `u_fbuf1`, `u_vcq0` to
`u_vcq3`) and as the BIST-done flag, `IRQ_FLAGS` bit 5, which drives
`stat_irq` when `IRQ_MASK` bit 5 is set. Done and the fail flags stay until
the next run starts. A run stopped by lowering `bist_en` leaves done low and
the fail flags as found up to then. Lowering `bist_en` returns the datapath
to search with the memory contents undefined. The bench's `bist` run passed
on the final netlist of run 015 (`make bist-netlist`).

Hand-off views
--------------

`make views-1.1` builds release 1.1's views from the ECO's final database
(`build/eco/flow/results`) and its sign-off configuration into
`build/views-1.1`, which is never committed. It reads each view back once
with the tool that consumes it (`build/views-1.1/readback.txt`, written by
`scripts/views/readback.py`). After release 1.1's release run it built them
in 2 minutes 39 seconds, and that read-back is
`runs/release-1.1-views-readback.txt`. `make pinout-1.1` holds the ECO's
pad table to the Muriqui-CRX pinout. It passed there with 1,092 lines equal
and eight chains of 794 flops. `make views-1.2` and `make pinout-1.2` do the
same for release 1.2 into `build/views-1.2`; on run 031 every view read back
(`runs/031-views-readback.txt`) and the pad table passed with 1,092 lines
equal. `make views` builds release 1.0's views into
`build/views` in the same way. In release 1.0's release run it built them
from a clean checkout in 6 minutes 31 seconds, and its read-back equals run
015's (`runs/015-views-readback.txt`) line for line.

The table gives the views and what their read-back showed, for release 1.1
and for release 1.0 where it differs.

.. list-table::
   :header-rows: 1

   * - View
     - File in the views folder
     - Read back by
     - What it showed
   * - GDS with seal ring and fill, as sign-off read it
     - `muriqui_crx.gds`
     - KLayout
     - top cell `muriqui_crx`, 2306.000 x 2306.000 um, 57 layers drawn, 318
       cells, 80 bond pad openings on TopMetal2 (both releases)
   * - LEF abstract, bond pads as pins
     - `muriqui_crx.lef`
     - OpenROAD `read_lef`
     - 64 pins, equal to the ports of the netlist with supply pins (the 60
       signal ports and `VDD`, `VSS`, `IOVDD`, `IOVSS`), 80 pin shapes on
       TopMetal2, 11,821 obstructions (release 1.0: 11,815), none over a pin
   * - Liberty model, slow, typical and fast, one corner a session, from an
       SDC without `set_driving_cell`
     - `lib/muriqui_crx.CORNER.lib`
     - OpenSTA `read_liberty`
     - `clk` to `bp_data[0]` at 5 pF: 5.926, 3.574 and 2.410 ns (release
       1.0: 5.925, 3.572 and 2.408). Two warnings each, because the timing
       groups of `bp_strobe` (the forwarded clock) relate to `bp_strobe`
       itself and OpenSTA drops them.
   * - netlist without supply pins
     - `muriqui_crx.v`
     - OpenSTA `link_design`
     - 60,169 instances (release 1.0: 59,799), 60 ports; the bond pad, which
       has no Liberty view, is a black box
   * - netlist with supply pins
     - `muriqui_crx.pg.v`
     - Yosys `hierarchy -check`
     - 128,739 cells, those of the plain netlist and 68,570 decap cells
       (release 1.0: 128,779 and 68,980); every supply pin a port of its
       cell's LEF
   * - SPEF, slow, typical and fast
     - `spef/muriqui_crx.CORNER.spef`
     - OpenSTA `read_spef`
     - 60 drivers unannotated (pad nets without wires). Worst `func` setup
       and hold: slow -0.110 and +0.174 ns, typical +2.709 and +0.078 ns,
       fast +4.176 and +0.018 ns (release 1.0: slow +0.072 and +0.209,
       typical +2.749 and +0.098, fast +4.179 and +0.029). Capacitance
       1.12, 1.00 and 0.88 times the typical.
   * - SDC of `func`, `bist`, `shift` and `capture`, as the views were timed
     - `sdc/muriqui_crx.MODE.sdc`
     - OpenSTA `read_sdc`
     - `func` and `bist`: clocks `adc_clk`, `bp_strobe`, `clk`, `spi_sclk`,
       and ten warnings for `set_max_delay` to the SRAMs' `A_BIST_EN`,
       which has no timing arc in their Liberty. `shift` and `capture`:
       clock `clk`.

The read-back's slacks come from the timer reading the views as they
stand, with the kit's cell Liberty (0.1.4). Release 1.1 was signed off with
the flow platform's copy (0.1.3), and on release 1.1 the two differ in
sign. The slow corner's `func` setup reads -0.110 ns on 0.1.4 at 9
endpoints behind `rx_ctrl.clear_demod`, through a long fanout buffer chain
into the NCO mixer, where sign-off reads +0.071 ns. The Liberty models of
the views are written from 0.1.4, so a user who times the chip with them
sees that miss. This is an open item of release 1.1 (release record
Release 1.1, section Left open). It was left as it stands, since the
released database is not changed after its release run. From release 1.2
on, the flow, the ECO passes, both sign-off configurations and the views
read the kit's 0.1.4 alone (run 024).

No corner's SRAM view is typical-only. The kit gives both macros Liberty at
the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast corner, each with
its own timing and power tables. The fast view is at -55 C, colder than the
-40 C of the cells and pads. SRAM power figures are still estimates, since
the power analysis weighs the macros' states by signal probabilities rather
than the simulated accesses (Muriqui-CRX power and supply figures, section
SRAM model).

Open items
----------

From `signoff/pending` (run 015), with its figure:

- Mutants: 25 of 30 caught (83%, bar 85%; runs 012 to 015). Two survivors
  are caught only by our own clock gate probes, three change nothing at the
  pins (verification document, section Mutation check).

Every other sign-off check and every one of our own scripts passed on run
015. The scan stitch no longer lets a synchronizer's first stage feed a
lockup latch, and crossings passes on every item. The chip is not signed
off. Release 1.0 is commit 0c89ed5: its `make signoff` from a clean
checkout built run 015's chip again and gave the same figures, with the
mutants open (release record Release 1.0).

From the verification plan (`doc/verification.rst`, Not covered): the bench
does not check the value of `agc[4:0]` or `AGC_GAIN`, `NODE_HOLD`, `SWEEP`,
`MARKER_TOL` or the FIFO overflow flag, does not simulate the scan modes,
and does not aim at the two timed collisions of the interface
specification.

From this page: before run 012 the chip had no decoupling cells, and the
resonance estimate above put the supply resonance near the clock with
little damping; with run 012's decap cells the estimate moves it to about
64 MHz (Muriqui-CRX power and supply figures, section On-chip capacitance
and supply resonance). The supply noise has not been simulated. The power-up order of
`VDD` and `IOVDD` has not been analysed; the kit documents read here give
no rule for it.
