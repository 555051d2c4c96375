Own sign-off scripts
====================

`signoff run` does not trace scan chains, simulate four-state resets, judge
current density, measure the receiver in carrier search or find the kit's
recommended TopMetal2 space beside wide lines. We check these
with scripts of our own, which `make signoff` runs after the sign-off run
(`make own-signoff`). Every script ends with one line that starts with its
name and PASS or FAIL, and exits non-zero on a failure. A script that cannot
run (a missing tool, file or report section, a line it cannot parse, a crash
or a time-out) prints `cannot run` in that line and fails as well.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Input
     - Passes when
   * - `xcheck`
     - `scripts/reset_xcheck.sh`
     - synthesized netlist (`1_2_yosys.v`)
     - no control output is unknown after reset
   * - `clock-tree`
     - `scripts/clock_tree.tcl`
     - `6_final.odb`, sign-off's slow-corner SPEF when present
     - insertion delay from the `clk` pad of at most 3.5 ns, the trunk on
       Metal4 and above at double width and spacing, and a die that follows
       the die rule
   * - `em`
     - `scripts/em_check.py`
     - `6_final.odb` and sign-off's `ir` folder
     - every supply segment, via and pad connection under 60% of the
       technology LEF's DC limit at 1.25 times the workload current
   * - `idle-power`
     - `scripts/idle_power.py`
     - `6_final.odb` and sign-off's `report.json` and typical-corner SPEF
     - standard-cell power in carrier search of at most 15% of that of the
       sustained workload
   * - `scan-shift`
     - `scripts/scan_shift.sh`
     - `6_final.v` and the flow's `scan_chains.txt`
     - all eight chains shift a random stream through unchanged
   * - `bist-netlist`
     - `scripts/bist_netlist.sh`
     - `6_final.v`
     - the testbench's `bist` run passes
   * - `gate-probes`
     - `scripts/gate_probes.sh`
     - the RTL and `tb/probes/gate_probe.sv`
     - the testbench's `bist`, `workload` and `relock` runs pass with a probe
       on every clock gate: no gated clock rises without `clk` or `adc_clk`,
       and the demodulator's clock stands still in a search pause
   * - `check-floorplan`
     - `scripts/check_floorplan.py`
     - `2_floorplan.odb` and `3_place.odb`
     - the frozen outline, the rule's utilization, keep-outs, pins and the
       scan cell of every flop, as in continuous integration; with
       `--chains` also eight chains within one flop of each other, with as
       many flops as the database has scan flops
   * - `tm2-space`
     - `scripts/tm2_space.py`
     - `6_final.gds`
     - no TopMetal2 space or notch under 5 um beside a line wider than 5 um
       over a run of more than 50 um (the kit's TM2.bR)

Every script takes another netlist or database as its argument, which is how
we try them on earlier stages of the flow.

Release 1.1
-----------

Release 1.1 is an ECO on release 1.0's database, with a patched RTL, a
patched testbench and cases written under the new rule (`eco/eco.mk`).
`make eco-own-signoff` runs the same scripts on its files, each in
its own folder under `build/eco/scr`, after `make eco-signoff` has written
`build/signoff/eco`. It first compares the ECO's synthesized netlist and
final database with the checksums in that sign-off report, so that a
database left from an earlier edit is never checked by mistake.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1 input
   * - `xcheck`
     - the ECO's `1_2_yosys.v`, the patched testbench (`XCHECK_TB`)
   * - `clock-tree`, `em`, `idle-power`
     - the ECO's `6_final.odb` with the ECO sign-off's SPEF, `ir` folder
       and `report.json`
   * - `scan-shift`
     - the ECO's `6_final.v` and `build/eco/scan_chains.txt` (`SCAN_CHAINS`,
       `SCAN_TB`)
   * - `bist-netlist`
     - the ECO's `6_final.v`, the patched testbench and the new cases
       (`BIST_TB`, `BIST_CASES`)
   * - `gate-probes`
     - the patched RTL, testbench and cases (`PROBE_RTL`, `PROBE_TB`,
       `PROBE_CASES`)
   * - `check-floorplan`
     - release 1.0's `2_floorplan.odb` for the floorplan items and the
       ECO's `6_final.odb` for the placed ones, with `--chains` and
       `--placed-outline`, since the ECO has no floorplan of its own
   * - `tm2-space`
     - the ECO's `6_final.gds`, with the gaps found written to
       `build/eco/scr/tm2-space/tm2_space.lyrdb`

