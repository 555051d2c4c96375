003: timing repair after placement
==================================

Run 002 left the placed database unrepaired. The stock post-placement step
(``repair_timing -repair_tns 100``, then legalization) was added to the
``place`` target, and its result became ``3_place.odb``. Three runs followed
on RTL that was still changing, so each row below belongs to its own
netlist.

In the first, the repair reported a worst slack of -0.465 ns in its own view
(both corners, the flow SDC), while our report at the slow corner in
``func`` read -1.334 ns. Its worst path ran through 60 ``rebuffer`` cells in
a row, 5.7 ns of ``sg13g2_buf_1``, between a ``nand3`` in the matched filter
and the next gate::

   1.279 ^ _179858_/Y (sg13g2_nand3_1)
   1.431 ^ rebuffer6289/X (sg13g2_buf_1)
   ...
   7.241 ^ rebuffer6216/X (sg13g2_buf_1)
   7.904 ^ u_core.u_demod.u_mf_decim.pair_i[50]$_DFFE_PN0P_/D
  -1.334   slack (VIOLATED)

The same database held 29 ``sg13g2_sdfrbpq_2``. The stock step does not
apply ``DONT_USE_CELLS``, so the repair had sized scan flops up.

Two hooks followed. ``flow/repair_pre.tcl`` applies the don't-use list, and
``flow/repair_post.tcl`` removes rebuffer chains and repairs their paths
again by sizing alone. Removing every rebuffer that touched another one (65
cells) made the worst slack worse, -1.018 ns against -0.540 ns before,
because most of them were real repairs of the Farrow interpolator. Removing
only runs of eight or more single-fanout rebuffers kept those, and is what
the hook does now.

.. list-table::
   :header-rows: 1

   * - Run
     - Chain cells removed
     - Worst slack, ``func``, slow
     - Total negative slack
     - ``sg13g2_sdfrbpq_2``
   * - stock repair only
     - none
     - -1.334 ns
     - -18.5 ns
     - 29
   * - both hooks, every adjacent rebuffer
     - 65
     - -1.018 ns
     - -46.4 ns
     - 0
   * - both hooks, runs of eight or more
     - 84
     - -0.936 ns
     - -4.6 ns
     - 0

The remaining worst paths of those runs were logic depth in the RTL, not
placement: a carry chain of about 30 ``nand2``/``nand3`` levels from
``window_q`` to ``operand_q`` in the Farrow interpolator (7.6 ns), and the
select of ``product_search`` into the pair accumulator of the matched
filter (7.5 ns). Both modules changed before run 005.

Hold was repaired in the same step at ideal clocks: about 200
``sg13g2_dlygate4sd3_1`` on the SRAM address and data inputs, whose hold
slack had read down to -0.60 ns. The tree builder will move
those clocks, and the repair after the tree rechecks hold.
