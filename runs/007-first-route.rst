007: first route of the chip
============================

This run took the tree of run 006f through global routing, the port hold
passes, detailed routing, the ECO passes and the GDS, in the same scratch
work folder as run 006. Figures are from our own reports, one mode and
corner a session, unless a tool's line is quoted.

Global route
------------

With 65% of Metal2, 50% of Metal3 and 15% of the layers above held back,
the global router found no overflow in its first pass::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          273218         96290           35.24%             0 /  0 /  0
   Metal3          479337        141116           29.44%             0 /  0 /  0
   Metal4          676103         74009           10.95%             0 /  0 /  0
   Metal5          874358         44982            5.14%             0 /  0 /  0
   TopMetal1        77559          1347            1.74%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3604816 um

The flow's repair with global-route parasitics then met setup in its own
view (559 endpoints, 268 buffers, 205 resized cells), and antenna repair
went from 147 violations to none in three rounds. Its hold repair stopped
on the byte port again (-4.043 ns in the two-corner view, RSZ-0064).

Port hold passes
----------------

Read one corner and one mode at a time, the routed tree of 006f showed
hold misses only at ports. The first version of `flow/hold.tcl` also ran
`repair_timing -hold` in each session. That repaired the test-mode paths,
but a corner alone cannot see the other corner's setup: its delay cells on
`bp_ready` and on `soft_a` in the decoder left `func` at the slow corner at
-0.674 ns (`u_core.u_framer.u_byte_port.ready_sample/D`, four
`sg13g2_dlygate4sd3_1` on the path from the pad). Without those passes the same
database read -0.118 ns. The passes now only put delay cells at pads. A
first version of that put the cell at the driver, where it drove the long
wire into the pad with a 1.1 ns edge, which made the byte port's setup
-3.2 ns at the slow corner. The cell now sits at its pad.

.. list-table::
   :header-rows: 1

   * - Pass
     - Before
     - After
     - Cells
   * - `func`, fast
     - hold -0.292 ns (`bp_data[5]`)
     - hold +0.032 ns
     - 17, on 13 byte-port outputs
   * - `shift`, fast
     - hold -1.033 ns (`u_core.u_fe_fifo.sample[23]/D`)
     - hold -0.130 ns
     - 99, on 28 inputs
   * - `shift`, slow
     - hold +0.206 ns
     - unchanged
     - none
   * - `func`, slow
     - setup -0.119 ns, hold +0.204 ns
     - unchanged
     - none

After the passes `func` and `bist` read -0.119 ns of setup at the slow
corner (total -0.478 ns) with global-route parasitics, and +0.032 ns of
hold at the fast corner. The five endpoints left in `shift` at the fast corner are scan hops into
`u_core.u_decoder.u_viterbi_acs.decision_shift`, for example
`decision_shift[39]/SCD` at -0.13 ns. They are left to the ECO. The
database after the passes holds 59,157 cells and a design area of
1,432,667 um2.

Detailed route
--------------

The first detailed route placed the fill cells before routing. The router
converged in 15 minutes, from 11,687 violations after its first pass to
none, with 2.63 m of wire. The antenna check after it then found
violations that global routing had not had, and the repair could not place
a single diode among the fill cells, so the stage stopped without writing
its database::

   [INFO GRT-0012] Found 137 antenna violations.
   [WARNING DPL-0037] Use remove_fillers before detailed placement.
   [INFO DPL-0034] Detailed placement failed on the following 260 instances:
   [ERROR DPL-0036] Detailed placement failed.

The fill cells now go in after detailed routing, as in the stock flow.

In the second run the router again converged in 14 minutes, to 2.63 m of
wire and 386,007 vias, and the antenna check found the same 137 nets. The
repair took three rounds, each followed by another detailed route, and the
router ended with no violation::

   [INFO GRT-0012] Found 137 antenna violations.
   [INFO GRT-0015] Inserted 260 diodes.
   [INFO GRT-0012] Found 7 antenna violations.
   [INFO GRT-0015] Inserted 19 diodes.
   [INFO GRT-0012] Found 2 antenna violations.
   [INFO GRT-0015] Inserted 6 diodes.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DRT-0199]   Number of violations = 0.

The stage took 32 minutes, 18 of them in the antenna rounds.

ECO
---

The ECO passes of this run read the routed database with parasitics
extracted in the same session, and timed it straight after the extraction::

   eco before: func slow, setup 1.100 ns (total 0.000 ns), hold -0.296 ns (total -6.323 ns)
   eco before: func fast, setup 4.420 ns (total 0.000 ns), hold -0.142 ns (total -4.790 ns)

