009: a pipeline stage in the filter and the Farrow interpolator (not merged)
============================================================================

Run 008 left two demodulator paths over the 5.5 ns that a stage is budgeted:
the matched filter's `product_search` to `pair_q` (a 45-level adder, about
6.1 ns of logic) and the Farrow interpolator's `low_q` to `interp_q` (about
6.2 ns). Both met at placement with ideal clocks, at +0.009 ns.

The first trial added a register in each and so a cycle of latency. The
bench failed it: in `relock` the filter's extra cycle moved the point of
re-acquisition and frame 7 was never delivered. A trace of the baseline also
showed that the Farrow path has no cycle to spare. When the on-time
interpolant is the second one of a filter output, the timing step is
written in the cycle just before the next gain-stage output (6 times in
45,493 outputs of `workload`, 19 in 12,896 of `offset`).

The second trial paid the cycle back. The filter picks its operands one step
ahead, with the first step's taps taken from the incoming group and its
coefficient from a second copy of the coefficient ROM. The interpolator
computes its coefficients from the incoming sample and takes mu from the
timing loop through a mux. All 11 bench runs passed with logs identical to
the baseline, the demodulator's outputs were identical cycle for cycle in
six runs, and the mutant figure stayed at 25 of 30 and 19 of 20.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, ideal clocks
     - 008
     - 009
   * - setup, `func` and `bist`
     - +0.009 ns
     - +0.032 ns
   * - hold
     - +0.001 ns
     - +0.048 ns
   * - design area
     - 1,336,467 um2
     - 1,353,227 um2

The gain was 23 ps. The mu mux put about 0.8 ns ahead of the Farrow
multiplier, which became the new worst path (`low_i[17]`, +0.03 ns), and
the filter's multiplier stage (`high_i`, about 6.4 ns) was untouched. For
a second ROM and a look-ahead sequencer that is too little, so the change
was not merged. The route of run 007 showed that the paths that bind after
the tree are others (the traceback select, the survivor banks' `A_MEN`, the
BIST compare). A registered mu from the timing loop, which needs a port
between the two units, and a carry-save form of the filter adders are what
a next trial would try.