A folder of cases given to the bench must show in its log (`cases from
DIR`), or the script cannot run. The idle-power run never locks, so it
measures the patched netlist in search but never reaches the new
re-acquisition rule, which acts only on the entry to search from the drain.

Gate-level simulation
---------------------

The reset check runs in Icarus, because only a four-state simulator shows an
unknown output. The other simulations are built by Verilator through
`scripts/gate_build.sh`, with the standard cells modelled from their Liberty
functions as in sign-off's own gate simulation, the kit's models for pads and
SRAMs, and `scripts/sg13g2_slgcp_1.v` for the clock gate, whose Liberty view
has no function. When a database is given, the netlist is written from a copy
of it without fill, decap and bond pad cells. The model is verilated first,
and a C++ file that holds a function of more than 50,000 lines (the bench's
main sequence) is compiled at `-O0`, the rest at `-Os`, as for the gate
probes below; the build has an hour.

Verilator settles the clock tree before any flop samples. With the kit's
zero-delay cell models in Icarus, a flop's new output can reach a flop whose
clock comes later through the tree in the same time step. On the netlist of
a `4_cts.odb`, Icarus saw all eight chains lose bits where Verilator flushed
them cleanly. The testbench itself does not compile in Icarus 13, which has
no unpacked array parameters, so the BIST run needs Verilator anyway.

The traced build for the idle power stops in Verilator 5.046 with an
internal error (`AstVarRef not under function` in V3Localize). On the placed
netlist `-fno-gate` avoided it. From the clock tree stage on, the model
functions must also be split only every 200,000 statements
(`--output-split-cfuncs 200000`). At 2,000 the error stays, and with no split
at all the C++ build is far too slow for the script's time budget. The
error depends on how Verilator splits the model, so a later netlist can
bring it back, and the script then stops with `cannot run`.

The clock gate probes build the RTL with the testbench, and there the
testbench is the slow part to compile. Verilator inlines every task into the
initial block that calls it, so the main sequence becomes a single C++
coroutine, of about 226,000 lines with release 1.0's testbench and 299,000
with the patched one. At Verilator's default `-Os`, GCC builds release
1.0's whole model in 21 minutes but needs 42 minutes for the patched
testbench's long file alone, well past the script's 30-minute build limit.
`scripts/gate_probes.sh` therefore compiles a generated file that holds a
function of more than 50,000 lines at `-O0`, and the rest of the model at
`-Os`. The runs take at most 1.6 s longer.

.. list-table:: Probe model builds of 24 December 2026 (gate-probes, Verilator 5.046, GCC 12.4)
   :header-rows: 1

   * - RTL and testbench
     - Build at `-Os`
     - Build with the long file at `-O0`
     - Runs at `-Os` (bist, workload, relock)
     - Runs with the long file at `-O0`
   * - release 1.0
     - 1,270 s on 2 threads
     - 48 s on 3 cores
     - 2.0, 7.1, 2.7 s
     - 2.7, 8.7, 2.5 s
   * - patched (releases 1.1 and 1.2)
     - 2,552 s for the long file alone
     - 82 s on 3 cores
     - 2.9, 9.9, 2.8 s
     - 2.9, 11.0, 2.9 s

The `-O0` builds are the script's own, limited to three cores. The `-Os`
builds were made by hand from the same generated files. Every model was then
run by hand with the script's arguments, its three runs side by side as in
the script, to time them.

Idle power
----------

Full load is sign-off's own power figure for the sustained window of the
workload run (`power_mw` less `macro_power_mw` and `pad_power_mw` in
`report.json`). The script refuses a report whose power check did not pass,
or that was made from another `6_final.odb`. The search figure comes from
our own bench (`scripts/idle_power_window.sv`), which resets the chip as the
testbench does and then feeds it the testbench's ADC noise, so the receiver
stays in search with the default burst timing. Its gate-level run writes a
SAIF file over a 20 us window, and OpenROAD turns the file into power at the
typical corner with the SDC's loads and sign-off's extracted parasitics, as
the power check does. If sign-off has left no typical-corner SPEF, the script
extracts the database itself with the kit's rules.

Verilator starts its toggle count at `$dumpvars` but its time at zero, so
the script gives each SAIF file the window's own duration. It also drops the
one toggle that Verilator counts on every net that is high when the dump
starts, where the net then stays high.

