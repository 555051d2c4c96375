Muriqui-CRX power and supply figures
====================================

The core of the chip runs from `VDD` at 1.20 V and the pads from `IOVDD` at
3.3 V. Each core rail is fed from six pads on all four sides, whose straps
reach the core ring and the grid. This page gives the power of the released
chip at its workloads, the static drop of each core rail, the current of
each supply pad, the current density of the supply grid, the power in
carrier search and the supply resonance estimate.

The figures below are release 1.1's (commit 702d12d): the ECO's `signoff
run` in the release run of release 1.1, a clean-checkout `make signoff` on
2026-12-23 (record Release 1.1), and our own scripts on the same database.
Its workload power, 51.011 mW, was compared with run 022's by the `record`
check, and `scripts/rail_report.py` wrote the release run's supply page
(Supply figures of the release run of release 1.1,
`runs/release-1.1-power.rst`, `make rail-report-1.1 RUN=release-1.1`) and
the drop maps. Release 1.0's figures (commit 0c89ed5), which its release
run reproduced from run 015, stand in the column beside, or in run 015's
supply page (Supply figures of run 015) where a table has no such column.
Every table names the run that made it. The tables of earlier runs are kept
with their run records (Supply figures of run 011, 013 and 014).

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
       burst timing, 32 units on and 160 off, a unit being 64 symbol times
       (12.8 us): bursts of 409.6 us with the demodulator clocked, pauses of
       2,048 us with it gated. Decoder, framer, queues and byte port are
       gated off.
     - Three windows of 20 us on the final netlist: the start of the first
       burst after reset, the middle of that burst, and the pause behind it
       from two units in
     - `scripts/idle_power.py` (`make idle-power`), with sign-off's
       typical-corner parasitics

The sustained workload is the peak load of the specification's limits. The
static drop limit and the electromigration limit both apply at 1.25 times
it.

Power per rail
--------------

Workload power at the typical corner, by rail (the release run of release
1.1; release 1.0 from run 015):

.. list-table::
   :header-rows: 1

   * - Rail
     - Drawn by
     - Workload (mW)
     - Current (mA)
     - 1.25 x workload (mW)
     - Current at 1.25 x (mA)
     - Release 1.0, workload (mW)
   * - `VDD` / `VSS`, 1.20 V
     - standard cells
     - 47.56
     - 39.6
     - 59.44
     - 49.5
     - 47.48
   * -
     - SRAM macros
     - 0.80
     - 0.67
     - 1.00
     - 0.83
     - 0.80
   * -
     - core rail in all
     - 48.36
     - 40.3
     - 60.45
     - 50.4
     - 48.28
   * - `IOVDD` / `IOVSS`, 3.3 V
     - output pads into the board's 5 pF
     - 2.00
     - 0.61
     - 2.50
     - 0.76
     - 2.00
   * - `IOVDD` and `VDD`
     - internal power of the pad cells, split between the two rails in a way
       the power report does not show
     - 0.64
     - at most 0.54
     - 0.80
     - at most 0.67
     - 0.64

The chip draws 51.01 mW in all (sign-off's `power_mw`, the release run of
release 1.1; release 1.0: 50.94 mW, run 015 and its release run alike). The
standard cells' 47.56 mW split as follows:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 (mW)
     - Release 1.0 (mW)
   * - clock network
     - 15.52
     - 15.50
   * - registers
     - 18.99
     - 18.97
   * - combinational logic
     - 13.04
     - 13.01
   * - leakage, included in the three above
     - 0.06
     - 0.06

The clock network's 15.52 mW of release 1.1 is broken down by gated branch
in run 023's record (Clock power of release 1.1); the same script on the
release run's sign-off folder gave the same table.

The `bp_strobe` pad alone draws 2.50 mW of the 2.65 mW of the pads, because
the strobe toggles at 35 MHz into 5 pF at 3.3 V whatever the receiver does.
The byte port itself carries one byte in about 56 strobe periods at
5 Msym/s.

