Supply figures of run 011
=========================

These are the supply figures of run 011: the whole `signoff run` of commit
5c7b261 (`build/signoff/full`) on the final database of that run, before the
decap cells, the clock root and the longer search pause. They were made by
`scripts/rail_report.py` with `--run 011 --corners` and typed in by hand,
with coordinates rounded and rows of equal figures merged. Until run 015
they stood in the power page. The drop maps in `doc/figures/` are written
anew on every run, so run 011's pictures are no longer kept.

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

The chip drew 56.29 mW in all. Of the 52.84 mW of the standard cells the
clock network took 20.83 mW, the registers 19.03 mW and the combinational
logic 12.98 mW, with 0.014 mW of leakage among them.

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

The typical row is the power run repeated by the script, which agreed with
sign-off's figure. The slow and fast rows are not sign-off figures.

The macros, counted from the simulated write and read cycles of each macro
and the typical Liberty's energy per write and per read, drew 0.66 mW
(run 011).

Static drop
-----------

Static drop of each core rail from sign-off's ir check, and 1.25 times it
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

Both rails were worst in the middle of the north half of the core, west of
the column of queues, and the worst cells of both were buffers of the clock
tree (on `VDD` one of the tree of the demodulator's filter, `u_mf_decim`).

Current of each core supply pad, from the segment currents of the ir check
(the current leaving each pad's two feed points, run 011,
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

The most loaded pad, `u_pad_west_vss1`, carried 1.37 times the mean of its
rail and 12.8 mA at 1.25 times the workload.

Electromigration
----------------

`scripts/em_check.py` passed on run 011 with 676,750 items, none over. Read
per square micron of cut area, the worst via would have been at 2.438 of
the allowance. Vias were judged per cut, as the kit's process specification
gives the limits.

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

The grid was limited by the Metal1 rails next to the east `VDD` pad, where a
rail runs into the core ring and the current of the cells along it leaves
through one narrow piece: 56.1% of the LEF limit at 1.25 times the workload,
3.9 points under the allowance. The same rails where they end at the ring
reached 0.577 of the allowance, and every other kind stayed under a quarter
of it.

