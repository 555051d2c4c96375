023: workload clock power of release 1.1 by gated branch
=========================================================

Release 1.1 (the ECO of run 022) draws 51.011 mW on the sustained workload
at the typical corner, and sign-off's power check books 15.522 mW of it to
the clock. This run splits that figure by gated branch and by kind of cell.
All data are those of run 022's second sign-off, on the files of commit
4e59bbf, in `/var/cache/muriqui_build/rel/signoff/eco`: the final database,
the typical-corner extraction (`typ_1p20V_25C.spef`), the Liberty files and
port loads of the power check, and its workload activity (bench run
`test=workload` on the final netlist, counted from 2.467 to 9.098 ms).
Nothing was built or simulated again.

How the clock group is formed
-----------------------------

Sign-off measures power in an OpenSTA session without clocks, with every
pin annotated from the simulation, and writes the power of each instance.
It then books to its clock group every instance that has an output pin
carrying a clock in a second session of mode `func`
(`power/clocks.log`), and books macros and pads to groups of their own.
Here those are 1,676 cells: 1,104 `sg13g2_buf_16`, 509 `sg13g2_buf_4`,
56 `sg13g2_slgcp_1` clock gates, 5 `sg13g2_dlygate4sd3_1` of the port tree
and the 2 `sg13g2_mux2_1` clock muxes.

OpenSTA's own Clock row of `report_power` holds every instance other than a
macro or pad none of whose output pins lies off the clock network, with all
of its internal, switching and leakage power, so a cell with no output at
all (decap, fill, antenna) always falls in it. We checked the rule on small
netlists in `sta`: a flop whose Q carries a generated clock stays in
Sequential as long as it also has a Q_N pin, and moves to Clock as a
`sg13g2_dfrbpq_1`. On the design it explains both readings of the row:

