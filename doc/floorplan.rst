Muriqui-CRX floorplan, power grid and clocks
=============================================

Muriqui-CRX is one flat core inside a ring of 80 pads. The core holds about
55,000 placed cells and the ten SRAM macros, which sit in two stacks that
follow the data flow: the four survivor banks in the south-west corner under
the decoder, and the two frame buffers and four channel queues in a column
near the east edge, between the framer and the byte-port pads. A power ring
and mesh on the two top metals feed the core from the twelve core supply
pads. This page derives the sizes and says how the flow builds them. The
flow lives in `flow/` and runs with `make synth`, `make floorplan` and
`make place`.

Die and core
------------

The die is square and takes the larger of two sizes: the pad ring, and a
core that the scan-inserted netlist fills to 52%.

The pad ring has 20 pads of 80 um a side. Every pad gets at least a 1 um
I/O filler on both sides, because some supply pads of the kit break its
rules where they abut another pad. With the 180 um corner cells and 140 um
between the die edge and the pads for the 70 um bond pads and the seal ring,
the ring alone needs a die of 2 x 140 + 2 x 180 + 20 x 80 + 21 x 1 =
2,261 um.

The core size comes from the synthesized netlist. `flow/floorplan.tcl`
removes the buffers that ABC inserted (the flow removes them anyway before
placement), sums the area of the remaining cells and the macros, and adds
the growth of every flop into its scan twin (`sg13g2_sdfrbpq_1`, 63.50 um2,
against 48.99 um2 for `sg13g2_dfrbpq_1`). Tie cells count once for every
load, since the floorplan step gives each load a tie cell of its own. On the
netlist of run 005:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells without the ABC buffers
     - 705,847
   * - scan growth, 6,312 flops x 14.52 um2
     - 91,620
   * - 4 x `RM_IHPSG13_1P_64x64_c2_bm_bist` (784.48 x 64.36 um)
     - 201,956
   * - 6 x `RM_IHPSG13_1P_256x32_c2_bm_bist` (416.64 x 118.78 um)
     - 296,932
   * - total
     - 1,296,355
   * - core at 52%
     - 2,492,990

That is a core of 1,578.9 um square. Between the pads and the core we keep
40 um for the core ring (two 10 um rings, 5 um apart, 6 um from the core) and
its connections to the pads, so the rule asks for a die of
1,578.9 + 2 x (140 + 180 + 40) = 2,298.9 um. This is larger than the pad
ring, so utilization sets the die, and the pads spread out to a pitch of
about 83 um.

The core is then put on the cell grid. Its lower left corner sits on a
0.48 um site and a 3.78 um row boundary counted from the die origin (360.00,
362.88), so that every cell pin falls on the routing tracks, and its size is
a whole number of sites and rows. The die grows in steps of 2 um, which keep
the pads on their 1 um sites and the clk pad centred, until the core is at
most 52% full. For run 005 this gave a die of 2,304 um and a core of
1,584.00 x 1,576.26 um at 51.9%. The floorplan check recomputes the figure
from the floorplan database after scan replacement.

The outline was frozen with the RTL (commit 2e42422): the rule gave a die of
2,306 um for the scan-inserted netlist of that commit, and this is the
die-area goal of the limits (5,317,636 um2). `flow/floorplan.tcl` now keeps
that die and core whatever the netlist, and prints the rule's die beside it;
the floorplan check holds the die to the frozen outline and reports the
rule's utilization of the netlist in hand against 52%. In run 012 the rule
again gave 2,306 um, and the core of 1,585.92 x 1,580.04 um is 52.0% full.

Pad ring
--------

`flow/pads.tcl` places the pads found by name (`u_pad_<port>`,
`u_pad_<port>_<bit>` and `u_pad_<side>_<kind><n>`) in the order below, which
follows the pin table of the interface specification. On the west and east
sides the order runs from south to north, and on the north and south sides
from west to east. Slots count from 0 at the start of a side.

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads in order
   * - west
     - `adc_i[0]` to `adc_i[11]`, `adc_clk`, `agc[4]`, `agc[3]`
   * - north
     - `agc[2]`, `agc[1]`, `agc[0]`, `adc_q[11]` to `adc_q[0]`
   * - east
     - `bp_ready`, `bp_valid`, `bp_sof`, `bp_eof`, `bp_chan[0]`, `bp_chan[1]`,
       `bp_data[0]` to `bp_data[3]`, `bp_strobe`, `bp_data[4]` to `bp_data[7]`
   * - south
     - `spi_miso`, `spi_mosi`, `spi_cs_n`, `spi_sclk`, `rst_n`, `test_mode`,
       `scan_en`, `clk`, `bist_en`, `stat_lock`, `stat_sync`, `stat_irq`,
       `stat_ovf`, `stat_bist_done`, `stat_bist_fail`

