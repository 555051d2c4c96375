017: trial of the functional ECO on release 1.0's routed chip
=============================================================

Release 1.1 changes the receiver's behaviour after tapeout preparation, so
the change goes in as a functional ECO on release 1.0's final database and
not through a new run of the flow. No tool computes a functional patch, so
we wrote one (`eco/eco.mk`):

- `eco/rtl.patch` is applied to a copy of `rtl/` in `build/eco/rtl`, which is
  synthesized with the flow's own settings.
- `eco/cone_patch.py` compares the release's synthesized netlist with the
  patched one, sink by sink (every input of a register, latch, clock gate,
  macro and pad, and every output port), by simulating every net's fan-in
  over 8,192 random settings of the registers and inputs, with `scan_en` and
  `test_mode` held at 0 as sign-off holds them. Registers are matched by
  name, and a register that synthesis kept under another name (a sign bit,
  say) by its next state. The gates of the changed cones are copied into the
  routed database as plain netlist edits (`make_instance`, `make_net`,
  `connect_pin`, `disconnect_pin`), except where a net of the routed netlist
  already carries the same function. Before it writes the edits, the script
  simulates the routed netlist against its own synthesized netlist (all
  21,256 sinks equal) and the edited routed netlist against the patched one
  (all sinks equal), and stops if either differs.
- `eco/apply.tcl` makes the edits on `6_final.odb`, sweeps the gates that no
  longer drive anything (walking back from the nets that lost a sink), places
  the new cells at the mean place of their neighbours and legalizes them
  with every other cell locked, joins each new flop to the nearest leaf of
  its clock branch and to the shortest scan chain on that leaf, routes again
  every net whose pins changed, repairs antennas and fills again.
- The flow's own ECO passes (`flow/eco.tcl`, the fifteen passes of release
  1.0) and its GDS steps then run in `build/eco/flow`.

The first proposal of the rule (run 016, rule B, the stay taken from
`entry_count == 16` with no new register) served as the trial patch. It is
not the rule that release 1.1 adopts, and this run decides only how the ECO
must be made.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - synthesis of the patched RTL
     - 1 min 12 s; the same netlist twice (`make eco-edits` gave the edits of
       the first trial byte for byte, the comment line aside)
   * - changed sinks
     - 36 of 21,256: `sweep_index[3:0]`, `base[31:16]`,
       `freq_pending[31:16]` of the carrier loop, as the RTL change implies
   * - patch
     - 261 cells added, 246 swept, 528 nets routed again
   * - detailed route of the edit
     - 1,105 violations after the first iteration, 0 after the fifth, no
       antenna violation
   * - setup at the slow corner after the edit
     - -3.833 ns, total -99.7 ns, 30 endpoints, all on the changed registers
   * - after the first setup pass of `flow/eco.tcl`
     - -1.702 ns, 27 endpoints, in repair_timing's own estimate; -2.860 ns
       at the next extraction
   * - after all fifteen passes (`make eco-route`, 2 h 2 min with the edit)
     - -2.669 ns at the slow corner at the last setup check; hold +0.029 ns
       at the fast corner, which the hold passes left (0 cells); no slew or
       capacitance miss; no clock pin over 140 ps at the typical corner

The worst path runs from `sweep_index[0]` through the release's index logic
into 25 copied gates and ends at `base[29]` at 12.88 ns against 9.05 ns
required::

    u_core.u_demod.u_carrier_loop.sweep_index[0]$_DFFE_PN0P_/Q   3.248
    _162891_/Y (o21ai_1, release)                                4.692
    eco_4/Y (nand2_2, fanout 13)                                 6.033
    eco_32/Y (nor2_1)                                            7.807
    eco_211/Y (nor2_1, fanout 6)                                12.574
    u_core.u_demod.u_carrier_loop.base[29]$_DFFE_PN0P_/D        12.884

The stay multiplexer sits in front of the whole offset arithmetic (the bin
multiple, the product with the step and its negation), so every gate behind
it is a new function and is copied from the patched netlist, as ABC mapped
it for area, unsized and placed only by its neighbours. The same arithmetic
in release 1.0 met timing after the flow's placement-driven repair. A cut
that moves the loads of the old index to a new one (`--cut` of
`eco/cone_patch.py`) does not help here: of the four bits of the old
`index_next`, only bit 0 exists as a net of the routed netlist, since ABC
merged the others into the gates behind them. The fix is in the RTL: the
adopted rule decides the stay a cycle before the sweep load and sets
`sweep_index` back by one bin, so that the unchanged arithmetic loads the
same bin (design review, cases E9 and E15).