.. list-table::
   :header-rows: 1

   * - Session (run 023, run 022's data)
     - Clock row of report_power
     - Total
   * - sign-off's power setup, no clocks
     - 0.050 mW, the leakage of the 100,374 cells without outputs
     - 51.011 mW
   * - the same with `constraints/clocks.sdc` read and propagated (ad hoc)
     - 15.572 mW, sign-off's 15.522 mW and the same 0.050 mW
     - 51.013 mW

In the second session OpenSTA puts the clock's own rate in place of the
annotation on some clock pins, which adds 0.002 mW at the `spi_sclk` pad.
The clock group of either kind holds the switching power of the clock nets
(booked to their drivers) but not the internal power that a register draws
at its own clock pin, which stays in the sequential group.

Method
------

`scripts/clock_power.tcl` takes the sign-off folder, reads the Liberty
list from the power check's own `power/power.tcl` and sets the session up
exactly as it does. With this setup the power of each of the 160,379
instances equals sign-off's `power/instances.tsv` to the last digit
(compared in an ad hoc session), and their sum is 51.011370 mW.
`report_power` gives 51.01096 mW because it adds in single precision. The
script then goes on as follows.

- The outputs of every register and macro are held still with their duty
  kept, and the rate of their clock pins is doubled. The rise of each
  cell's internal power is then exactly the part of its clock pins. The
  annotation is put back and checked cell by cell.
- `constraints/clocks.sdc` is read, and the clock cells are those with a
  clocked output, as in sign-off. The network is walked from the three
  clock pads.
- Each clock gate opens the branch that its hierarchy names, and every
  tree cell and clock pin belongs to the nearest gate above it. Cells with
  no gate above them form the ungated row of their clock.
- The script fails on a missing input, on a clock pin without workload
  activity, on a clock cell that the walk does not reach, and when the rows
  differ from sign-off's `clock_power_mw` by more than 0.5%.

The filter multipliers are the matched filter's gates `u_gate_first`
(multiplier 0) and `u_gate_group` (multipliers 1 and up). Its other three
gates belong to the demodulator, as do `u_gate_unit` and the gates of the
mixer, AGC, interpolator and both loops. The decoder row has `u_gate_acs`,
`u_gate_tb` and the 14 gates inside the decoder, the framer row `u_gate_frm`
and the framer's bit and step gates, and the queues row `u_gate_queue`.

The command, from the repository root (about 40 s on 4 threads), with
run 022's sign-off folder as `build/signoff/eco`::

    make clock-power CLOCK_POWER_TSV=runs/023-clock-power.tsv

Results
-------

Clock group by branch (run 023 on run 022's sign-off data). Tree cells
include the delay cells and clock muxes, the clock nets column is the
switching power of every net that a clock cell drives, and the group is
the sum of the three. The last column is the internal power at the clock
pins of the branch's registers and macros, which lies outside the group.

.. list-table::
   :header-rows: 1

   * - Branch
     - Clock gates
     - Tree cells
     - Register / macro clock pins
     - Tree cells (mW)
     - Clock gates (mW)
     - Clock nets (mW)
     - Clock group (mW)
     - Share
     - Clock pins, outside the group (mW)
   * - decoder
     - 16
     - 379
     - 1,198 / 8
     - 1.466
     - 0.045
     - 1.289
     - 2.800
     - 18.0%
     - 2.267
   * - framer
     - 3
     - 112
     - 441 / 4
     - 1.048
     - 0.012
     - 0.653
     - 1.713
     - 11.0%
     - 1.142
   * - queues
     - 1
     - 67
     - 296 / 8
     - 0.623
     - 0.004
     - 0.649
     - 1.277
     - 8.2%
     - 1.638
   * - demodulator
     - 16
     - 701
     - 3,252 / 0
     - 3.407
     - 0.066
     - 1.971
     - 5.445
     - 35.1%
     - 4.097
   * - filter multipliers
     - 2
     - 124
     - 531 / 0
     - 1.415
     - 0.008
     - 0.942
     - 2.366
     - 15.2%
     - 2.457
   * - register file
     - 5
     - 55
     - 181 / 0
     - 0.034
     - 0.014
     - 0.019
     - 0.067
     - 0.4%
     - 0.017
   * - front-end FIFO
     - 9
     - 76
     - 227 / 0
     - 0.116
     - 0.014
     - 0.057
     - 0.188
     - 1.2%
     - 0.073
   * - receiver control
     - 3
     - 19
     - 33 / 0
     - 0.000
     - 0.006
     - 0.000
     - 0.006
     - 0.0%
     - 0.000
   * - memory BIST
     - 1
     - 11
     - 44 / 0
     - 0.000
     - 0.002
     - 0.000
     - 0.002
     - 0.0%
     - 0.000
   * - ungated `clk` (trunk and its registers)
     - 0
     - 44
     - 62 / 0
     - 0.901
     - 0.000
     - 0.569
     - 1.470
     - 9.5%
     - 0.352
   * - ungated `adc_clk`
     - 0
     - 20
     - 46 / 0
     - 0.113
     - 0.000
     - 0.071
     - 0.184
     - 1.2%
     - 0.062
   * - ungated `spi_sclk`
     - 0
     - 12
     - 49 / 0
     - 0.003
     - 0.000
     - 0.002
     - 0.005
     - 0.0%
     - 0.004
   * - total
     - 56
     - 1,620
     - 6,360 / 20
     - 9.127
     - 0.172
     - 6.224
     - 15.522
     - 100%
     - 12.106

The rows add up to 15.5220 mW, sign-off's `clock_power_mw` to within
0.0001 mW, since the cells and their figures are the same. Against the
Clock row of `report_power` they differ by the 0.050 mW of cells without
outputs, or by the whole group in the session without clocks (above).
Of the 6.224 mW of the clock nets, 3.135 mW charges the wires and
3.089 mW the pins, shared by capacitance. The macros' clock pins draw
0.032 mW, all of it in the decoder's survivor memories. The table is also
in `runs/023-clock-power.tsv`.

The key lines of the script's output:

.. code-block:: text

   Clock                -2.546522e-10 0.000000e+00 4.987505e-05 4.987480e-05   0.1%
   Total                3.298057e-02 1.796682e-02 6.356301e-05 5.101096e-02 100.0%
   instances: 160135 with Liberty, 51.011 mW summed
   cells without outputs: 100374, 0.050 mW (report_power Clock row 0.050 mW)
   clock group by cell:
     sg13g2_buf_16           1104 cells,  7.752 mW in the cells,  4.588 mW in their nets
     sg13g2_buf_4             509 cells,  1.363 mW in the cells,  1.541 mW in their nets
     sg13g2_slgcp_1            56 cells,  0.172 mW in the cells,  0.086 mW in their nets
     sg13g2_dlygate4sd3_1       5 cells,  0.012 mW in the cells,  0.002 mW in their nets
     sg13g2_mux2_1              2 cells,  0.001 mW in the cells,  0.007 mW in their nets
   other loads on clock nets: ANTENNA_137/A, ANTENNA_138/A, ANTENNA_139/A, ANTENNA_140/A, ANTENNA_193/A, ANTENNA_40/A, ANTENNA_62/A
   register and macro clock pins off the clock network: 0
   clock cells with an output off the clock network: 0
   CLOCK POWER PASS: clock group 15.5220 mW over 1676 cells, sign-off's clock_power_mw 15.5220 (-0.0000 mW), clock pins of 6370 registers and macros 12.106 mW outside it

What stands out
---------------

The 1,104 `sg13g2_buf_16` cells of the tree take 12.34 mW, 79.5% of the clock
group (7.75 mW inside the cells, 4.59 mW in the nets they drive), while the
56 clock gates take 0.17 mW. By branch, the demodulator and its filter
multipliers take half of the group (7.81 mW), the decoder 18%, framer and
queues together 19%, and the trunk with the 62 ungated registers of `clk`
9.5%. The registers' own clock pins add another 12.07 mW in the sequential
group (64% of its 18.993 mW), so the clock accounts for 27.6 mW of the
chip's 51.0 mW once they are counted.

What failed or went unchecked
-----------------------------

- Each check of the script was seen to fail once on a damaged copy of the
  folder in a scratch area. Without the SPEF it stops with
  `CLOCK POWER FAIL: cannot run, .../parasitics/typ_1p20V_25C.spef not found`.
  With the annotation of one tree buffer output removed it stops with
  `1 clock pins without workload activity, such as
  clkbuf_4_12__f_u_pad_clk_chain1_net_regs/X`, and with `clock_power_mw`
  set to 15.7 it stops with `(-0.1780 mW)`. Each exits with status 1 and
  writes no table.
- The register clock pin figure is OpenSTA's. A power trace of every
  instance (`sta::set_debug power 2`, ad hoc, same setup) shows that it
  adds the Liberty's clock pin group without a `when` condition at full
  weight to the state-dependent groups. For `sg13g2_sdfrbpq_1` with D and Q
  at 1 that is 3.05 µW on top of 3.09 µW, and over the chip 7.53 mW of the
  registers' 12.07 mW. The trace's clock pin lines add up to 12.105 mW,
  which agrees with the script. No other power tool was run for
  comparison.
- The activity comes from a simulation without cell delays, so glitch
  power is left out, as in sign-off.
- The split of the net power between wires and pins uses the worst-case
  pin capacitance of the timer, and is an estimate.
- The script was run on this one folder only, by `make clock-power`.