The supply pads take slots 3, 6, 10, 13 and 16 of every side: core, I/O,
core, I/O, core. The core kind that a side has twice takes slots 3 and 16,
so north and south read VDD, VSS, VDD and east and west VSS, VDD, VSS. The
ADC buses turn the north-west corner, where the sample FIFO sits, and
`agc[4:0]` runs around that corner in order. `clk` takes slot 9 of the
south side, half a pitch west of its middle, next to the core supply pad of
slot 10. `bp_strobe` sits among the data bits of the byte port, so its pad
and board traces match theirs.

Each pad gets a bond pad outside it. The flow places the ports on the bond
pads' TopMetal2, which must carry only the grid, so `flow/pads.tcl` moves
every signal port to TopMetal1 of the same bond pad.

Macros
------

Every macro has all its signal pins on one long edge (Metal2, in the lower
0.26 um of the macro in R0), and its supply pins run upright on Metal4. The
macros therefore go in pairs that face each other: the lower macro of a pair
is flipped (MX) so that its pins face up, the upper one stays in R0 with its
pins facing down, and the channel between them holds the read-data
registers of both, which the wrappers place next to each macro. Two pairs
meet back to back, where no pin needs room.

.. list-table::
   :header-rows: 1

   * - Gap
     - Width
     - Contents
   * - between the pin edges of a pair
     - 80 um, rounded up to whole rows (83.06 um)
     - read-data registers, tie cells for the byte masks, address and
       data buffers, no blockage
   * - between the backs of two pairs
     - 40 um, rounded up to whole rows (41.48 um)
     - hard placement blockage, routes only
   * - around every macro
     - 10 um
     - no rows (`cut_rows`), free for pin escape

An 80 um channel has 190 horizontal tracks on each of Metal3 and Metal5.
A survivor pair puts 2 x 340 signal pins on it over 784 um, but most of them
leave straight to a register or a tie cell in front of the pin. Only the
shared nets run along the channel: the 64 write-data bits, the addresses and
enables of both banks and the BIST controls, about 100 nets by the wrapper
ports, which is a quarter of the horizontal tracks. Global routing of the
placed chip (run 005) found no overflow, with Metal2 and Metal3 about a
fifth used. We first blocked the channels to 40% density, but
the detailed placer treats such a blockage as hard, so the channels stay
open and the macro pins pull the registers in (run 001). The 40 um between
the backs is the smallest macro spacing we allow. Ten SRAMs stacked with
40 um channels have been seen to fail global routing in this kit, while
80 um passed.

The survivor banks stand on the bottom edge of the core, 20 um in from its
west edge, `u_surv0` at the bottom. The rows left west of them keep the
Metal1 rails of the bottom rows off the macros (run 004). The decoder's ACS
units are placed above them and the traceback beside them. The buffers and queues form one column of three
pairs, `u_fbuf0` and `u_fbuf1` at the bottom, centred on the east side. A
50 um strip between the column and the core edge stays free for the
byte-port logic and the routes from the east pads, which would otherwise
meet 1,050 um of macro wall.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um), run 005
   * - `u_surv0`, `u_surv1`, `u_surv2`, `u_surv3`
     - MX, R0, MX, R0
     - x 380.58; y 362.88, 510.30, 616.14, 763.56
   * - `u_fbuf0`, `u_fbuf1`, `u_vcq0`, `u_vcq1`, `u_vcq2`, `u_vcq3`
     - MX, R0, MX, R0, MX, R0
     - x 1,477.38; y 635.04, 835.38, 997.92, 1,198.26, 1,360.80, 1,561.14

`place_macro` moves each macro by less than one site to align its pins with
the tracks, which is why x is 380.58 and not the 380.16 that the script
asks for.

Power grid
----------