The same activity at the other corners, with each corner's extracted
parasitics (the release run of release 1.1; release 1.0's in Supply figures
of run 015):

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
     - 47.53
     - 0.80
     - 2.65
     - 0.063
     - 40.3
     - 50.3
   * - slow, 1.08 V, 125 C
     - 38.97
     - 0.75
     - 2.16
     - 0.071
     - 36.8
     - 46.0
   * - fast, 1.32 V, -40 C
     - 58.31
     - 1.56
     - 3.22
     - 0.213
     - 45.4
     - 56.7

The typical row is the power run repeated by the script, which agrees with
sign-off's figure. The slow and fast rows are not sign-off figures. The fast
corner sets the largest supply current the board must deliver: 45.4 mA on
the core rail, 56.7 mA at 1.25 times the workload (release 1.0: 45.3 and
56.6 mA).

SRAM model
~~~~~~~~~~

The kit's Liberty files of both macros cover three corners: slow (1.08 V,
125 C), typical (1.20 V, 25 C) and fast (1.32 V, -55 C, colder than the
-40 C of the standard cells and pads, which the fast row therefore mixes).
The macro figures are estimates for another reason. The Liberty gives the
energy of a clock edge for each state of `A_MEN`, `A_WEN` and `A_REN`, and
the power analysis weighs these states by signal probabilities instead of
the accesses that the simulation made. Counted from the simulated write and
read cycles of each macro and the typical Liberty's energy per write
(50.5 pJ for a 64 x 64 macro, 33.4 pJ for a 256 x 32) and per read (39.1
and 26.0 pJ), the macros draw 0.66 mW (the release run of release 1.1, as
in run 015) against the 0.80 mW of the
power analysis. Either figure is under 2% of the core rail.

Static drop
-----------

Sign-off's ir check solves each core rail statically with OpenROAD, each
cell's workload power at the typical corner being a current source at its
supply pins, and the rail fed at twelve points: two on each of the six pad
straps of the rail, one on each side of the strap's slit. The pads' own
current is left out, and `IOVDD` and `IOVSS` are not analysed, since they
feed no logic cell or macro. Static drop scales with the current, so the
drop at 1.25 times the workload is 1.25 times the drop at the workload
(the release run of release 1.1; release 1.0 from run 015):

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop (mV)
     - Average drop (mV)
     - Worst cell terminal
     - Worst SRAM supply pin (mV)
     - At 1.25 x (mV)
     - Limit
     - Release 1.0, worst drop (mV)
   * - `VDD`
     - 4.67 (0.390%)
     - 2.06
     - clock leaf buffer `clkbuf_leaf_69_...` of the matched filter's gated
       branch, at (1196.1, 1439.7)
     - 1.94 at `u_core.u_surv3.u_macro`
     - 5.84 (0.487%)
     - 1.6% at the workload, 2% at 1.25 x
     - 4.67 (0.389%) at `DECAP_285_1737`, (1195.5, 1440.8)
   * - `VSS`
     - 3.08 (0.257%)
     - 1.68
     - clock leaf buffer `clkbuf_leaf_70_...` of the same branch, at
       (1174.4, 1436.8)
     - 1.78 at `u_core.u_vcq1.u_macro`
     - 3.85 (0.321%)
     - 1.6% at the workload, 2% at 1.25 x
     - 3.08 (0.256%) at `DECAP_283_1764`, (1208.4, 1435.9)

.. figure:: figures/ir_vdd.png

   Static drop of `VDD` at the workload, the release run of release 1.1.
   Made by
   `scripts/rail_report.py` from sign-off's `ir/VDD.voltage.csv` and the
   final database: each pixel (7.2 um) shows the largest drop of the supply
   terminals in it, on a scale from 0 to 5.0 mV shared by both rails. North
   is up. Black outlines are the die, the core (grey) and the ten macros.
   Black boxes are the six `VDD` pads, with the feed points in white.

