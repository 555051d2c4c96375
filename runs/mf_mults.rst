Matched-filter multipliers against the cell estimate
====================================================

The customer's estimate is about 32,000 cells, and `MF_MULTS` may be 5 to 8.
We synthesized the integrated RTL once for each value with the flow's Yosys
step (`ABC_AREA = 1`, slow Liberty) and counted the mapped cells, with the
buffers and ties that ABC leaves (removed later at the floorplan) and the
80 pads and 10 macros counted apart.

.. list-table::
   :header-rows: 1

   * - `MF_MULTS`
     - All cells
     - Buffers and ties
     - Pads and macros
     - Logic cells
   * - 5
     - 101,489
     - 52,959
     - 90
     - 48,440
   * - 6
     - 105,762
     - 55,108
     - 90
     - 50,564
   * - 7
     - 110,333
     - 57,369
     - 90
     - 52,874
   * - 8
     - 115,438
     - 60,129
     - 90
     - 55,219

Each multiplier a rail adds about 2,200 logic cells. Every value lies above
the estimate, so `MF_MULTS` is set to 5, the nearest. Five multipliers give
one filter output in 13 cycles against the 14 that 5 Msym/s allows, and cover
5.38 Msym/s. The design is neither padded nor cut to reach the estimate.
The counts come from the RTL as integrated on 2026-12-20 before the first
bench pass, with Yosys 0.69, and are repeated after RTL freeze.