Search alternates a burst of 32 units with a pause of 96, where a unit is 64
symbol times (12.8 us). We measure three windows of the first burst after
reset and the pause behind it: one from 1 to 21 us into the burst, one in
the middle of the burst and one from two units into the pause. The search
power is the average over a burst period, with the start window standing for
the first 20 us of the burst, the middle window for the rest of it and the
pause window for the whole pause. The script also prints the plain duty
average of the middle and pause windows, so a start transient that matters
shows as a difference between the two figures. The specification defines
idle power this way, as the average over whole bursts and pauses in a run
with no carrier (section Receiver states and search). The script also
breaks the middle window of the burst down by part of the clock tree of
`clk` (the trunk, and the branch of each first gate below it), by the
nearest gate above each clock cell, and by unit for registers and clock
cells. It weights the windows by the default burst timing, 32 units of burst
and 160 of pause.
Its standard cells are timed with the Liberty that sign-off reads for its
full-load figure, the kit's own (release 0.1.4), so that both sides of the
ratio come from one library. The demodulator's gate
closes as the pause begins, so we expect no transient there, but the first
two units of the pause are not measured.

Clock tree and die
------------------

The insertion delay is the latest rising clock arrival at a register or SRAM
clock pin at the slow corner, with the pad and the board driver's edge
included. The register skew is printed but not judged. Every trunk net from
the pad to a root clock gate must be routed at double width and spacing on
Metal4 and above, and may leave those layers only to reach its pins: every
point of every wire below Metal4 must lie within one routing cell (7.2 um,
along x and along y) of a pin of the net. Each wire that reaches farther is
printed with the length that lies off the pins and is a miss; the net's
whole length below Metal4 is printed but not judged. The port's own net,
which ends on the pad cell and its bond pad, has no wire and is passed
over.

Up to run 014 the rule allowed a tenth of each net's length below Metal4.
That allowance grows with the net's length, while pin access grows with the
pin count: the via stacks of the nine pins of the net to eight side-by-side
root gates need more than a tenth, and a long net could hide a drop in the
middle of its run within its tenth. On run 014's database the present rule
fails on seven pieces of wire on the two nets from the root buffers to the
root gates, with 51.0 um of wire off the pins.

The die rule is checked exactly on the floorplan by the floorplan check. On
the final database the tree and the repairs have added cells, so the script
only holds the die to what the rule allows there: square, at least the pad
ring, and for a die larger than the pad ring needs, a core at least 51% full
with at most 366 um between core and die edge (360 um for the seal ring,
pads and core ring, plus a row and a die step).

Electromigration
----------------

`em_check.py` reads the segment currents that sign-off's IR check writes
(`ir/NET.current.csv`, in amperes) and matches every row to a wire or via of
the supply nets in the database. The LEF's `DCCURRENTDENSITY AVERAGE` is
taken as the LEF format defines it: mA per micron of width on a routing
layer, and mA per square micron of cut area on a cut layer. The cut area
of each via is the sum of its cuts as the database holds them, so a
five-cut Via1 array of 0.19 um cuts (0.1805 um2) is allowed 0.0722 mA, or
0.0433 mA at 60%, which leaves 0.0347 mA of workload current at 1.25 times
the workload. A via's current is taken as shared evenly by its cuts. A
current row that matches no shape stops the check.

The check was seen to fail on a current list that holds only the rail
stack of the release 1.1 supply page, 0.102 mA through five cuts on each
of Via1 to Via4 at (1696.6, 774.9) of `VDD`, read against release 1.0's
placed database (2.943 of the share, 4 of 5 items over), and to pass on
the same list at 0.0345 mA (0.995).

A wire segment is judged at the width of the narrowest shape that holds one
of its ends, unless one shape holds both. One exception: between two nodes
of a Metal1 rail, the IR check's model can route the rail's current off the
rail into a node inside the supply pin stub of the cell above, across to a
node inside the stub of the cell below, and back to the rail. A stub that
leaves the rail on one side only is a dead end, so in the metal that current
flows along the rail. Such a chain is recognised when both its ends lie in
one rail shape wider than the segment's own metal, and every node between
them lies off the rail, joins exactly two segments of the layer and has no
via. It is then judged at the rail's width, with the sum of the magnitudes
of all model currents that cross the rail's cut at the segment's middle. A
chain that ends in a stub, or a stub node with a via or a third segment,
keeps the stub's width. On run 014 two such segments beside the macro
`u_fbuf0` were at 1.069 of the share at the stub's 0.26 um and are at 0.632
at the rail's 0.44 um; the rule was seen to fail on copies of the current
list with a rail current ten times larger (3.295), with the chain's return to
the rail removed, and with a via added at the stub node (both 1.069).