The core ring runs on TopMetal1 (vertical sides) and TopMetal2 (horizontal
sides), 10 um wide, 5 um apart and 6 um from the core, with VDD outside.
The 5 um is the kit's recommended space on TopMetal2 beside a line wider
than 5 um over a run of more than 50 um (TM2.bR). It
joins only the twelve core supply pads, so that every amp enters where the
bond wires are. pdngen's own pad connection finds no supply pin on the pad
edge that faces the core (the pins lie 2 to 40 um inside it), so
`flow/pad_straps.tcl` draws a 60 um strap from each supply pad to its ring
(run 004). A VDD strap runs on TopMetal2 from the pad's TopMetal2 pin. A VSS
strap must cross the VDD ring, so it takes the top metal that the ring does
not use on that side, with TopVia2 arrays where it changes layer. Before the
final database is written, `flow/grid_trim.tcl` splits each strap into two
halves with a 5 um slit, because the kit wants a slit in metal wider than
30 um and, on TopMetal2, 5 um beside a line wider than 5 um over a run of
more than 50 um (TM2.bR), and cuts back the core stripes that pdngen ran
over a strap of the other supply (run 011). Inside the core the grid is a mesh:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - Metal1
     - rails on the cell rows
     - 0.44
     - 3.78
   * - TopMetal1
     - vertical straps
     - 2.2
     - 75.6
   * - TopMetal2
     - horizontal straps
     - 5.0
     - 75.6
   * - Metal5
     - horizontal straps over each macro, joined to its Metal4 supply pins
       and to TopMetal1
     - 2.4
     - 20.0

The rails join the TopMetal1 straps through via stacks at every crossing.
TopMetal2 carries nothing but this grid. TopMetal1 also carries signals, so
its straps take only 2 x 2.2 um of every 75.6 um (about 8% of its tracks).

The strap pitch follows from the drop budget. The limit at the workload's
power is 1.6% of 1.2 V, 19.2 mV, and the Muriqui-CRX budgets (section IR
drop) estimate the peak at 60 to 100 mW. We size for 100 mW, 83 mA, which
over the 2.50 mm2 core is 33 mA/mm2. Three parts add up:

- A Metal1 rail (0.307 ohm/um) carries the current of one row pitch,
  0.125 uA/um, and is fed from both ends by straps 75.6 um apart. Its drop
  is i R L^2 / 8 = 0.03 mV. The rails could take straps ten times further
  apart, so the pitch is set by the macros instead: at 75.6 um every
  survivor bank is crossed by ten straps and every 256 x 32 macro by five.
- The mesh behaves as a sheet of 0.021 x 75.6 / 2.2 = 0.72 ohm/sq upright
  and 0.0145 x 75.6 / 5 = 0.22 ohm/sq across. Even with all current taken
  across the core in the better direction only, a sheet fed from two sides
  drops I R / 8 = 83 mA x 0.22 / 8 = 2.3 mV at its middle.
- The ring carries a side's current to its pads. East and west have one VDD
  pad each, in the middle, so half of a side's share, 10.4 mA, flows along
  800 um of 10 um TopMetal1 (1.7 ohm), which drops at most about 8.7 mV at
  the corner for VDD. North and south have two VDD pads and drop less.

Together this is about 11 mV, under the 19.2 mV limit, at the top of the
estimated power. These figures are estimates until the workload's power and
sign-off's IR analysis exist.

At the pads, a pad's 26 mA at 1.25 times peak needs 2.9 um of TopMetal1 or
6 TopVia2 cuts at 60% of the LEF limit, and the 60 um straps and 10 um
rings have several times that. Electromigration binds instead at the
rail-to-strap stacks, whose five cuts a layer the busiest rails overload
(Muriqui-CRX power and supply figures, section Electromigration).

Clocks
------

`clk` enters at the south pad of slot 9. Five root clock gates hang off
it: the decoder's (`u_gate_acs`, `u_gate_tb`), the framer's (`u_gate_frm`),
the queues' (`u_gate_queue`) and the demodulator's (`u_demod.u_gate_unit`),
besides the small gates of the register file, the receiver control, the
BIST and the FIFO's read side. Below them leaf gates stop single units (the
filter multipliers' among them), and 312 registers (registers, SPI
handshake, reset synchronizers, BIST) take `clk` directly. The insertion
delay from the pad must stay under 3.5 ns at the slow corner, and the trunk
from the pad to the first gates runs at double width and spacing on Metal4
and above. The requirements put the gates of the decoder, the framer and
most filter multipliers near the clock root, so that their whole branches
stop while the chip searches.