.. figure:: figures/ir_vss.png

   Static rise of `VSS` at the workload, the release run of release 1.1,
   made in the same way from
   `ir/VSS.voltage.csv`, with the six `VSS` pads in black.

Both rails are worst in the middle of the north half of the core, west of
the column of queues, where the worst terminals of both belong to decap
cells about 14 um apart in release 1.0 and to two clock leaf buffers of
the matched filter's gated branch, in the same place, in release 1.1: the
worst drop is the same to 0.01 mV. The macros drop less than the logic
around them.
The limit leaves a margin of a factor of about four on `VDD` and six on
`VSS`.

Current of each core supply pad, from the segment currents of the ir check
(the current leaving each pad's two feed points, the release run of
release 1.1; release 1.0 from run 015):

.. list-table::
   :header-rows: 1

   * - Pad
     - Workload (mA)
     - At 1.25 x (mA)
     - Against the mean of its rail
     - Release 1.0, workload (mA)
   * - `u_pad_east_vdd0`
     - 7.24
     - 9.05
     - 1.08
     - 7.23
   * - `u_pad_north_vdd0`
     - 7.89
     - 9.86
     - 1.18
     - 7.88
   * - `u_pad_north_vdd1`
     - 6.75
     - 8.43
     - 1.01
     - 6.74
   * - `u_pad_south_vdd0`
     - 5.56
     - 6.95
     - 0.83
     - 5.55
   * - `u_pad_south_vdd1`
     - 4.69
     - 5.86
     - 0.70
     - 4.68
   * - `u_pad_west_vdd0`
     - 8.12
     - 10.16
     - 1.21
     - 8.11
   * - `u_pad_east_vss0`
     - 5.98
     - 7.48
     - 0.89
     - 5.97
   * - `u_pad_east_vss1`
     - 7.78
     - 9.73
     - 1.16
     - 7.77
   * - `u_pad_north_vss0`
     - 6.78
     - 8.47
     - 1.01
     - 6.77
   * - `u_pad_south_vss0`
     - 3.67
     - 4.58
     - 0.55
     - 3.65
   * - `u_pad_west_vss0`
     - 6.54
     - 8.18
     - 0.97
     - 6.53
   * - `u_pad_west_vss1`
     - 9.51
     - 11.88
     - 1.42
     - 9.50

The most loaded pad, `u_pad_west_vss1`, carries 1.42 times the mean of its
rail, in both releases. That is inside the 1.5 times that the budgets
assumed for the pad connections, and its 11.9 mA at 1.25 times the workload
is under the 26 mA for which they were sized.

Electromigration
----------------

`scripts/em_check.py` (`make em`) matches every segment and via current of
the ir check to a wire or via of the supply nets in the database and holds
it to 60% of the DC limit of the technology LEF (`DCCURRENTDENSITY AVERAGE`)
at 1.25 times the workload current. The LEF format gives that value in mA
per micron of width for a routing layer and in mA per square micron of cut
area for a cut layer, and the script reads it so, with each via's cut area
taken from the database. A 0.19 um cut of Via1 to Via4 may then carry
0.0087 mA at 1.25 times the workload, and the five cuts that a rail-to-strap
stack has on each of these layers 0.0347 mA of workload current.

Read that way, the grid of both releases misses the allowance at its
rail-to-strap stacks, where a 0.44 um Metal1 rail crosses a 2.2 um TopMetal1
strap and the strap's width holds only one row of five cuts a layer. The
ir check on the rebuild of release 1.0's final database of 2026-12-24 (its
final netlist as released, MD5 b283e97e...), followed by `em_check.py`,
gave:

::

   2.984  VDD Via4 via at (1696.6, 774.9) 0.103 mA over 5 cuts of 0.1805 um2
   ...
   EM FAIL: worst ratio 2.984 of 60% of the LEF DC limit at 1.25 times the workload current, 780 of 1472948 items over (VDD, VSS)