Known weakness: the current list does not balance at many Metal1 nodes. On
run 014's VDD net, 34,835 Metal1 nodes are out of balance by more than
10 uA, together 0.645 A, where the net draws 40.2 mA; the cells' own
connections to the rail seem not to be written to the list. A segment's
listed current can therefore be below the current in the metal there, for
example 1.3 uA listed on a rail piece beside the chain above, which carries
about 0.13 mA. The check judges the listed currents as they are.

TopMetal2 space
---------------

The kit recommends 5 um between TopMetal2 lines where at least one of them
is wider than 5 um and they run side by side for more than 50 um (TM2.bR,
not checked inside inductor regions, of which the chip has none).
`scripts/tm2_space.py`, run with `$PYTHON_EXE`, reads the drawn TopMetal2
(134/0) of the whole flattened GDS, pad cells and fill included. It takes
the wide parts as the kit's deck does, the drawing shrunk and grown again
by 2.5 um, finds every space or notch under 5 um whose edges project onto
each other for more than 50 um, and fails on each whose gap touches a wide
part, with its width and centre. Notches count too, so a slit in a strap
joined at one end is held to the rule as a gap between two lines is.

The kit's deck finds these gaps by a separation between the drawing and
its wide parts. Run by the kit's `run_drc.py` (table `topmetal2`) with the
KLayout 0.30.8 program on this machine, it reported no TM2.bR marker on a
test layout of two 10 um lines 3 um apart over 200 um, where this script
fails. Sign-off's drc check does not show a miss of this rule either (run
030 record).

`make tm2-space-test` (`scripts/tm2_space_test.py`) writes seven test
layouts and runs the script on each. It passes when the script fails on the
four that break the rule (10 um lines 3 um apart over 200 um, 28 um slit
halves 4 um apart over 60 um, a 4 um line 3 um beside a 10 um line over
100 um, and a notch 4 um wide and 60 um deep) and passes the three that do
not (5.0 um lines 3 um apart, 10 um lines 3 um apart over 40 um, 10 um
lines 5 um apart); it did so in run 030, and it failed with four cases
judged wrongly on a copy of the script set to 3 um. Run 030 gives the
script's results on the chip. A missing or unreadable file, or one without exactly
one top cell or without TopMetal2, fails with `cannot run`.

Layout checksum
---------------

A GDS file holds the time at which it was written, in its header and in the
record of every cell, so its MD5 changes with every write of the same
layout. `make gds-digest` runs `scripts/gds_digest.py` with `$PYTHON_EXE`,
whose Python has KLayout's module, on the final GDS and prints a digest of
the layout alone: an MD5 over the database unit and every cell by name,
with the shapes of each layer and the instances of each cell written as
text and sorted. Neither the write times nor the order of the records in
the file enters it. The target is not one of `make own-signoff`'s checks.

With `AGAINST=other.gds` the script also compares the two files by an XOR
of every layer that either of them holds, on the whole hierarchy of the top
cell in KLayout's deep mode. It fails with each layer that differs and the
number of polygons in its XOR. The XOR sees geometry only, so when the
layers agree and the digests do not (a text, a property or the cell
structure differs), the script says so in a note and passes. A missing or
unreadable file, or one without exactly one top cell, fails with `cannot
run`. The digest rests on KLayout's text form of each shape, so digests are
compared only when made with the same KLayout version (0.30.12 here).

On the release's `6_final.gds` (163 MB, 318 cells, 1.13 million shapes and
1.97 million instances), with `make gds-digest` or the script with the same
arguments:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
     - Time
   * - the GDS alone
     - digest 67cffc129c456478c626767401e63d22
     - 30 s, 0.7 GB
   * - `AGAINST=` the same GDS
     - PASS, 57 layers equal by XOR
     - 367 s alone, 453 s beside two other comparisons, 0.8 GB
   * - `AGAINST=` a copy written again by KLayout, MD5
       f11512f1b1184b2230521778f8248af6 against
       d5a38b390306e135abbfa8db7ab0f0b6
     - the same digest, PASS
     - 418 s
   * - `AGAINST=` a copy with one Metal1 rail path of the top cell moved by
       1 um
     - digest 55fefbcf609ea67d382b6c80dd03c83a, FAIL on layer 8/0 with
       2 polygons in the XOR
     - 454 s
   * - a missing file, a copy cut to its first 50 MB, a text file
     - FAIL, `cannot run`
     - under 1 s

The XOR runs in one thread and takes 6 to 14 s for each of the larger
layers, Metal1 to Metal3 being the slowest. On small layouts made for the
purpose, a shape on a layer that only one file holds failed on that layer,
and an added text passed with the note.
