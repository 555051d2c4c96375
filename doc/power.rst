Muriqui-CRX power and supply figures
====================================

The core of the chip runs from `VDD` at 1.20 V and the pads from `IOVDD` at
3.3 V. Each core rail is fed from six pads on all four sides, whose straps
reach the core ring and the grid. This page gives the power of the released
chip at its workloads, the static drop of each core rail, the current of
each supply pad, the current density of the supply grid, the power in
carrier search and the supply resonance estimate.

Release 1.0 (commit 0c89ed5) reproduced run 015, so the figures below are
those of run 015: the whole `signoff run` of its final database and our own
scripts on the same database. The release run gave the same figures.
Its sign-off's workload power, 50.936 mW, was compared with run 015's by the
`record` check (record Release 1.0), and `scripts/rail_report.py` run on the
release run's sign-off folder and final database wrote a page identical to
run 015's, byte for byte, with the same drop maps. Every table names the run
that made it. The tables of earlier runs are kept with their run records
(Supply figures of run 011, 013 and 014).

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

Workload power at the typical corner, by rail (run 015):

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
     - 47.48
     - 39.6
     - 59.35
     - 49.5
   * -
     - SRAM macros
     - 0.80
     - 0.67
     - 1.00
     - 0.83
   * -
     - core rail in all
     - 48.28
     - 40.2
     - 60.35
     - 50.3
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

The chip draws 50.94 mW in all (sign-off's `power_mw`, run 015 and the
release run alike). The standard cells' 47.48 mW split as follows (run 015):

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
   * - clock network
     - 15.50
   * - registers
     - 18.97
   * - combinational logic
     - 13.01
   * - leakage, included in the three above
     - 0.06

The `bp_strobe` pad alone draws 2.50 mW of the 2.65 mW of the pads, because
the strobe toggles at 35 MHz into 5 pF at 3.3 V whatever the receiver does.
The byte port itself carries one byte in about 56 strobe periods at
5 Msym/s.

The same activity at the other corners, with each corner's extracted
parasitics (run 015):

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
     - 47.45
     - 0.80
     - 2.65
     - 0.063
     - 40.2
     - 50.3
   * - slow, 1.08 V, 125 C
     - 38.90
     - 0.75
     - 2.16
     - 0.071
     - 36.7
     - 45.9
   * - fast, 1.32 V, -40 C
     - 58.23
     - 1.56
     - 3.22
     - 0.214
     - 45.3
     - 56.6

The typical row is the power run repeated by the script, which agrees with
sign-off's figure. The slow and fast rows are not sign-off figures. The fast
corner sets the largest supply current the board must deliver: 45.3 mA on
the core rail, 56.6 mA at 1.25 times the workload.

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
and 26.0 pJ), the macros draw 0.66 mW (run 015) against the 0.80 mW of the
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
(run 015):

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop (mV)
     - Average drop (mV)
     - Worst cell terminal
     - Worst SRAM supply pin (mV)
     - At 1.25 x (mV)
     - Limit
   * - `VDD`
     - 4.67 (0.389%)
     - 2.06
     - `DECAP_285_1737` at (1195.5, 1440.8)
     - 1.93 at `u_core.u_surv3.u_macro`
     - 5.83 (0.486%)
     - 1.6% at the workload, 2% at 1.25 x
   * - `VSS`
     - 3.08 (0.256%)
     - 1.68
     - `DECAP_283_1764` at (1208.4, 1435.9)
     - 1.78 at `u_core.u_vcq1.u_macro`
     - 3.85 (0.321%)
     - 1.6% at the workload, 2% at 1.25 x

.. figure:: figures/ir_vdd.png

   Static drop of `VDD` at the workload, run 015. Made by
   `scripts/rail_report.py` from sign-off's `ir/VDD.voltage.csv` and the
   final database: each pixel (7.2 um) shows the largest drop of the supply
   terminals in it, on a scale from 0 to 5.0 mV shared by both rails. North
   is up. Black outlines are the die, the core (grey) and the ten macros.
   Black boxes are the six `VDD` pads, with the feed points in white.

.. figure:: figures/ir_vss.png

   Static rise of `VSS` at the workload, run 015, made in the same way from
   `ir/VSS.voltage.csv`, with the six `VSS` pads in black.

