008: placement after the clear, BIST and idle-power changes
============================================================

Run 005f left the merged datapath clear as its worst path, driving the whole
datapath through 14 buffer levels, and the 64-bit BIST compare of the
survivor banks crossing the die. The RTL now has one kept clear register a
group and a registered mismatch bit a macro, and clock gates on the FIFO
entries, the register file, the receiver-state counters and BIST for the
idle-power budget (commit 2e42422). This run repeats `make place` and
`make place-timing` on that RTL from a clean checkout, as continuous
integration runs it.

The clear paths and the BIST compare left the list of worst paths (the
decoder's clear at +1.63 ns, the BIST fail flag at +3.8 ns). The worst paths
are now the matched filter's pair sums and multiplier halves::

   max_delay/setup group clk
   u_core.u_demod.u_mf_decim.pair_q[74]$_DFFE_PN0P_/D               6.61    6.60    0.01 (MET)
   u_core.u_demod.u_mf_decim.g_multiplier[1].high_q[16]$_DFF_PN0_/D 6.59    6.40    0.19 (MET)
   u_core.u_demod.u_mf_decim.pair_q[72]$_DFFE_PN0P_/D               6.57    6.28    0.29 (MET)
   u_core.u_demod.u_agc.agc_gain[13]$_DFFE_PN0P_/D                  6.57    6.20    0.37 (MET)

The path into `pair_q` is a 45-level adder of about 6.1 ns of logic, and the
Farrow interpolator's `low_q` to `interp_q` about 6.2 ns, both over the
5.5 ns that a stage is budgeted. They meet at placement with ideal clocks,
but the clock tree will take their margin. A pipeline stage in each is the
next RTL change, with the bit-exact model kept in step.

.. list-table::
   :header-rows: 1

   * - Figure
     - 005f
     - 007
   * - setup, `func` and `bist`, slow corner
     - +0.208 ns
     - +0.009 ns
   * - total negative slack
     - 0
     - 0
   * - hold (ideal clocks)
     - +0.013 ns
     - +0.001 ns
   * - setup, `shift` and `capture`
     - +21.88 ns
     - +21.96 ns
   * - die, utilization
     - 2,304 um, 51.9%
     - 2,306 um, 52.0%
   * - design area
     - 1,332,390 um2
     - 1,336,467 um2

Not checked here: clocks are ideal and parasitics are placement estimates.
The placed picture in `runs/placed.png` is this run.
