Muriqui-CRX power and supply figures
====================================

This page gives the power of the chip at its workloads, the static drop of
each core rail, the current density of the supply grid and the power in
carrier search. Every figure comes from run 011: the whole `signoff run` of
commit 5c7b261 (`build/signoff/full`) on the final database of that run,
and our own scripts on the same database. The chip is being run again, and
the tables are then made again from the new run with the commands below.

The tables and pictures of the sections Power per rail, Static drop and
Electromigration, and the capacitance and resonance estimate of the
integration notes, are the output of `scripts/rail_report.py`, typed in here
with coordinates rounded and rows of equal figures merged. The pictures are
written to `doc/figures/` as they are:

::

   python3 scripts/em_check.py build/signoff/full/ir --worst 10000000 > build/scr/em_all.txt
   python3 scripts/rail_report.py build/signoff/full --em build/scr/em_all.txt --run 011 --corners

`rail_report.py` reads sign-off's `report.json`, its instance power table,
its activity, its drop analysis (`ir/VDD.*`, `ir/VSS.*`) and its extracted
parasitics, together with the final database that the run read. It stops
with a line that starts with `RAIL REPORT FAIL` (and says `cannot run` where
an input is missing or does not parse) if the database is not the one whose
checksum `report.json` holds, or if two sources of one figure differ by more
than 1%: the instance table against the report's power, the analysed power
of each rail against the core power, the feed currents against the rail
current, the worst terminal against the drop that the ir check states, and
a repeat of the power run at the typical corner against the report. It was
seen to stop on a drop file with one voltage changed (20 mV against
4.01 mV), on an `em_check` output cut to its ten worst items, and on the
routed database of the flow given in place of the final one.

Workloads
---------

.. list-table::
   :header-rows: 1

   * - Workload
     - What runs
     - Window
     - Made by
   * - Sustained
     - The bench run `test=workload` at 5 Msym/s: five frames of 1,020 data
       bytes (the longest frame, 8,224 channel bits) back to back, one on
       each of channels 0, 1, 2, 3 and 0, with `bp_ready` high all the time.
       The receiver is locked, decodes every bit and delivers every frame.
     - From `sustained_start_ns`, the first byte of the first frame
       (2.467 ms), to the end of the run (9.098 ms): 6.631 ms
     - sign-off's power check: the gate-level activity of the final netlist
       (without cell delays, so glitch power is left out), extracted
       parasitics, typical corner (1.20 V, 25 C)
   * - Carrier search
     - Noise only at the ADC. The receiver stays in search with the default
       burst timing, 32 units on and 96 off, a unit being 64 symbol times
       (12.8 us): bursts of 409.6 us with the demodulator clocked, pauses of
       1,228.8 us with it gated. Decoder, framer, queues and byte port are
       gated off.
     - Three windows of 20 us on the final netlist: the start of the first
       burst after reset, the middle of that burst, and the pause behind it
       from two units in
     - `scripts/idle_power.py` (`make idle-power`), with sign-off's
       typical-corner parasitics

The sustained workload is the peak load of the specification's limits: the
static drop limit and the electromigration limit both apply at 1.25 times
it.

Power per rail
--------------

Workload power at the typical corner, by rail (run 011,
`scripts/rail_report.py`):

.. list-table::
   :header-rows: 1

   * - Rail
     - Drawn by
     - Workload (mW)
     - Current (mA)
     - 1.25 x workload (mW)
     - Current at 1.25 x (mA)
   * - `VDD` / `VSS`, 1.20 V
     - standard cells
     - 52.84
     - 44.0
     - 66.05
     - 55.0
   * -
     - SRAM macros
     - 0.80
     - 0.67
     - 1.00
     - 0.83
   * -
     - core rail in all
     - 53.64
     - 44.7
     - 67.05
     - 55.9
   * - `IOVDD` / `IOVSS`, 3.3 V
     - output pads into the board's 5 pF
     - 2.00
     - 0.61
     - 2.50
     - 0.76
   * - `IOVDD` and `VDD`
     - internal power of the pad cells, split between the two rails in a way
       the power report does not show
     - 0.64
     - at most 0.54
     - 0.80
     - at most 0.67