Both rails are worst in the middle of the north half of the core, west of
the column of queues, where the worst terminals of both belong to decap
cells about 14 um apart. The macros drop less than the logic around them.
The limit leaves a margin of a factor of about four on `VDD` and six on
`VSS`.

Current of each core supply pad, from the segment currents of the ir check
(the current leaving each pad's two feed points, run 015):

.. list-table::
   :header-rows: 1

   * - Pad
     - Workload (mA)
     - At 1.25 x (mA)
     - Against the mean of its rail
   * - `u_pad_east_vdd0`
     - 7.23
     - 9.04
     - 1.08
   * - `u_pad_north_vdd0`
     - 7.88
     - 9.85
     - 1.18
   * - `u_pad_north_vdd1`
     - 6.74
     - 8.43
     - 1.01
   * - `u_pad_south_vdd0`
     - 5.55
     - 6.93
     - 0.83
   * - `u_pad_south_vdd1`
     - 4.68
     - 5.85
     - 0.70
   * - `u_pad_west_vdd0`
     - 8.11
     - 10.14
     - 1.21
   * - `u_pad_east_vss0`
     - 5.97
     - 7.46
     - 0.89
   * - `u_pad_east_vss1`
     - 7.77
     - 9.72
     - 1.16
   * - `u_pad_north_vss0`
     - 6.77
     - 8.47
     - 1.01
   * - `u_pad_south_vss0`
     - 3.65
     - 4.57
     - 0.55
   * - `u_pad_west_vss0`
     - 6.53
     - 8.16
     - 0.97
   * - `u_pad_west_vss1`
     - 9.50
     - 11.87
     - 1.42

The most loaded pad, `u_pad_west_vss1`, carries 1.42 times the mean of its
rail. That is inside the 1.5 times that the budgets assumed for the pad
connections, and its 11.9 mA at 1.25 times the workload is under the 26 mA
for which they were sized.

Electromigration
----------------

`scripts/em_check.py` (`make em`) matches every segment and via current of
the ir check to a wire or via of the supply nets in the database and holds
it to 60% of the DC limit of the technology LEF (`DCCURRENTDENSITY AVERAGE`)
at 1.25 times the workload current. For a wire the LEF value is taken per
micron of width. For a via it is taken per cut, as the kit's process
specification gives it (SG13G2 Process Specification, Maximum Current
Densities: 0.4 mA a via on Via1 to Via4, 1.4 mA on TopVia1, 10 mA on
TopVia2). On run 015 the script passed: 1,472,948 items, none over, the
worst at 0.624 of the allowance.

The worst item of each kind, split into the core grid and the pad
connections (everything outside the core box: the pad straps, the core ring
and the rail ends at the ring). Share of the limit is the item's current at
1.25 times the workload against the LEF's DC limit, whose 60% is the
specification's allowance. Via1 to Via4 had equal worst items in each part
and are merged, and so are Metal2 to Metal5 of the pad connections, with
the worst of them given (run 015, `em_check.py` with every item printed,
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
     - `VDD` at (1846.2, 775.6)
     - 0.132 mA, 0.44 um wide
     - 1 mA/um
     - 37.4%
     - 0.624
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
     - 0.0935 mA, 2.4 um wide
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
     - 2.57 mA, 5 um wide
     - 16 mA/um
     - 4.0%
     - 0.067
   * - grid
     - Via1 to Via4 (one stack)
     - `VDD` at (1696.6, 774.9)
     - 0.102 mA, 5 cuts
     - 0.4 mA a cut
     - 6.4%
     - 0.106
   * - grid
     - TopVia1
     - `VDD` at (1696.6, 774.9)
     - 0.102 mA, 2 cuts
     - 1.4 mA a cut
     - 4.6%
     - 0.076
   * - grid
     - TopVia2
     - `VDD` at (411.4, 1170.3)
     - 0.569 mA, 2 cuts
     - 10 mA a cut
     - 3.5%
     - 0.059
   * - pad connection
     - Metal1 segment
     - `VSS` at (1952.2, 1723.7)
     - 0.0788 mA, 0.44 um wide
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
     - 0.126 mA, 24 cuts
     - 0.4 mA a cut
     - 1.6%
     - 0.027
   * - pad connection
     - TopVia1
     - `VSS` at (1956.9, 1723.7)
     - 0.126 mA, 11 cuts
     - 1.4 mA a cut
     - 1.0%
     - 0.017
   * - pad connection
     - TopVia2
     - `VSS` at (1956.8, 1710.1)
     - 1.07 mA, 1 cut
     - 10 mA a cut
     - 13.4%
     - 0.223

The grid is limited by a Metal1 rail beside the macro `u_fbuf0`. There the
ir check's model routes the rail's current off the rail through two cells'
dead-end supply pin stubs and back, and the script judges such a chain at
the rail's width of 0.44 um (Own sign-off scripts, section
Electromigration): 37.4% of the LEF limit at 1.25 times the workload, 0.624
of the allowance. Every other kind stays under 0.4 of it. The largest via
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
measured on the final netlist of run 015, at the default burst timing of
32 units on and 160 off:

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
     - 22.91
     - 8.11
     - 0.001
     - 2.55
   * - middle of the burst
     - 204.8 to 224.8 us
     - 22.76
     - 8.11
     - 0.001
     - 2.54
   * - pause
     - 435.1 to 455.1 us
     - 3.11
     - 1.97
     - 0.001
     - 2.54
   * - search, over a search cycle of 2,457.3 us
     -
     - 6.385
     -
     -
     -
   * - sustained workload (sign-off)
     -
     - 47.480
     - 15.50
     - 0.80
     - 2.65

Search takes 6.385 mW, which is 13.4% of 47.480 mW, under the 15% limit. A
burst costs 48% of full load: the demodulator's registers 8.11 mW, the
clock tree cells 7.79 mW of which the trunk takes 1.52 mW, and logic and
other registers the rest. A pause costs 6.6%. The pause of 160 units, which
the specification sets, is what keeps search under the limit (the shorter
pause of earlier runs is in the records of runs 011 and 013), and it
lengthens the acquisition time to about 12.3 ms at worst over five bins
(Muriqui-CRX specification, Receiver states and search). The start window
and the middle of the burst differ by 0.7%, so the burst has no start
transient that matters. The first two units of the pause are not measured.

In search the core rail draws about 6.4 mW (5.3 mA) on average and
22.8 mW (19.0 mA) during a burst (run 015). The pads draw 2.54 mW in every
window, almost all of it the running `bp_strobe`. The macros draw only
their leakage, since no unit accesses them in search.

On-chip capacitance and supply resonance
----------------------------------------

The rows hold 68,980 decap cells, which give most of the capacitance
between `VDD` and `VSS`. With an assumed 5 nH for each bond wire and package
lead, the chip and its supply connections form a resonant circuit well
below the clock (run 015, estimate):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - decap cells
     - 3,046 pF (11,021 `sg13g2_decap_4`, 57,959 `sg13g2_decap_8`)
   * - capacitance switched in each cycle
     - 240 pF
   * - on-chip capacitance that holds the rails
     - 3,748 pF
   * - loop inductance
     - 1.67 nH (six `VDD` and six `VSS` connections in parallel)
   * - series resistance
     - 0.198 ohm
   * - resonance
     - 64 MHz (clock 140 MHz)
   * - damping factor
     - 0.148
   * - decay time constant
     - 16.9 ns (2.4 clock periods)
   * - charge-sharing step, all of a cycle's charge at one instant
     - 0.07 V

The method, its assumptions and what the estimate leaves out are explained
in the Muriqui-CRX integration notes, sections On-chip capacitance and
Supply resonance. Each row's source is given in Supply figures of run 015.
The supply noise has not been simulated.

How the figures are made
------------------------

The tables of the sections Power per rail, Static drop and Electromigration
and the capacitance estimate come from `scripts/rail_report.py`, typed in
here with coordinates rounded to 0.1 um and equal rows merged. `make
rail-report RUN=015` writes the script's full tables to the run's supply
page (Supply figures of run 015, `runs/015-power.rst`, which says that it
is generated) and the drop maps to `doc/figures/`. The target runs these
two commands:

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
