011: ECO on sign-off's terms, grid fixes and the second sign-off
================================================================

This run repeated the ECO and GDS stages of run 010 on the same routed
database (`5_3_fillcell.odb`) with the fixes that run 010's sign-off called
for, and then ran the whole `signoff run` again with `--record` (commit
5c7b261, `build/signoff/full`, 50 minutes on 10 jobs).

ECO
---

Each pass now scales the extracted capacitance by 1.12 at the slow corner
and 0.88 at the fast one, as sign-off does, repeats the antenna repair after
its detailed route, and has two new kinds of pass. The design pass runs
`repair_design` at the typical corner, and the skew pass delays the clock of
port registers that are clocked early. Timed this way, the routed database
read -0.846 ns of setup where run 010's first ECO had read -0.336 ns.

.. list-table::
   :header-rows: 1

   * - Pass
     - Before, in the pass's own view
     - Repair
   * - setup, `func`, slow
     - setup -0.846 ns (total -7.643 ns)
     - 38 buffers, 5 resized; 2 antenna nets, 4 diodes
   * - design, `func`, typical
     - 60 slew and capacitance misses, 26 of them pad pins
     - 1 buffer
   * - skew, `func`, slow
     - 25 port registers of `clk` between 1.896 and 3.561 ns
     - 8 delay cells and 3 buffers on 12 registers
   * - hold, `func`, slow
     - hold -1.776 ns (total -15.032 ns)
     - 19 hold buffers
   * - hold, `func`, fast
     - hold -0.070 ns
     - 12 hold buffers
   * - hold, `shift`, fast
     - hold -0.217 ns
     - 8 hold buffers
   * - hold, `shift`, slow
     - hold +0.144 ns
     - none
   * - setup, `func`, slow
     - setup -0.736 ns (total -0.874 ns)
     - 7 resized, 1 buffer; +0.019 ns in its own view

Two starts of this ECO stopped early. The first design pass crashed in
OpenSTA's fanout count (signal 11 in `CheckFanouts`), so the pass now
counts only slew and capacitance. The first skew pass found none of the
buffers it had put in, because `insert_buffer` appends a number to the name
it is given, and now uses the instance that the command returns.

Grid
----

`flow/grid_trim.tcl` runs before the final database is written. It cut
three core stripes back from the six VSS pad straps they ran over, split the
twelve 54 to 60 um pad straps into two halves with a 4 um slit, and removed
eight pdngen TopVia2 arrays that lay under the straps' own. `check_power_grid`
found both nets in one piece afterwards. The feed points for the drop
analysis moved onto the strap halves, two a pad.

Sign-off
--------

The whole run failed on electrical, slack, clocks and drc, with mutants
open, and passed 24 checks. Routing, antenna, lvs and crossings, which
failed in run 010, now pass. Setup is met in every mode at every corner
(+0.070 ns at the slow corner). DRC kept only the metal density misses of
Metal2 to Metal5 in 800 um windows over the core (25 markers). The run
wrote its figures to `runs/signoff.csv`.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 010
     - Run 011
   * - setup, `func`, slow corner
     - -0.339 ns
     - +0.070 ns
   * - recovery, `func`, slow corner
     - -0.067 ns
     - met
   * - hold, worst mode and corner
     - met
     - -0.249 ns, `capture` at the fast corner
   * - slew, slow corner
     - 71 pins over
     - 69 pins over
   * - port skew of `clk`, slow corner
     - 0.92 ns
     - 1.05 ns
   * - antenna
     - 2 nets
     - none
   * - routing and LVS
     - 1 short
     - clean
   * - crossings
     - 11 of 15
     - 16 of 16
   * - DRC
     - 167 markers
     - 25, all metal density
   * - IR drop
     - 0.32%
     - 0.33%
   * - power, sustained window
     - 56.25 mW
     - 56.29 mW

The skew pass was aimed wrongly. It delayed the status and AGC registers
to the byte port's 3.5 ns, but sign-off measures port registers against the
mean arrival of all `clk` registers (2.68 ns at the slow corner), so the
spread grew from 0.92 to 1.05 ns. The same delay took the insertion delay
at `u_regfile.agc[0]` to 3.974 ns (limit 3.5 ns, `make clock-tree`) and
opened the hold miss in `capture`, the only mode that times `scan_en`,
which no ECO pass repairs. The pass should aim at the mean and stay under
the insertion limit, and the byte port, two gate levels below the root,
should come earlier.

The slew misses at the slow corner are the same nets as in run 010, such as
`_152468_` (`sg13g2_a221oi_1` in the traceback, 3.094 ns against 2.507 ns).
The last setup pass reported no slew miss left in its own view, so its
`repair_design` did not see them, and we have not found why.

Our own scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - `make scan-shift`
     - PASS, 8 of 8 chains flushed over 1,598 shifts on `6_final.v`
   * - `make bist-netlist`
     - PASS, the bench's `bist` run ends at 0.246 ms on `6_final.v`
   * - `make xcheck`
     - PASS, 0 of 26 control outputs unknown (synthesized netlist)
   * - `make em`
     - PASS, worst 0.935 of the 60% share (a Metal1 rail segment near a
       core supply pad)
   * - `make clock-tree`
     - FAIL, insertion 3.974 ns; `clk_core` below Metal4
   * - `make idle-power`
     - FAIL, 15.6% of full load (8.248 of 52.840 mW)

The EM script first read the LEF's cut limits per square micron of cut
area and failed at 2.438. The kit's process specification gives them per
via (0.4 mA on Via1), so the script now reads them per cut.

The idle-power script measured the first burst after reset and the pause
behind it on the final netlist::

   burst: 204.8 to 224.8 us after reset, standard cells 24.435 mW (total 26.975, clock 9.419, macros 0.001, pads 2.539)
   pause: 435.1 to 455.1 us after reset, standard cells 2.850 mW (total 5.390, clock 1.731, macros 0.001, pads 2.539)
   search: 8.248 mW over a burst period of 1638.2 us (8.246 mW from the burst and pause windows alone)
   IDLE POWER FAIL: idle 15.6% of full load (limit 15%), 8.248 of 52.840 mW

The estimate from register counts was 13.9%. A burst costs 46% of full
load, more than the count gave, and the clock tree alone takes 9.4 mW of it.
A pause of 128 units would bring the average to 13.6%, but it also lengthens
acquisition, so it waits for a decision in the specification.
