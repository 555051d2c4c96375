002: first placement of the chip
================================

The first runs on the receiver RTL went through synthesis, floorplan and
placement with no timing repair after placement, to see the size and the
raw paths. The RTL was still changing between these runs, so their figures
compare only roughly.

Synthesis gave 104,887 cells, of which 54,868 were buffers that ABC had
inserted (33,359 of them ``sg13g2_buf_1``) and 6,150 flops. Without the
buffers, the pads and the macros that is 49,929 logic cells. The floorplan
step then measured::

   floorplan: 712900 um2 of cells, 6154 flops adding 89327 um2 of scan, 498888 um2 of macros
   floorplan: core side 1581.8 um at 52%, die 2301.8 um from the rule and 2261.0 um from the pad ring
   floorplan: die 2302 um, core 360.000 362.880 1941.600 1935.360, utilization 52.3%

The rule sets the die, not the pad ring. But rounding the core down to whole
sites and rows left it 52.3% full. ``flow/floorplan.tcl`` now grows the die
in 2 um steps until the rounded core is at most 52% full, which gave
2,306 um and 51.9% on the next netlist. Tie cells, which the floorplan step
later splits to one per load, are now counted too (11,245 um2 that the check
had found and the computation had not).

Placed without repair, the slow corner showed a worst slack of -8.05 ns in
``func``, with a total of -5,832 ns. The worst path ran from a clear flop in
``rx_ctrl`` through eight levels of ``sg13g2_buf_1`` fanout buffers, 1 ns
each, into the matched filter. These fanout trees come from the placement's
own repair, which builds them from the smallest buffer and leaves sizing to
the timing repair. The flow now runs the stock post-placement repair step,
and its result becomes the placed database (run 003).

.. list-table::
   :header-rows: 1

   * - Figure
     - First floorplan
     - After the fix
   * - die, utilization
     - 2,302 um, 52.3%
     - 2,306 um, 51.9%
   * - worst slack, ``func``, slow corner
     - -8.05 ns (no repair)
     - see run 003

Global placement reported 2.2% of its routing tiles overflowed, at a target
density of 0.60. The logic formed one block in the middle and west of the
core, with the north-east and south-east corners empty.