The 780 items are Via1 to Via4 of 195 such stacks, 111 of `VDD` and 84 of
`VSS`, from 1.00 to 2.98 of the allowance. The worst lie on the rails just
above the buffer macros (`u_fbuf0`, y = 771 to 775 um), whose read-data
registers fill the channel there. No segment, TopVia1, TopVia2 or pad
connection is over. Release 1.1 keeps release 1.0's grid, and the currents
of its release run give the same worst stack (0.102 mA, 2.943, table
below).

The stacks cannot be widened under the strap, and a second row of cuts does
not fit on the rail. In place, without moving a signal wire or a cell,
`eco/stack_cuts.tcl` lengthens each stack's arrays along its rail and puts
further arrays beside it where Metal2 to Metal4 are free, joined to the
strap's Metal5 by a bar along the rail, up to 15 cuts a layer. On a copy of
the same database it gave 6,554 of the 6,632 stacks 15 cuts a layer (4,842
with arrays beside the strap), and the ir check and `em_check.py` on that
copy gave 48 of 1,564,750 items over, the worst 2.511 on a single Via4 cut
beside a strap (0.0174 mA at (1237.5, 1515.8)). The step is therefore not
part of the ECO's GDS stage, and the allowance is not met.

The worst item of each kind, split into the core grid and the pad
connections (everything outside the core box: the pad straps, the core ring
and the rail ends at the ring). Share of the limit is the item's current at
1.25 times the workload against the LEF's DC limit, whose 60% is the
specification's allowance. A via's limit is that of its whole cut area,
and the via rows below are the release run's currents read so. Via1 to
Via4 had equal worst items in each part
and are merged, and so are Metal2 to Metal5 of the pad connections, with
the worst of them given (the release run of release 1.1, `em_check.py` with
every item printed, summarized by `scripts/rail_report.py`). The worst
items are those of run 015, at the same places; their currents differ only
in the last digit shown, in four rows (run 015: grid Metal1 37.4% and
0.624, grid Metal5 0.0935 mA, grid TopMetal2 2.57 mA, pad connection
Metal1 0.0788 mA):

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
     - `VDD` at (1846.2, 775.6)
     - 0.132 mA, 0.44 um wide
     - 1 mA/um
     - 37.5%
     - 0.625
   * - grid
     - Metal4 segment
     - `VSS` at (1884.7, 1624.3)
     - 0.135 mA, 2.81 um wide
     - 2 mA/um
     - 3.0%
     - 0.050
   * - grid
     - Metal5 segment
     - `VSS` at (1873.4, 1670.9)
     - 0.0936 mA, 2.4 um wide
     - 2 mA/um
     - 2.5%
     - 0.041
   * - grid
     - TopMetal1 segment
     - `VSS` at (1205.2, 1942.9)
     - 1.47 mA, 2.2 um wide
     - 15 mA/um
     - 5.6%
     - 0.093
   * - grid
     - TopMetal2 segment
     - `VDD` at (1936.0, 1170.3)
     - 2.58 mA, 5 um wide
     - 16 mA/um
     - 4.0%
     - 0.067
   * - grid
     - Via1 to Via4 (one stack)
     - `VDD` at (1696.6, 774.9)
     - 0.102 mA, 5 cuts of 0.1805 um2
     - 0.4 mA/um2
     - 176.6%
     - 2.943
   * - grid
     - TopVia1
     - `VDD` at (1696.6, 774.9)
     - 0.102 mA, 2 cuts of 0.3528 um2
     - 1.4 mA/um2
     - 25.8%
     - 0.430
   * - grid
     - TopVia2
     - `VDD` at (411.4, 1170.3)
     - 0.569 mA, 2 cuts of 1.62 um2
     - 10 mA/um2
     - 4.4%
     - 0.073
   * - pad connection
     - Metal1 segment
     - `VSS` at (1952.2, 1723.7)
     - 0.0789 mA, 0.44 um wide
     - 1 mA/um
     - 22.4%
     - 0.373
   * - pad connection
     - Metal2 to Metal5 segments
     - `VSS` at (1952.2, 1723.7), Metal2
     - 0.0123 mA, 0.29 um wide
     - 2 mA/um
     - 2.6%
     - 0.044
   * - pad connection
     - TopMetal1 segment (core ring)
     - `VDD` at (336.0, 1220.9)
     - 5.04 mA, 10 um wide
     - 15 mA/um
     - 4.2%
     - 0.070
   * - pad connection
     - TopMetal2 segment (pad strap)
     - `VSS` at (350.9, 1690.5)
     - 2.09 mA, 1.9 um wide
     - 16 mA/um
     - 8.6%
     - 0.143
   * - pad connection
     - Via1 to Via4 (one stack)
     - `VSS` at (1956.9, 1723.7)
     - 0.126 mA, 24 cuts of 0.8664 um2
     - 0.4 mA/um2
     - 45.4%
     - 0.757
   * - pad connection
     - TopVia1
     - `VSS` at (1956.9, 1723.7)
     - 0.126 mA, 11 cuts of 1.9404 um2
     - 1.4 mA/um2
     - 5.8%
     - 0.097
   * - pad connection
     - TopVia2
     - `VSS` at (1956.8, 1710.1)
     - 1.07 mA, 1 cut of 0.81 um2
     - 10 mA/um2
     - 16.5%
     - 0.275

