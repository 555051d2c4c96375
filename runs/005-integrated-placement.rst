005: the integrated chip placed
===============================

These runs placed the receiver as integrated, with ``MF_MULTS`` at 5 in the
top. The first four followed the RTL as it landed (005d reused the netlist
and floorplan of 005c), and the last two, 005e and 005f, ran on commit
a26cd51 with no local change. Figures are at the slow corner
(``slow_1p08V_125C``, 5% derates, 200 ps setup uncertainty) with ideal clocks
and placement parasitics, from ``make place-timing``, which reads each mode's
own SDC.

Synthesis of commit a26cd51 gave 100,540 cells:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - logic, inverters included
     - 48,801 (6,312 flops)
   * - buffers inserted by ABC, removed before placement
     - 51,648
   * - tie cells
     - 1
   * - pads
     - 80
   * - SRAM macros
     - 10

The floorplan measured 705,847 um2 of cells, 91,620 um2 of scan growth and
498,888 um2 of macros, which set a die of 2,304 um and a core of
1,584.00 x 1,576.26 um at 51.9%. After placement and repair the core holds
54,740 standard cells (833,503 um2) and a design area of 1,332,390 um2.

The change that decided these runs was the placer's mode. Run 001 had turned
timing-driven global placement off, because it aborted on the stand-in
netlist. On this netlist it ran through (167 s), and on the same floorplan
it turned the placed worst slack from -0.667 ns to +0.256 ns:

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement
     - Worst slack ``func``
     - Total negative slack
     - Violating endpoints
   * - 005c
     - wirelength and routability
     - -0.667 ns
     - -11.201 ns
     - 59
   * - 005d
     - timing-driven as well
     - +0.256 ns
     - 0
     - 0

The worst paths of 005c were long wires rather than logic: the 64-bit
compare of the survivor read data into ``u_mbist.fail`` (1.66 ns on one
``nor4_2`` driving 75 fF), the multiplier outputs of the matched filter, and
the queue select into ``bytes_left`` of the byte port. The flow now places
timing-driven.

In 005e ``test_mode``'s pad net still had 3.0 ns of slew at its 13 loads
against a limit of 2.51 ns. Case analysis holds that net constant in the flow
SDC, and ``repair_design`` leaves constant nets alone.
``flow/resize_pre.tcl`` lifts the constant for the placement repair only,
and in 005f the net was buffered. The output slew limits of the ports were
also split, 4 ns for the 16 mA pads and 8 ns for the 4 mA pads of
``stat_*`` and ``agc``, which take 5.4 ns at 5 pF.

Run 005f is the reference placement:

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst setup slack
     - Total negative slack
     - Worst hold slack (ideal clocks)
   * - ``func``
     - +0.208 ns
     - 0
     - +0.013 ns
   * - ``bist``
     - +0.208 ns
     - 0
     - +0.013 ns
   * - ``shift``
     - +21.884 ns
     - 0
     - +0.013 ns
   * - ``capture``
     - +21.884 ns
     - 0
     - +0.013 ns

The worst endpoints in ``func``::

   u_core.u_demod.u_mf_decim.g_select[0].full_i[21]$_DFF_PN0_/D   6.59   6.39   0.21 (MET)
   u_core.u_framer.u_byte_port.bytes_left[9]$_DFFE_PN0P_/D         6.57   6.29   0.29 (MET)
   u_core.u_demod.u_mf_decim.g_select[4].full_i[33]$_DFF_PN0_/D   6.61   6.31   0.30 (MET)
   u_core.u_demod.u_mf_decim.g_select[1].full_i[44]$_DFF_PN0_/D   6.61   6.30   0.31 (MET)

The first is the synchronous clear. Synthesis merged the equal clear
registers of ``rx_ctrl`` into ``clear_queue``, and that one flop drives the
clears of the whole datapath through 14 levels of buffers (5.5 ns) before
the last gate. It meets now, but it will carry the clock tree's skew.

Global routing of the placed database (``make place-congestion``, routes not
kept) found no overflow on any layer. Metal2 was 22% used and Metal3 20%,
the layers above under 4%, for 2.91 m of wire. ``check_power_grid`` passed on
both supply nets of the placed database of 005b, the first with the pad
straps. The floorplan check passed on 005f, and the early sign-off run on
it passed lock, exceptions, constrained and sdc.

Not yet checked: anything after placement (tree, routing, extraction), hold
with real clocks, the fast corner in our own report, and the drop and
current density of the grid. The SRAM data inputs ``A_DIN[31]`` of
``u_vcq0`` and ``u_vcq1`` show 0.60 ns of slew against their 0.60 ns limit.

``runs/placed.png`` is drawn from the placed database of 005f by
``flow/picture.py`` (``make place-picture``).