A second trial patch added two flops (`drain_entry` and `sweep_stay` in
`rx_ctrl`). The script matched three registers that synthesis had kept under
other names (`low[16]` for `low[17]`, `phase_error[13]` and `[12]` for
`[11]`), made the two flops as `sg13g2_sdfrbpq_1`, and the edit joined both
to the clock leaf `clknet_4_5__leaf_u_pad_clk_chain1_net_regs` and to scan
chain 0, ahead of two flops of the BIST synchronizer. From this the chain
choice was changed to skip synchronizer stages and the first flops of
chains and to take the shortest chain on the leaf; that version has not run.
The second trial was stopped during its detailed route, to free the
machine, so its routing and timing were not seen.

The adopted rule
----------------

The first version of the adopted rule's patch (run 016, final rule) added
the registers `first_window` in `node_sync`, `drain_entry` and `short_stay`
in `rx_ctrl`, and made the stay a cycle ahead by setting `sweep_index` back
by one bin. Its edit was made in a scratch folder on release 1.0's database
with the scripts as committed here, and timed by the check step of
`flow/eco.tcl` (extraction, slow corner, `func`):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - changed sinks
     - 8: `sweep_index[3:0]`, the enable of the carrier loop's clock gate,
       `node_setting[1:0]` and `metric_clear` of `node_sync`
   * - registers
     - three new flops; three registers that synthesis kept under other
       names matched by their next state (among them `write_gray[3]` of
       the sample FIFO for `write_binary[3]`)
   * - self-checks
     - routed netlist equal to its synthesized netlist at all 21,256 sinks;
       edited routed netlist equal to the patched netlist at all 21,265
   * - patch
     - 191 cells added (3 of them flops), 13 swept, 430 nets routed again
   * - detailed route and antennas
     - 953 violations after the first iteration, 0 at the end; 2 antenna
       violations repaired, 0 left
   * - new flops
     - `first_window` on scan chain 1, `drain_entry` and `short_stay` on
       chain 0: chains of 793, 792 and six of 790 flops
   * - setup at the slow corner after the edit
     - -3.412 ns, total -8.250 ns, three endpoints, all in `node_sync`; the
       sweep path has no violation

The carrier loop's arithmetic is untouched, so the sweep meets timing. The
three misses all start at the `NODE_LIMIT` register and run through the new
first-window limit, `NODE_LIMIT` less a thirty-second, a subtraction of
about 30 copied gates, into the window compare::

    u_core.u_regfile.node_limit[5]$_DFFE_PN0P_/Q                 2.549
    eco_27/Y (a21oi_1, the subtraction)                          4.201
    eco_4/Y (xnor2_1, its last bit)                              7.583
    eco_139/Y (nor3_1, the compare)                             11.643
    u_core.u_decoder.u_node_sync.node_setting[1]$_DFFE_PN0P_/D  12.108

`NODE_LIMIT` changes only on a register write, but no timing exception is
taken for that. The patch was therefore changed: the register file now keeps
the first-window limit beside `NODE_LIMIT` (16 flops, reset to 0x0AA8 and
written with `NODE_LIMIT`, less its thirty-second), so that only a
multiplexer stands before the compare. With cases written by the model
under the rule (`python3 model/cases.py --rule F --out DIR`), all twelve
bench runs passed on that patched RTL, `phases` on its committed case among
them (sign-off bench step, run from a scratch configuration). Its edit, made
and timed as above:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - changed sinks and new flops
     - the same 8 sinks; 19 new flops (16 of the limit, `first_window`,
       `drain_entry`, `short_stay`)
   * - self-checks
     - equal at all 21,256 and 21,313 sinks
   * - patch
     - 265 cells added (19 of them flops), 13 swept, 543 nets routed again;
       detailed route and antennas clean
   * - setup at the slow corner after the edit, before any repair
     - -2.234 ns, total -5.316 ns, the same three endpoints
   * - after one setup pass of `flow/eco.tcl` (36 cells new or resized, 214
       nets routed again)
     - -0.358 ns, total -2.447 ns: `node_setting[1]` -0.36 ns,
       `metric_clear` -0.27 ns, and `low_a[11]` and `low_a[15]` of the NCO
       mixer at -0.23 ns, paths that release 1.0 met

