013: three ECO passes after the design passes, GDS and sign-off again
=====================================================================

Run 012's sign-off left a recovery miss of `rst_n` into the SPI registers
(-0.273 ns), one register clock pin at 204 ps at the typical corner, two
SRAM data pins 0.001 ns over their slew limit, one pin at 304 fF in
`capture` and the output hold of `bp_chan[0]` (-0.0045 ns). The ECO's last
setup pass had come before its design passes, and no pass looked at clock
pin slew.

Fix
---

Three passes after the design passes (`flow/flow.mk`, commit 9259874),
run on run 012's ECO result as the recipe runs them (passes 12 to 14), then
the GDS stage and the whole `signoff run` again (`build/signoff/full`, 45
minutes on 10 jobs, `--record`):

.. list-table::
   :header-rows: 1

   * - Pass
     - Before, in the pass's own view
     - Repair
   * - 12 clock slew, `func`, typical
     - 5 clock pins over 140 ps: `u_vcq2.read_data[29]` at 205 ps, four
       SRAM clock pins at 177 to 179 ps (reported only)
     - a `sg13g2_buf_8` next to `u_vcq2.read_data[29]`; its driver was
       already `sg13g2_buf_16`
   * - 13 setup, `func`, slow
     - -0.361 ns (total -4.092 ns), `rst_n` into the SPI registers
     - 1 cell resized; +0.049 ns in its own view
   * - 14 hold, `func`, fast
     - -0.038 ns at the output `bp_chan[0]`
     - 1 hold buffer elsewhere; the output stays at -0.038 ns, since the
       repair puts no cell between a register and an output pad

Sign-off
--------

The whole run read the pending rows of run 012 and so failed slack, clocks
and electrical on rows that had nothing left to hold; 25 checks passed,
DRC among them. With the rows rewritten, `signoff run --only
slack,clocks,electrical` (`build/signoff/pending_check`) gave clocks PASS,
slack OPEN and electrical OPEN.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 012
     - Run 013
   * - setup, worst mode and corner
     - -0.273 ns (recovery of `rst_n`)
     - +0.107 ns at the slow corner
   * - hold, worst mode and corner
     - -0.0045 ns, output `bp_chan[0]`
     - -0.0065 ns, output `bp_chan[0]` (listed)
   * - slew and capacitance
     - 2 SRAM pins over, 1 pin at 304 fF
     - 1 pin at 304 fF in `capture` (listed)
   * - clock-pin slew, typical corner
     - 204 ps
     - 99 ps
   * - port skew of `clk`
     - pass
     - pass
   * - DRC, LVS, routing, antenna, gatesim, equiv, crossings, IR, power
     - pass
     - pass
   * - power, sustained window
     - 50.75 mW
     - 50.74 mW (clock 15.29 mW)
   * - IR drop
     - 0.31%
     - 0.31% (3.7 mV)
   * - mutants
     - 25 of 30
     - 25 of 30 (listed)

Our own scripts on the run 013 database: xcheck, scan-shift, bist-netlist,
gate-probes, check-floorplan and em (worst 0.722 of the 60% share) passed.
`make clock-tree` failed as in run 012: insertion 3.599 ns at the ACS
decision registers, and the two short root nets partly below Metal4.
`make idle-power` gave 16.4% of full load (7.733 of 47.286 mW; burst
22.37 mW, pause 2.85 mW), as in run 012: the added passes changed a few
cells only.

The hand-off views were built from this database (`make views`) and every
view was read back (`runs/013-views-readback.txt`): the GDS by KLayout, the
LEF abstract by OpenROAD, the three Liberty models and the SDC of each mode
by OpenSTA, the netlists by OpenSTA and yosys, and the SPEF at each corner
by OpenSTA on the netlist. The worst paths of each mode and corner are in
`runs/013-worst-paths.tsv`.
