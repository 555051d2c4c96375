020: the ECO's joins to the routed chip, after run 019's sign-off
================================================================

Run 019's whole ECO sign-off
----------------------------

The whole `signoff run signoff/muriqui_crx_eco.toml --record` of run 019
(`build/signoff/eco`) was started after its GDS. Its log was read while it
ran; the machine it ran on was then replaced, and its `report.json`, its
last steps and `make eco-own-signoff` were lost with it. What was read:

.. list-table::
   :header-rows: 1

   * - Steps
     - Result
   * - lock, design, size, structure, bench (17 of 17), antenna, placement,
       equiv, crossings, grid, parasitics, corners, frozen, coverage,
       clocks, exceptions, constrained, sdc, macros, routing, gatesim (24
       of 24), power, rtl, ir, lvs (22 of 22)
     - pass
   * - electrical
     - fail, 21 of 37 items: the slew on `A_BIST_ADDR[5]` of `u_surv2` and
       `u_surv3` reads 0.628 ns against 0.5952 ns at the slow corner in
       every mode; the clock leaf
       `clkbuf_4_0__f_u_core.u_regfile.u_gate_config.u_cell_chain1_net`
       drives 12 loads against the Liberty fanout limit of 8, after the
       edit had put new flops of the first-window limit on it
   * - slack
     - fail, 82 of 84 items: setup -0.138 ns at the slow corner in `func`
       and `bist`, one endpoint, from `request_data[5]` of the SPI slave
       through the subtraction into `node_limit_first[14]`; hold passes
   * - drc, mutants, goals, record; our own scripts
     - not read before the machine was replaced

The `record` step had written the ECO's rows of `runs/signoff.csv`
(setup -0.138 ns, hold +0.064 ns, power 51.035 mW, 101,197 cells after
synthesis, `bench_relock_ms` 0.219); they are committed with this record
as that run wrote them. The setup miss at sign-off is smaller than the
last pass check of run 019 (-0.422 ns): the pass checks time with the
flow's own extraction of each pass, sign-off with its own.

Release 1.0 rebuilt
-------------------

On the new machine `make gds` rebuilt release 1.0's database from the
committed files: synthesis started at 11:35 UTC and the GDS was written at
13:03, on 8 threads, 88 minutes in all (6 h 3 min for `make signoff` on
the release run's machine, sign-off included).

What changed for the ECO
------------------------

Each change answers one cause named in run 019 or one miss of its sign-off.

- `eco/rtl.patch`: the first-window limit is no longer written from the SPI
  request through the subtraction. A flop `limit_load` of the register
  file marks the write of `NODE_LIMIT`, keeps the configuration clock gate
  open for one more cycle, and in that cycle `node_limit_first` is loaded
  with `node_limit` less a thirty-second. The subtraction now lies between
  two registers of one clock and off the crossing's `set_max_delay`. The
  limit follows a write of `NODE_LIMIT` one cycle later, which no pin
  shows. Reason: the setup miss of run 019's sign-off (slack, above).
- `eco/apply.tcl`, placement: a new flop's clock, reset and scan pins no
  longer count towards its start place. In run 019 the first clock leaf
  and the one reset net that the edit had given every new flop pulled all
  19 towards one buffer.
- `eco/apply.tcl`, clock and reset: each new flop takes, after placement,
  the nearest clock leaf of its branch and the nearest routed net of its
  reset that have fewer than 8 loads (the Liberty fanout limit), from the
  lists that `eco/cone_patch.py` now writes for both. Reason: the fanout
  miss of the electrical step, and the 25 loads of `net14332` in run 019.
- `eco/apply.tcl`, buffered copies: an input of a new gate that the edit
  joined to a signal with a buffer tree takes the net of that tree nearest
  to it with fewer than 8 loads (non-inverting `buf` cells only). Reason:
  the `buf_1` chains that the first pass of run 019 put ahead of the NCO
  mixer's paths behind `clear_demod`.
- `eco/apply.tcl`, scan: among the flops of the shortest chains, the scan
  neighbour is one on the new flop's own clock leaf where there is one,
  else the nearest, so that fewer joins cross clock branches.

The apply on the rebuilt database
---------------------------------

`make eco-apply` from release 1.0's rebuilt `6_final.odb`:

- the cone proof found one counterexample in its first round and then
  proved the 87 sinks of the 29 edited registers, clock gates and new
  flops; 9 pins rewired, 279 cells added (20 flops, one more than run 019:
  `limit_load`), 13 swept, as in run 019;
- legalization placed all 279 new cells (average displacement 0.1 um, the
  largest 102 um);
- 7 inputs of new gates moved to a nearer buffered copy;
- the 16 flops of the first-window limit spread over six leaves of the
  configuration clock branch (clknet_4_0, 4_1, 4_3, 4_5, 4_7, 4_12), none
  over 8 loads; every new flop's reset net has 8 loads or fewer;
- 576 nets routed again.

The apply took 21 minutes (16:44 to 17:05 UTC). Its detailed route ended
with 0 violations and `check_antennas` found 0 net and 0 pin violations,
so no antenna round ran. No timing was read on this database.

Not done in this run
--------------------

- The fifteen ECO passes, the GDS, the whole ECO sign-off and our own
  scripts on the ECO were not run on this apply: the session's time ran
  out after the rebuild of release 1.0. Release 1.1 is not signed off.
- The slew on `A_BIST_ADDR[5]` of `u_surv2` and `u_surv3` has no change
  aimed at it: its cause in the ECO's database was not found, since the
  database was lost with the machine. The next run reads the net's
  driver, wire and loads on the passes' database against release 1.0's.
- Of the RTL steps on the patched RTL with `limit_load`, only lock, design
  and bench ran (`signoff run signoff/muriqui_crx_eco.toml --only
  lock,design,bench`): 17 of 17 bench items in 36 s, `bench_relock_ms`
  0.219, as in run 019. Coverage and mutants were not run again.