The chip draws 56.29 mW in all. Of the 52.84 mW of the standard cells the
clock network takes 20.83 mW, the registers 19.03 mW and the combinational
logic 12.98 mW; leakage is 0.014 mW. The `bp_strobe` pad alone draws
2.50 mW of the 2.65 mW of the pads, because the strobe toggles at 35 MHz
into 5 pF at 3.3 V whatever the receiver does; the byte port itself
carries one byte in about 56 strobe periods at 5 Msym/s.

The same activity at the other corners, with each corner's extracted
parasitics (run 011, `scripts/rail_report.py --corners`):

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells (mW)
     - Macros (mW)
     - Pads (mW)
     - Leakage of the cells (mW)
     - Core current (mA)
     - Core current at 1.25 x (mA)
   * - typical, 1.20 V, 25 C
     - 52.81
     - 0.80
     - 2.65
     - 0.013
     - 44.7
     - 55.8
   * - slow, 1.08 V, 125 C
     - 43.14
     - 0.75
     - 2.16
     - 0.061
     - 40.6
     - 50.8
   * - fast, 1.32 V, -40 C
     - 65.00
     - 1.56
     - 3.22
     - 0.029
     - 50.4
     - 63.0

The typical row is the power run repeated by the script, which agrees with
sign-off's figure; the slow and fast rows are not sign-off figures. The fast
corner sets the largest supply current the board must deliver.

SRAM model. The kit's Liberty files of both macros cover three corners:
slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -55 C, colder
than the -40 C of the standard cells and pads, which the fast row therefore
mixes). The macro figures do not rest on a typical-only model. They are
estimates for another reason: the Liberty gives the energy of a clock edge
for each state of `A_MEN`, `A_WEN` and `A_REN`, and the power analysis
weighs these states by signal probabilities instead of the accesses that the
simulation made. Counted from the simulated write and read cycles of each
macro and the typical Liberty's energy per write (50.5 pJ for a 64 x 64
macro, 33.4 pJ for a 256 x 32) and per read (39.1 and 26.0 pJ), the macros
draw 0.66 mW (`rail_report.py`, run 011). Either figure is under 1.5%
of the core rail.

Static drop
-----------

Sign-off's ir check solves each core rail statically with OpenROAD, each
cell's workload power at the typical corner being a current source at its
supply pins, and the rail fed at twelve points: two on each of the six pad
straps of the rail, one on each side of the strap's slit. The pads' own
current is left out, and `IOVDD` and `IOVSS` are not analysed, since they
feed no logic cell or macro. Static drop scales with the current, so the
drop at 1.25 times the workload is 1.25 times the drop at the workload
(run 011, `scripts/rail_report.py`):

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop (mV)
     - Average drop (mV)
     - Worst logic cell
     - Worst SRAM supply pin (mV)
     - At 1.25 x (mV)
     - Limit
   * - `VDD`
     - 4.01 (0.334%)
     - 2.38
     - `clkbuf_4_9__f_u_core.u_demod.u_mf_decim.clk_group` at
       (1186.8, 1658.9)
     - 2.13 at `u_core.u_surv3.u_macro`
     - 5.01 (0.418%)
     - 1.6% at the workload, 2% at 1.25 x
   * - `VSS`
     - 3.76 (0.313%)
     - 2.09
     - `clkload97` at (1138.1, 1489.6)
     - 2.03 at `u_core.u_vcq1.u_macro`
     - 4.70 (0.391%)
     - 1.6% at the workload, 2% at 1.25 x

.. figure:: figures/ir_vdd.png

   Static drop of `VDD` at the workload, run 011. Made by
   `scripts/rail_report.py` from sign-off's `ir/VDD.voltage.csv` and the
   final database: each pixel (7.2 um) shows the largest drop of the supply
   terminals in it, on a scale from 0 to 4.5 mV shared by both rails. North
   is up. Black outlines are the die, the core (grey) and the ten macros;
   black boxes are the six `VDD` pads, with the feed points in white.

.. figure:: figures/ir_vss.png

   Static rise of `VSS` at the workload, run 011, made in the same way from
   `ir/VSS.voltage.csv`, with the six `VSS` pads in black.