The worst path now starts at the new `first_window` flop, a size-1 scan flop
whose output drives 28 pins with a slew of 1.9 ns (4.04 ns at its output),
and ends through size-1 gates with slews of 1.1 ns at `node_setting[1]`
(11.09 ns against 8.86 ns). It is the drive of unsized new cells, which the
flow's repair passes size and buffer. One setup pass brought the chip to
-0.358 ns; the other fourteen passes, the GDS and the sign-off were not run
on this edit. The
chain choice of that version (the shortest chain among the 40 nearest flops
of the branch) left the chains at 800, 799, 792 and five of 790 flops, since
the register file's flops lie on chains 0 and 1, against the target of
chains balanced within one flop. The edit now walks every chain back from
its last flop and puts each new flop ahead of the nearest flop of the same
clock root on the shortest chain. Made again with that version, the same
edit left the chains at five of 793 and three of 792 flops, routed clean
after one more antenna repair, and read -1.560 ns of setup at the slow
corner after the edit. The scan neighbours then lie farther away, on other
branches of the clock (a flop of the register file ahead of one of the
interpolator, say), and the scan inputs of eight of them missed hold by up
to 0.568 ns at the slow corner (`low_i[4]` of the filter's multiplier 3,
0.57 ns of clock skew against a short wire). The flow's hold passes mend
such paths with delay cells; they were not run on this edit.

`eco/frozen_except.py`, which writes the frozen table of the ECO's
sign-off from the swept cells, was seen to stop on a line it cannot parse,
a missing file and an empty list.

Sign-off of the first trial
---------------------------

The first trial's result went through the GDS steps in `build/eco/flow`
(final report, stream, seal ring, Activ and metal fill, the kit's top-metal
fill: 29.5 min, no error), and then through part of the ECO's own sign-off,
`signoff run signoff/muriqui_crx_eco.toml --only frozen,equiv,structure`::

    PASS  structure    7 of 7 items passed, 31 s
    FAIL  frozen       5 of 6 items passed, 104 s
            fail placement: 1 changes: place15246 (was 1071.84 910.98 MX, is 1071.36 910.98 MX)
            note: placement: frozen.except allows 246 changes
    FAIL  equiv        5 of 6 items passed, 120 s
            fail registers: 1 of 6325 registers' next states differ from the synthesised netlist: u_core.u_demod.u_carrier_loop.base[31]

Ports, pins, pin order and outline held. The one cell that moved is a
buffer that one of the flow's timing passes resized and legalized again
(design review, E12): the ECO's frozen table must also list the cells those
passes move, or the passes must lock them.

The equivalence failure is a fault of the edit. Simulated with uniform
random values, the ECO's final netlist read as the patched netlist at every
sink; with a quarter of the patterns uniform and the rest mostly 0, mostly 1
or almost always 0, it differed at `base[31]`. The edit had taken a routed
net as equal to a patched one on uniform values that never set the rare
case in which they differ (design review, E10). `eco/cone_patch.py` now
simulates 32,768 patterns of that mix; on the same trial patch it takes two
other nets and copies 263 cells instead of 261, and its self-check passes.
That edit was not made again, so the fix is not proved: a formal check of
the edits before they are written is still missing.

Not run or not seen
-------------------

- The flow's ECO passes ran on the first trial only, and the GDS steps
  (final report, stream, seal ring and fill) on its result; see the end of
  this record.
- No sign-off of the trial, no own scripts on it.
- The cut option was seen to stop on a bit with no routed net ("no routed
  net carries ...index_next[1]"); a cut that succeeds has not been tried.
- The self-checks were seen to fail. Before the scan inputs were held, the
  routed netlist differed from its synthesized netlist ("at 8 sinks, e.g.
  u_pad_bp_data_0/c2p", the scan outputs on `bp_data`). A copy of the script
  outside the repository that drops the last connection of its edit list
  stopped with "with the edits the routed netlist differs from the patched
  netlist at 1 sinks, e.g. ...sweep_index[3]$_DFFE_PN0P_/D (missing)".