The clock-tree stage (`make cts`) runs three steps on the placed database:

- `flow/cts_pre.tcl` stitches the scan chains (see Scan) and builds the
  clock root. The root is the middle of the core, where every branch is at
  most half the core long. Every clock gate, root and leaf, moves there.
  `sg13g2_slgcp_1`, the only gate in the kit, took 0.69 ns on a long wire
  at the slow corner (run 006), so a `sg13g2_buf_16` next to each gate
  takes its output. That buffer drives the gates below it, beside it at the
  root, and a chain of `sg13g2_buf_16` repeaters at most 600 um apart that
  carries the clock to the middle of the gate's own registers and macros.
  The clk pad's buffer at the core edge starts the trunk, a chain of the
  same kind to the root, and the registers that take `clk` directly get a
  chain of their own from there. The trunk's repeaters stop short of the
  root, whose buffer ends the chain: up to run 013 the last repeater stood
  at the root as well, 20 um before the root buffer, which added a stage of
  0.13 ns to every clock pin and a net too short to leave Metal3.
- The tree builder then builds each branch from the end of its chain, with
  sink clusters of at most 8 (IHP's fanout limit binds the tree too),
  200 um between buffers, `sg13g2_buf_4` at the leaves, `sg13g2_buf_16`
  above them and no dummy loads.
- `flow/cts_post.tcl` removes what the builder put at the root: it treated
  every net there as a tree of its own, rooted at the middle of its sinks,
  which lay halfway to the first repeater, and drove long wires both ways
  two levels deep. The root buffers drive their gates and first repeaters
  directly instead, at most eight each. It then splits the loads of any
  tree buffer with more than eight, reads the SDC again with clocks
  propagated, brings the port registers of `clk` to the mean arrival of all
  registers of `clk` (`flow/port_clock.tcl`, see below), repairs setup and
  hold, and gives the trunk and the chains the rule `clock_trunk`: double
  width and spacing on Metal4 to TopMetal1.

Before run 012 every gate sat at the middle of its loads and the trunk ran
across the core to the root gates, all tree buffers `sg13g2_buf_16`.
A search burst then drew 24.4 mW of standard-cell power, of which the tree
of the demodulator's branch took 7.7 mW and the trunk 1.4 mW (run 011, `make
idle-power`, which now prints this breakdown). The trials of run 012 on
the placed database of run 011, timed with placement parasitics and
Metal4's resistance for clock wires, gave:

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion
     - Mean arrival
     - Clock cells at full activity
   * - gates at their loads, all `sg13g2_buf_16` (runs 006 to 011)
     - 3.431 ns
     - 2.959 ns
     - 30.5 mW
   * - gates at the root, `_buf_4` leaves, `_buf_8` above them
     - 3.578 ns
     - 3.127 ns
     - 25.4 mW
   * - the same, `_buf_16` above the leaves
     - 3.496 ns
     - 3.104 ns
     - 27.9 mW
   * - gates at the root, builder's levels at the root removed, `_buf_4`
       leaves, `_buf_8` above (trial)
     - 3.291 ns
     - 2.843 ns
     - 25.1 mW
   * - run 012: as the row above with `_buf_16` above the leaves, no dummy
       loads, port registers balanced, after the stage's repair
     - 3.193 ns
     - 2.824 ns
     - 27.0 mW

Routed and extracted (run 012, sign-off's slow-corner parasitics, `make
clock-tree`), the insertion came to 3.601 ns at the ACS decision registers,
0.1 ns over the cap: behind the decoder's two gates, a leaf `sg13g2_buf_4`
took 0.474 ns on a slow edge from a long wire. The placement estimate had
read 3.193 ns. The port registers met the 0.5 ns at every corner.

That wire belonged to the tree buffer above the ACS decision registers,
which sit in the channel between two survivor macro rows while the buffer
stood in the channel above: the router took the net around the end of the
macro row, 1,338 um of wire where the bounding box's half perimeter is
507 um (run 013). In run 014 the trunk's repeater at the root was gone
and the new placement kept the decision registers clear of such a detour;
the insertion came to 3.154 ns at the register file's status registers,
which the port clock balance delays to the mean (`make clock-tree`). The
tree builder does not see the macros, so a detour of this kind can come
back with another placement.

The trunk's layers are held by the router's guides. The router takes one
layer range for all clock nets, Metal4 to TopMetal1, and still routed the
two nets from the root buffers to the root gates partly on Metal2 and
Metal3: between the pins of gates that stand side by side at the root, and
on `u_pad_clk_chain0_net` for 20 to 47 um away from any pin (run 014).
After each global route `flow/route_pre.tcl` therefore replaces the guides
of every trunk net from the pad's buffer to the root gates: Metal4 and
Metal5 over the routing cells of the net's pins' bounding box, and Metal1
to Metal3 only in the routing cells under each pin. The clk pad's own net
keeps guides of its own, since the pad's pin leaves the pad cell on Metal3
only. In run 015 every wire of the trunk below Metal4 lies within a routing
cell of a pin (`make clock-tree`); the net to eight side-by-side gates
still has 29% of its wire there, all of it pin access.

`sg13g2_buf_8` above the leaves saves about 1.5 mW more of the
demodulator's branch at full activity but costs 0.08 ns of insertion,
which the cap cannot spare, since hold cells and ECO moves still come.
The root gates alone do not save power: the trunk to the gates at their
loads drew only 1.4 mW in a burst. What the branch gates save is the whole
of a stopped branch, which the earlier tree also stopped; the buffer sizes
are what cut the branches that run.

Port registers
~~~~~~~~~~~~~~

Sign-off measures the clock of every register on a port path of `clk` (25:
the byte port's outputs and the register file's status and AGC outputs)
against the mean arrival of all registers of `clk`, at most 0.5 ns apart.
`flow/port_clock.tcl` finds them from the functional mode's timing paths
and gives those that arrive more than 0.2 ns early a `sg13g2_buf_4` of
their own and delay cells ahead of it. In run 012 the tree put them 2.04
to 2.97 ns against a mean of 2.97 ns; the register file's status and AGC
registers got one delay cell each group and came within 0.14 ns of the mean.
The ECO's skew pass does the same on the routed chip with extracted
parasitics. Run 011's skew pass had aimed at the latest port register
instead, 3.5 ns, which put the register file's registers 1.05 ns after the
mean and the insertion at 3.974 ns.

With both corners loaded, OpenSTA gives the forwarded `bp_strobe` the slow
corner's latency in fast-corner hold checks, and the flow SDC never times
test mode. The byte port's hold at the fast corner and the tester's inputs
in `shift` are therefore repaired after global routing, one mode and corner
a session, by `flow/hold.tcl` (see Routing).

`adc_clk` enters on the west side next to its bus and `spi_sclk` on the
south side. In `shift` and `capture` the clock muxes `u_adc_clk_mux` and
`u_spi_clk_mux` put `clk` on both domains. `bp_strobe` is `clk` divided by
four in `u_clk_div4`, and it leaves through its own pad on the east side.

Constraints
-----------

The SDC files in `constraints/` are arranged by clock and interface and read
by mode. Every port is a pad, so every budget counts from its clock's edge at
the pin, without a reference pin inside the core.

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - Clocks
     - Mode pins
   * - `func`
     - `func.sdc`
     - `clk` 7.142 ns, `adc_clk` 25 ns, `spi_sclk` 100 ns, `bp_strobe`
       (`clk` / 4 on its port)
     - `test_mode`, `scan_en`, `bist_en` at 0
   * - `bist`
     - `bist.sdc`
     - as `func`
     - `bist_en` at 1, the others at 0
   * - `shift`
     - `shift.sdc`
     - `clk` 50 ns
     - `test_mode` and `scan_en` at 1, `bist_en` at 0
   * - `capture`
     - `capture.sdc`
     - `clk` 50 ns
     - `test_mode` at 1, `bist_en` at 0, `scan_en` timed as an input
   * - flow
     - `flow.sdc`
     - as `func`
     - `test_mode` at 0, `scan_en` and `bist_en` free

`clocks.sdc` holds the functional clocks, margins and crossings,
`board.sdc` the board's drivers and loads, `ports.sdc` the functional port
budgets, and `scan.sdc` and `tester.sdc` the test clock and the tester's
budgets. Each exception has its reason written above it. In short:

- Byte port: outputs 12 ns before the strobe and `bp_ready` 12 ns after it,
  with multicycles of 3 (setup) and 2 (hold) between `clk` and `bp_strobe`,
  because the outputs change on the edge that enters phase 1 and `bp_ready`
  is sampled on the edge that enters phase 3.
- `stat_*` and `agc[4:0]`: 12 ns against `clk` with a multicycle of 4
  (setup) and 3 (hold), because they change only on the edge that enters
  phase 1 and hold for four cycles.
- `rst_n`: 12 ns against `clk`, then a maximum delay of 12 ns plus one
  `clk` period into the reset synchronizers with clock latency ignored, and
  no hold check.
- `spi_cs_n` into the `clk` domain: 45 ns plus one `clk` period.
- Crossings between `clk` and `adc_clk` or `spi_sclk`: one `clk` period with
  clock latency ignored, and no hold check.
- `A_BIST_EN` of every macro: one `clk` period, since the SRAM Liberty has no
  arc on that pin.
- Clock muxes: the test clock's arc is disabled in the functional modes,
  because OpenSTA's clock network does not follow the constant on
  `test_mode`.
- Output pads: 5 pF each, with limits of 6 pF and 4 ns on the ports (8 ns
  for the 4 mA pads of `stat_*` and `agc`, which edge in 5.4 ns), since the
  pad Liberty's own limits (2.1 pF, 1.2 ns) lie below any board load.

Release 1.2 reads mode files of its own in `constraints/eco`, since
release 1.0's stay as they were released. They source `clocks.sdc`,
`board.sdc`, `scan.sdc` and `tester.sdc` and differ in two places. Their
`ports.sdc` times `spi_mosi` and `spi_cs_n` 0 to 45 ns after the falling
edge of `spi_sclk`, as a mode-0 host drives them. Their `tester.sdc` takes
the paths from `spi_cs_n` into the SPI frame clear out of `shift` and
`capture`, where `test_mode` masks `spi_cs_n` at the clear. The ECO passes
name their modes `eco/func` and so on, so that `flow/eco.tcl` reads these
files.

Scan
----

`flow/scan.tcl` runs `scan_replace` right after the floorplan, before the
power grid is built (it is known to crash on a database with a grid). Every flop
becomes `sg13g2_sdfrbpq_1`. Synthesis keeps every flop a size-1 reset flop
(`sg13g2_dfrbpq_1`) by `DONT_USE_CELLS`, so each has exactly this twin, and
the repair steps may not size scan flops up either.

The chains are stitched by `scripts/scan_stitch.tcl` at the start of the
clock-tree stage, on the placed database. Chain k runs from the pad of
`adc_i[k]` on the west side to the pad of `bp_data[k]` on the east side. Each
flop's `SCE` takes the `scan_en` pad net, and the repair after the stitch
builds its buffer tree. Synthesis folds the RTL's constant `scan_out` into
the logic in front of the `bp_data` pads, so no tie cell is left to replace.
Instead, the driver of each of those pads moves to input A0 of a new
`sg13g2_mux2_1` (`scan_out_mux_k`), whose A1 takes the chain's last flop and
whose select is `test_mode`.

In test mode the flops of the `adc_clk` and `spi_sclk` domains run on `clk`
through the clock muxes, on branches of their own. A scan data pin is timed
even while `scan_en` is low, so the first flop of a chain must sit on the
clock that the functional modes give its scan input, `adc_clk`. Otherwise
the scan input is timed from `adc_i` (11 ns after `adc_clk`) into a `clk`
flop within one `clk` period, which failed by 5.6 ns in the first stitch.
The chains are therefore built like this:

.. list-table::
   :header-rows: 1

   * - Chain
     - Head
     - Then
   * - 0
     - the 48 `spi_sclk` flops (`adc_clk` to `spi_sclk` leaves 25 ns)
     - lockup latch, `clk` flops of the southern band
   * - 1 to 7
     - 33 or 34 of the 235 `adc_clk` flops, from south to north
     - lockup latch, `clk` flops of the band

The `clk` flops fill the chains in eight bands from south to north, so that
every chain has 789 flops. Within the head and within the band the flops
are taken in 40 um columns from west to east, up one column and down the
next. Every chain therefore changes clock branch exactly once, at a
`sg13g2_dllrq_1` lockup latch (`scan_lockup_k`, `RESET_B` tied high) that
is clocked by the launching branch and open while that clock is low. The
`clk` branch may then be late by up to half a shift period without a hold
miss. A flop named `stage1` (the first stage of `sync_2ff` or
`reset_sync`) is never the last of a chain; the stitch moves it forward.
The stitch writes `build/flow/scan_chains.txt` (index, length, first and
last flop, and the lockup latches as comments) for the scan shift
simulation.

Routing
-------

Signals route on Metal2 to TopMetal1. The placed chip used about a fifth of
Metal2 and Metal3 and under 4% of the layers above (run 005), so the global
router keeps 65% of Metal2 and 50% of Metal3 in reserve and 15% of the
layers above (`flow/route_pre.tcl`). Long wires then move up, and Metal2
keeps room for pin access, which is what slows the detailed router at this
size. The placer still reads the floorplan's flat 30%, so that placement
stays as it was. On the tree of run 006f this left no overflow:

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacity left after the reserve
     - Used
   * - Metal2
     - 273,218
     - 35.2%
   * - Metal3
     - 479,337
     - 29.4%
   * - Metal4
     - 676,103
     - 10.9%
   * - Metal5
     - 874,358
     - 5.1%
   * - TopMetal1
     - 77,559
     - 1.7%

The routing stage (`make grt`, `make route`) runs the flow's global route
with its repair and antenna repair, then `flow/hold.tcl` in four sessions
(`func` and `shift`, each at the fast and the slow corner, with that mode's
own SDC). A pass puts a `sg13g2_dlygate4sd3_1` at the pad of every port
that misses hold, at most four rounds, because `repair_timing` never
buffers between a pad and its port:

- the byte port at the fast corner, where the flow's two-corner session
  reads -4.2 ns against the forwarded strobe and cannot repair it, while
  the fast corner alone has -0.3 ns;
- the tester's inputs in `shift`, which arrive with no delay while the
  `adc_clk` and `spi_sclk` flops run on `clk` behind their muxes, about
  2 ns after the port (`adc_i`, `adc_q`, `rst_n`, `spi_cs_n`, `spi_mosi`,
  `bp_ready`).

A cell sits at its pad, so that it never drives a long wire into a pad:
the first try put it at the driver, and the slow edge into the pad cost
the byte port 3.2 ns of setup at the slow corner. Plain fill cells
(`sg13g2_fill_1` to `_8`) go in after detailed routing, because the
antenna repair at its end cannot place its diodes among fill cells. The
finishing stage then places the fill again with decap cells first (see
Decoupling cells).

`make eco` then runs `flow/eco.tcl` on the routed database, one check,
mode and corner a session, with parasitics extracted from the routed wires
(the list of passes and their order is `ECO_PASSES` in `flow/flow.mk`). A
pass with a miss removes the fill cells, repairs, moves only new and
resized cells, routes the nets that it touched again and puts the fill
cells back. A pass with nothing to repair copies the database. Its result
is the flow's `5_route.odb`. The hold passes end, like `flow/hold.tcl`,
with a delay cell at the pad of every port still under the margin
(`flow/port_hold.tcl`), since routing and the ECO's own moves can take a
port that met at the routing stage below it (run 013 left `bp_chan[0]` at
-0.0065 ns). Functional mode holds `scan_en` low by case analysis, so the
nets behind it are judged for slew and capacitance only by one design pass
in `capture` (run 013 left a hold cell there driving 304 fF).

GDS
---

`make gds` runs the flow's final report and stream, and then finishes the
GDS in its top cell:

- the kit's seal ring (`sealring.py`) on the die edge;
- Activ fill (`flow/activ_fill.py`): 4 um squares on a 5 um pitch
  wherever no cell lies within 1.5 um, inside the seal ring, which is the
  pad ring, the core ring and the macro halos. The core rows are full of
  cells and fill cells, and no device layer may cover a cell. On the routed
  chip of run 007 this gave 37.7% Activ over the die (minimum 35%). On a
  stream of the tree alone the kit's own 3.4 um pattern reached 34.6%;
- our metal fill (`flow/metal_fill.py`) on Metal1 to Metal5, and the
  kit's fill on TopMetal1 and TopMetal2 (`filler.py -rd no_activ
  -rd no_metal`).

`flow/activ_fill.py` also draws GatPoly fill outside the cells, which took
GatPoly from 10.8% to 15.0% of the die in run 010 (GFil.g minimum 15%).

Decoupling cells
~~~~~~~~~~~~~~~~

Before run 012 the chip had no decoupling cells, since the kit's decap
cells were thought to break M1.b next to other cells. They do not: every
cell of the kit keeps its Metal1 at least 0.105 um from its left and right
edges and the decap cells 0.13 um, and on run 011's routed chip the kit's
Metal1 deck found no violation with 67,514 decap cells in the free sites,
and sign-off's LVS passed with them (a trial on run 011's database). Fill
goes in after the router, which never sees it, so `flow/decap.tcl` keeps a
decap cell only where no routed signal Metal1 comes within 0.18 um of its
own Metal1. The finishing stage (`flow/finish_pre.tcl`) removes the plain
fill of the ECO passes and places `sg13g2_decap_8`, then `sg13g2_decap_4`,
then the plain fill in what is left. On run 011's database this gave
2,981 pF between VDD and VSS, where the chip had about 685 pF of its own
(integration notes, section Supplies).

Metal fill
~~~~~~~~~~

The kit's metal filler places 1 um and 4 um squares with 2 um between
them, and among the routed cells it finds little room: in run 011 Metal2 to
Metal5 stayed under the 25% that every 800 um window must reach (MFil.h),
down to 13.4% on Metal2 over the core. `flow/metal_fill.py` fills with the
layout rules' own distances (SG13G2 Layout Rules, section 5.18):
rectangles of 1 to 2 um (MFil.a1, MFil.a2), 0.42 um apart (MFil.b) and
0.42 um from the layer's metal (MFil.c), 1 um from TRANS (MFil.d), on the
MetalN:filler datatype and connected to nothing. On Metal4 and Metal5,
which carry the long wires, fill keeps 1 um from the metal instead (see
below). Fill stays inside the seal ring and off the nofill, slit,
NoMetFiller and IND layers, and keeps out of the SRAM, pad and bond pad
outlines on the layers that they draw. KLayout's fill_region places 2 x 2,
1 x 2, 2 x 1 and 1 x 1 um rectangles into the remaining room, largest
first. Each 100 um block of the die whose metal covers less than 40% takes
as many, spread evenly, as bring it to 40%, so that every window reaches
the minimum and no layer passes the global maximum of 60% (Mn.k). The
script then checks its output and stops if a fill shape touches or comes
within its distance of a wire, breaks MFil.a1, MFil.a2 or MFil.b, lies off
the 5 nm grid, or if a window or the die falls outside its density range.
The check was seen to fail on a fill square laid across a Metal2 wire.

On the stream of run 011 (`6_3_activ.gds`) it took 11.5 minutes and gave
worst 800 um windows of 40.1% on Metal1, 29.7% on Metal2, 31.7% on Metal3,
33.3% on Metal4 and 39.0% on Metal5, with 36.7% of Metal2 over the die.
With 0.42 um on every layer, the kit's density deck and its Metal1,
Metal(n) and Metal(n):filler tables found nothing in the filled copy.

The fill is drawn in the GDS alone, and sign-off extracts parasitics from
the database, so the timing it signs does not include the fill. By
estimate, floating fill at 0.42 um adds 0.025 to 0.045 fF per um of wire
where it lies alongside, which on the 894 um Metal4 net `bp_ready_core` of
the worst setup path in run 011 (+0.070 ns at the slow corner) would be 90
to 160 ps. Hence the 1 um on Metal4 and Metal5, where the side coupling to
fill falls to under half of that; the worst windows there stay above 33%.
The estimate at 1 um was not extracted.

Checks and figures
------------------

`scripts/check_floorplan.py` (`make check-floorplan`) holds the floorplan and
placed databases and the flow settings to this page: utilization against the
52% rule, no cell inside a macro halo or a hard blockage, macro spacing and
grid, every macro's pin edge facing its partner's across at least 60 um,
every port on the side of the pin table with 3 core and 2 I/O supply pads a
side and `clk` in the middle of the south side, signals no higher than
TopMetal1 in the settings and the database, and every flop a
`sg13g2_sdfrbpq_1`. The runs and their figures are in `runs/`.

The check passed on the reference placement of run 005f: 54,740 standard
cells and the ten macros on a 2,304 um die, a worst setup slack of
+0.208 ns in `func` and `bist` at the slow corner with ideal clocks, and no
overflow in a trial global route. The clock tree and routing are recorded
in runs 006 and 007. The grid's drop and its current density have not been
run yet.