These figures are wrong. The same wires, written to a SPEF and read back,
give -1.124 ns of setup and +0.062 ns of hold at the slow corner, and the
flow's own final report reads -1.42 ns in its two-corner view, so the
extraction had not reached the timer. The hold pass at the fast corner
added 20 cells and then stopped in the detailed router on wires that it
had not touched::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(363.36, 319.855) end=(1169.76, 318.78), layer Metal3 on net net15104
   Error: eco.tcl, 93 DRT-1010

Extraction is known to drop the router's patches from the database in
memory, which we take to be the cause. `flow/eco.tcl` now runs each pass
in two sessions: the first extracts, writes the SPEF, reads it back,
reports and copies the database when nothing needs repair, and the second
reads that SPEF, repairs and routes. It also gained a hold pass in `func`
at the slow corner. That form has not been run yet, and neither has a pass
that repairs ports, which `repair_timing` cannot do. The GDS below is
streamed from the routed database before any ECO.

The new nets of the clock drivers, the tree's fanout splits and the port
delay cells had taken the names of their cells. The SPEF reader then took
their internal nodes for pins of those cells (STA-1652, over 1,000 times)
and left those nets partly unannotated. The scripts now name such nets on
their own, and the figures below come from the routed database with those
144 nets renamed and extracted again.

Routed timing
-------------

One mode and corner a session, the routed wires extracted once with the
flow's rules (sign-off extracts maximum and minimum RC for the two
corners):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - `func`, `bist`
     - -1.124 ns (total -4.537 ns)
     - +0.062 ns
     - +3.753 ns
     - -0.184 ns (total -0.792 ns)
   * - `shift`, `capture`
     - +19.584 ns
     - +0.062 ns
     - +24.148 ns
     - -0.184 ns (total -0.784 ns)

The worst setup path is the traceback's select, where a `sg13g2_buf_1`
(`fanout16340`) drives 0.27 pF and a `sg13g2_nand3_1` (`_187309_`) drives
0.20 pF of routed wire with a 2.6 ns edge::

   0.506    2.710 v u_core.u_decoder.u_viterbi_tb.select_bank[1]$_DFF_PN0_/Q
   1.164    3.874 v fanout16340/X (sg13g2_buf_1)
   2.334    8.076 v _187309_/Y (sg13g2_nand3_1)
   9.759 ^ u_core.u_decoder.u_viterbi_tb.trace_state[0]$_DFFE_PN0P_/D
  -1.124   slack (VIOLATED)

Next come the survivor bank's `A_MEN` (-0.81 ns) and the BIST compare into
`u_mbist.fail` (-0.29 ns). These are sizing misses on long routed wires,
the work of the ECO's setup pass. The insertion delay of the routed tree is
3.341 ns at the slow corner (limit 3.5 ns), with the registers' clocks
spread over 1.995 ns.

GDS
---

The flow's final report and stream ran on the routed database (copied to
`5_route.odb` unchanged), followed by the seal ring, our Activ fill and the
kit's metal fill. The Activ fill put 22,098 squares (0.354 mm2) around the
cells::

   activ_fill: 22098 squares, 0.354 mm2
   activ_fill: density Activ 37.7%
   activ_fill: density GatPoly 10.8%

`runs/routed.png` is drawn from the routed DEF by `flow/picture.py`
(`make route-picture`).

Not run or not met
------------------

- The kit's DRC and density deck and sign-off's drc, lvs and layout checks
  were not run on this GDS. The router's own check reads no violation.
  GatPoly (10.8% against 15%) will fail GFil.g.
- The ECO in its two-session form, and any repair of the routed misses
  above: the traceback select (-1.124 ns), the survivor bank's `A_MEN`,
  the BIST compare, and hold at the fast corner (-0.184 ns).
- The trunk. `scripts/clock_tree.tcl` on the routed database found all six
  trunk nets on Metal2 and Metal3 (for example
  `clknet_1_0_0_u_pad_clk_drive`: Metal2 445.1 um, Metal3 1,202.3 um), so
  the rule `clock_trunk` on Metal4 and above had nothing to act on. The
  same script failed the insertion at 7.493 ns: it takes the later of the
  rise and fall arrival at each clock pin, and the fall arrival counts from
  the falling edge at 3.571 ns. `report_clock_latency` on the same
  database gives 3.341 ns for the rising edge.
- The scan shift simulation on the routed netlist, and the drop and
  current density of the grid.
- This run used the netlist of run 005f. The RTL of run 008 has not been
  taken past placement.