Both rails are worst in the middle of the north half of the core, west of
the column of queues, and the worst cells of both are buffers of the clock
tree (on `VDD` one of the tree of the demodulator's filter, `u_mf_decim`).
The macros drop less than the logic around them. The limit leaves a margin of a factor of about
five.

Current of each core supply pad, from the segment currents of the ir check
(the current leaving each pad's two feed points; run 011,
`scripts/rail_report.py`):

.. list-table::
   :header-rows: 1

   * - Pad
     - Workload (mA)
     - At 1.25 x (mA)
     - Against the mean of its rail
   * - `u_pad_east_vdd0`
     - 8.17
     - 10.21
     - 1.10
   * - `u_pad_north_vdd0`
     - 8.65
     - 10.81
     - 1.16
   * - `u_pad_north_vdd1`
     - 7.66
     - 9.58
     - 1.03
   * - `u_pad_south_vdd0`
     - 6.23
     - 7.79
     - 0.84
   * - `u_pad_south_vdd1`
     - 5.18
     - 6.48
     - 0.70
   * - `u_pad_west_vdd0`
     - 8.80
     - 11.00
     - 1.18
   * - `u_pad_east_vss0`
     - 6.52
     - 8.15
     - 0.87
   * - `u_pad_east_vss1`
     - 8.39
     - 10.49
     - 1.13
   * - `u_pad_north_vss0`
     - 8.02
     - 10.02
     - 1.08
   * - `u_pad_south_vss0`
     - 4.27
     - 5.34
     - 0.57
   * - `u_pad_west_vss0`
     - 7.29
     - 9.12
     - 0.98
   * - `u_pad_west_vss1`
     - 10.22
     - 12.77
     - 1.37

The most loaded pad, `u_pad_west_vss1`, carries 1.37 times the mean of its
rail, inside the 1.5 times that the budgets assumed for the pad connections,
and 12.8 mA at 1.25 times the workload against the 26 mA for which they
were sized.

Electromigration
----------------

`scripts/em_check.py` (`make em`) matches every segment and via current of
the ir check to a wire or via of the supply nets in the database and holds
it to 60% of the DC limit of the technology LEF (`DCCURRENTDENSITY AVERAGE`)
at 1.25 times the workload current. For a wire the LEF value is taken per
micron of width. For a via it is taken per cut, as the kit's process
specification gives it (SG13G2 Process Specification, Maximum Current
Densities: 0.4 mA a via on Via1 to Via4, 1.4 mA on TopVia1, 10 mA on
TopVia2). Read per square micron of cut area instead, the worst via would
be at 2.438 of the allowance. On run 011 the script passed: 676,750 items,
none over.

The worst item of each kind, split into the core grid and the pad
connections (everything outside the core box: the pad straps, the core ring
and the rail ends at the ring). Share of the limit is the item's current at
1.25 times the workload against the LEF's DC limit, whose 60% is the
specification's allowance (run 011, `em_check.py` with every item printed,
summarized by `scripts/rail_report.py`):