Apart from the rail-to-strap stacks, the worst item is a Metal1 rail beside
the macro `u_fbuf0`. There the ir check's model routes the rail's current
off the rail through two cells' dead-end supply pin stubs and back, and the
script judges such a chain at the rail's width of 0.44 um (Own sign-off
scripts, section Electromigration): 37.5% of the LEF limit at 1.25 times
the workload, 0.625 of the allowance. The pad connections' Via1 to Via4
arrays come to 0.757 and every other kind stays under 0.5. The largest via
current, 1.07 mA, flows through a single TopVia2 cut of `VSS` in the pad
connections on the east side. The pad cells and bond pads themselves lie outside the
analysis, which feeds each rail at the pad straps, so their current rating
is not checked here. Each carries at most 11.9 mA at 1.25 times the
workload (table above).

Idle power in carrier search
----------------------------

The specification limits the standard-cell power in carrier search to 15%
of that of the sustained workload, averaged over whole search cycles of
one burst and one pause in a run with no carrier. `make idle-power`
measured on the final netlist of the release run of release 1.1 (through
`make eco-own-signoff`, with release 1.1's re-acquisition rule), at the
default burst timing of 32 units on and 160 off; release 1.0's standard
cells, from run 015, in the last column:

.. list-table::
   :header-rows: 1

   * - Window
     - After reset
     - Standard cells (mW)
     - Of which clock network (mW)
     - Macros (mW)
     - Pads (mW)
     - Release 1.0, standard cells (mW)
   * - start of the first burst
     - 1 to 21 us
     - 22.94
     - 8.13
     - 0.001
     - 2.55
     - 22.91
   * - middle of the burst
     - 204.8 to 224.8 us
     - 22.79
     - 8.12
     - 0.001
     - 2.54
     - 22.76
   * - pause
     - 435.1 to 455.1 us
     - 3.13
     - 1.98
     - 0.001
     - 2.54
     - 3.11
   * - search, over a search cycle of 2,457.3 us
     -
     - 6.408
     -
     -
     -
     - 6.385
   * - sustained workload (sign-off)
     -
     - 47.556
     - 15.52
     - 0.80
     - 2.65
     - 47.480

Search takes 6.408 mW, which is 13.5% of 47.556 mW, under the 15% limit
(release 1.0: 6.385 of 47.480 mW, 13.4%). A burst costs 48% of full load:
the demodulator's registers 8.11 mW, the clock tree cells 7.80 mW of which
the trunk takes 1.53 mW, and logic and other registers the rest. A pause
costs 6.6%. The pause of 160 units, which
the specification sets, is what keeps search under the limit (the shorter
pause of earlier runs is in the records of runs 011 and 013), and it
lengthens the acquisition time to about 12.3 ms at worst over five bins
(Muriqui-CRX specification, Receiver states and search). The start window
and the middle of the burst differ by 0.7%, so the burst has no start
transient that matters. The first two units of the pause are not measured.

In search the core rail draws about 6.4 mW (5.3 mA) on average and
22.8 mW (19.0 mA) during a burst (the release run of release 1.1, as in
run 015). The pads draw 2.54 mW in every
window, almost all of it the running `bp_strobe`. The macros draw only
their leakage, since no unit accesses them in search.

On-chip capacitance and supply resonance
----------------------------------------

The rows hold 68,570 decap cells (release 1.0: 68,980; 410 fewer after the
ECO), which give most of the capacitance between `VDD` and
`VSS`. With an assumed 5 nH for each bond wire and package lead, the chip
and its supply connections form a resonant circuit well below the clock
(the release run of release 1.1, estimate; release 1.0's in Supply figures
of run 015, equal where the rounding below shows no change):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - decap cells
     - 3,028 pF (10,972 `sg13g2_decap_4`, 57,598 `sg13g2_decap_8`)
   * - capacitance switched in each cycle
     - 240 pF
   * - on-chip capacitance that holds the rails
     - 3,741 pF
   * - loop inductance
     - 1.67 nH (six `VDD` and six `VSS` connections in parallel)
   * - series resistance
     - 0.196 ohm
   * - resonance
     - 64 MHz (clock 140 MHz)
   * - damping factor
     - 0.147
   * - decay time constant
     - 17.0 ns (2.4 clock periods)
   * - charge-sharing step, all of a cycle's charge at one instant
     - 0.07 V

The method, its assumptions and what the estimate leaves out are explained
in the Muriqui-CRX integration notes, sections On-chip capacitance and
Supply resonance. Each row's source is given in Supply figures of the
release run of release 1.1.
The supply noise has not been simulated.

How the figures are made
------------------------

The tables of the sections Power per rail, Static drop and Electromigration
and the capacitance estimate come from `scripts/rail_report.py`, typed in
here with coordinates rounded to 0.1 um and equal rows merged. `make
rail-report-1.1 RUN=release-1.1` writes the script's full tables to the
run's supply page (Supply figures of the release run of release 1.1,
`runs/release-1.1-power.rst`, which says that it is generated) and the drop
maps to `doc/figures/`; `make rail-report RUN=015` does the same for
release 1.0's sign-off folder (`runs/015-power.rst`). For release 1.0 the
target runs these two commands (for release 1.1 with `build/signoff/eco`
and the ECO's final database in `build/eco/flow/results`):

::

   python3 scripts/em_check.py build/signoff/full/ir --odb build/flow/results/ihp-sg13g2/muriqui_crx/base/6_final.odb \
     --worst 10000000 > build/scr/em_all.txt
   python3 scripts/rail_report.py build/signoff/full --odb build/flow/results/ihp-sg13g2/muriqui_crx/base/6_final.odb \
     --em build/scr/em_all.txt --run 015 --corners --out runs/015-power.rst

`rail_report.py` reads sign-off's `report.json`, its instance power table,
its activity, its drop analysis (`ir/VDD.*`, `ir/VSS.*`) and its extracted
parasitics, together with the final database that the run read. It stops
with a line that starts with `RAIL REPORT FAIL` (and says `cannot run` where
an input is missing or does not parse) if the database is not the one whose
checksum `report.json` holds, or if two sources of one figure differ by more
than 1%. The pairs compared are the instance table against the report's
power, the analysed power of each rail against the core power, the feed
currents against the rail current, the worst terminal against the drop that
the ir check states, and a repeat of the power run at the typical corner
against the report. It was seen to stop on run 011's files with one drop
voltage changed (20 mV against 4.01 mV), on an `em_check` output cut to its
ten worst items, and on the routed database of the flow given in place of
the final one.

The idle power table is the output of `make idle-power` (Own sign-off
scripts, section Idle power), and the workload power is sign-off's own.