.. list-table::
   :header-rows: 1

   * - Where
     - Kind
     - Worst item
     - Current at the workload
     - Kit limit (LEF DC)
     - Share of the limit at 1.25 x
     - Share of the 60% allowance
   * - grid
     - Metal1 segment
     - `VDD` at (1927.0, 1175.3)
     - 0.117 mA, 0.26 um wide
     - 1 mA/um
     - 56.1%
     - 0.935
   * - grid
     - Metal4 segment
     - `VSS` at (1884.7, 1624.3)
     - 0.179 mA, 2.81 um wide
     - 2 mA/um
     - 4.0%
     - 0.066
   * - grid
     - Metal5 segment
     - `VSS` at (1873.4, 1670.9)
     - 0.124 mA, 2.4 um wide
     - 2 mA/um
     - 3.2%
     - 0.054
   * - grid
     - TopMetal1 segment
     - `VSS` at (1205.2, 1942.9)
     - 1.72 mA, 2.2 um wide
     - 15 mA/um
     - 6.5%
     - 0.108
   * - grid
     - TopMetal2 segment
     - `VDD` at (1936.0, 1170.3)
     - 2.86 mA, 5 um wide
     - 16 mA/um
     - 4.5%
     - 0.075
   * - grid
     - Via1 to Via4 (one stack)
     - `VDD` at (1696.6, 774.9)
     - 0.0845 mA, 5 cuts
     - 0.4 mA a cut
     - 5.3%
     - 0.088
   * - grid
     - TopVia1
     - `VSS` at (1885.6, 1670.9)
     - 0.183 mA, 4 cuts
     - 1.4 mA a cut
     - 4.1%
     - 0.068
   * - grid
     - TopVia2
     - `VDD` at (411.4, 1170.3)
     - 0.67 mA, 2 cuts
     - 10 mA a cut
     - 4.2%
     - 0.070
   * - pad connection
     - Metal1 segment
     - `VDD` at (1960.0, 1175.6)
     - 0.122 mA, 0.44 um wide
     - 1 mA/um
     - 34.6%
     - 0.577
   * - pad connection
     - Metal2 to Metal5 segments
     - `VDD` at (1965.2, 1175.6), Metal2
     - 0.0119 mA, 0.29 um wide
     - 2 mA/um
     - 2.6%
     - 0.043
   * - pad connection
     - TopMetal1 segment (core ring)
     - `VDD` at (336.0, 1220.9)
     - 5.56 mA, 10 um wide
     - 15 mA/um
     - 4.6%
     - 0.077
   * - pad connection
     - TopMetal2 segment (pad strap)
     - `VSS` at (350.9, 1690.5)
     - 2.35 mA, 1.9 um wide
     - 16 mA/um
     - 9.7%
     - 0.161
   * - pad connection
     - Via1 to Via4 (one stack)
     - `VDD` at (1969.9, 1175.6)
     - 0.122 mA, 24 cuts
     - 0.4 mA a cut
     - 1.6%
     - 0.026
   * - pad connection
     - TopVia1
     - `VDD` at (1969.9, 1175.6)
     - 0.122 mA, 11 cuts
     - 1.4 mA a cut
     - 1.0%
     - 0.016
   * - pad connection
     - TopVia2
     - `VDD` at (1969.8, 1213.0)
     - 1.12 mA, 1 cut
     - 10 mA a cut
     - 14.0%
     - 0.234

The grid is limited by the Metal1 rails next to the east `VDD` pad, where a
rail runs into the core ring and the current of the cells along it leaves
through one narrow piece: 56.1% of the LEF limit at 1.25 times the workload,
3.9 points under the allowance. The same rails where they end at the ring
reach 0.577 of the allowance, and every other kind stays under a quarter of
it. The single TopVia2 cut near the east `VDD` strap that carries
1.12 mA is the largest via current. The pad cells and bond pads themselves
lie outside the analysis, which feeds each rail at the pad straps, so their
current rating is not checked here; each carries at most 12.8 mA at 1.25
times the workload (table above).

Idle power in carrier search
----------------------------

The specification limits the standard-cell power in carrier search to 15%
of that of the sustained workload. `make idle-power` measured on the final
netlist of run 011:

.. list-table::
   :header-rows: 1

   * - Window
     - After reset
     - Standard cells (mW)
     - Of which clock network (mW)
     - Macros (mW)
     - Pads (mW)
   * - start of the first burst
     - 1 to 21 us
     - 24.61
     - 9.43
     - 0.001
     - 2.54
   * - middle of the burst
     - 204.8 to 224.8 us
     - 24.43
     - 9.42
     - 0.001
     - 2.54
   * - pause
     - 435.1 to 455.1 us
     - 2.85
     - 1.73
     - 0.001
     - 2.54
   * - search, over a burst period of 1,638.2 us
     -
     - 8.248
     -
     -
     -
   * - sustained workload (sign-off)
     -
     - 52.840
     - 20.83
     - 0.80
     - 2.65

Search takes 8.248 mW, which is 15.6% of 52.840 mW, over the 15% limit.
This is a listed miss (`signoff/pending`, `own-signoff:idle-power`) that is
being worked on. A burst costs 46% of full load, of which the clock network
is 9.4 mW, and a pause costs 5.4%. With a pause of 128 units the average
would be 13.6%, but the pause also sets the acquisition time, so the burst
timing is a decision of the specification and is open. The start window and
the middle of the burst differ by 0.7%, so the burst has no start transient
that matters; the first two units of the pause are not measured.

In search the core rail draws about 8.25 mW (6.9 mA) on average and
24.4 mW (20.4 mA) during a burst. The pads draw 2.54 mW in every window,
almost all of it the running `bp_strobe`. The macros draw only their
leakage, since no unit accesses them in search.
