# Muriqui-CRX

Muriqui-CRX is a spacecraft uplink command receiver in IHP SG13G2. It takes
12-bit I and Q samples from an external ADC at 40 MS/s, demodulates filtered
OQPSK at up to 5 Msym/s, decodes the K=7 rate-1/2 convolutional code, finds
frames by their 32-bit marker and delivers every frame whose CRC passes on
one of four virtual channels through an 8-bit byte port with a forwarded
35 MHz strobe. An SPI slave gives access to configuration and status. The
chip is flat: 80 pads around one core with ten SRAM macros, at 140 MHz.

![Routed chip](runs/routed-1.1.png)

The picture shows release 1.1's routed chip, drawn from run 022's GDS,
whose layout digest the release run's equals: pad ring, the four survivor
banks in the south-west, the six 256 x 32 buffers and queues along the east
edge, and the standard cells, decap cells and fill between them.
`runs/routed.png` is release 1.0's (run 015), `runs/placed.png` the placed
chip of run 008.

## Status

Release 1.1 is commit 702d12d: release 1.0's chip with a functional ECO on
its routed database. The chip is **not signed off**: one sign-off check,
the mutants, stays open and listed, as in release 1.0.

The release run: a clean clone of commit 702d12d, with an empty build
folder and the locked limits beside it, ran `make signoff` on 2026-12-23
from 07:57 to 11:50 UTC, 3 hours 53 minutes, on a machine of 15 cores (AMD
EPYC, 47 GB), as the targets `make gds`, `make eco-route`, `make eco-gds`
and `make signoff` in a row (`runs/release-1.1.rst`, with every stage's
times). Sign-off gave `SIGNOFF OPEN muriqui_crx_eco (not signed off): 30
passed; open: mutants`, with `lock` passing and `record` passing on all 17
figures against run 022's, and our own scripts gave `ECO OWN SIGNOFF PASS`
on all eight:

    XCHECK PASS: 0 of 26 control outputs unknown over 2424 cycles after reset
    CLOCK TREE PASS: max insertion 3.170 ns (limit 3.5), register skew 1.414 ns over 6079 registers
    EM PASS: worst ratio 0.625 of 60% of the LEF DC limit at 1.25 times the workload current
    IDLE POWER PASS: idle 13.5% of full load (limit 15%), 6.408 of 47.556 mW
    SCAN SHIFT PASS: 8 of 8 chains flushed over 1604 shifts (6_final.v)
    BIST NETLIST PASS: bench run test=bist passes, ends at 3.057 ms (6_final.v)
    GATE PROBES PASS: bist 56 gates,workload 56 gates,relock 56 gates probed, every run passes
    FLOORPLAN CHECK PASS

`make signoff` exited with status 0: the sign-off command ends with success
on an open verdict, so the exit status alone does not mean signed off. The
release run rebuilt release 1.0's netlists and layout digest as its release
record gives them, and the ECO's final netlist, final database and layout
digest as run 022 gave them; every ECO pass read what run 022's did.

What changed since release 1.0 (commit 0c89ed5):

- The re-acquisition rule. After the drain, the first burst stays in the
  bin that last held lock (rule F), decided on the model (run 016: 59 to 82
  frames of 96 at the weakest signal on the seeds that chose it, 48 to 94
  on fresh seeds), reviewed (document Design review, section
  Re-acquisition rule) and stated in the specification (Receiver states and
  search). Its RTL patch is `eco/rtl.patch`, beside the frozen `rtl/`.
- The first-window limit is loaded over the two cycles after a
  `NODE_LIMIT` write, low byte and borrow first (run 022), since in one
  cycle it missed setup by 0.383 ns (run 021).
- The ECO (`eco/`, runs 017, 019 to 022): the edit adds 310 cells (30
  flops) and sweeps 13, every edited cone proved against the patched
  netlist; new flops joined to the scan chains as one run a chain (eight
  chains of 794); 21 passes, the last five judged on the extracted wires.
  Sign-off's frozen check finds release 1.0's cells unmoved: 369 cells
  added, 13 removed, 767 nets rerouted.
- The bench: twelve runs, with a `search` run that wraps past the last bin,
  the sweep at 15 and 0 bins, `AGC_GAIN`, `agc[4:0]`, the overflow flag, a
  decoder latency sweep and `weak_relock` (three carrier gaps at the
  weakest signal, `bench_relock_ms` 0.219 against the goal of 0.410)
  (`eco/bench.patch`, runs 018 and 019). In the release run the twelve
  runs took 32.0 s of processor time together (sign-off's
  `rtl_simulation_s`), under the 40 s that the sign-off tool asks for.
- Hand-off views of release 1.1 (`make views-1.1`) and one power page
  (`doc/power.rst`) at release 1.1's figures.

What stays open:

- Mutants 25 of 30 against 26, in release 1.0, in release 1.1's runs and in
  its release run. The row in `signoff/pending` is a `tool:` row: the
  command's proofs for four survivors end without a verdict within their
  CPU limits. Our clock gate probes (`make gate-probes`) catch the
  demodulator gate held open in a pause, and three survivors change
  nothing at the pins; the traceback gate on the inverted clock (survivor
  24) moves bytes by a strobe period and is a real survivor that no check
  of ours catches.
- The bench's processor time: 32.0 s in the release run's sign-off and
  33.1 s in run 022's, but 49.1 s when run 022 ran the bench beside the ECO
  passes on a loaded machine; the figure depends on the machine's load and
  has no margin for a slower one.
- The views' read-back times release 1.1 with the kit's cell Liberty
  (0.1.4), on which the worst `func` setup at the slow corner reads
  -0.110 ns (9 endpoints behind `rx_ctrl.clear_demod`), against +0.071 ns
  with the platform's 0.1.3 that sign-off and the ECO's passes read. The
  views' timing models are built from 0.1.4 (section Hand-off views).
- Setup (+0.071 ns) and hold (+0.050 ns) margins are thin.

Release 1.0 (commit 0c89ed5) stands beside it, with the same verdict: its
release run, a clean clone with an empty build folder, ran what is now
`make signoff-1.0` on 2026-12-21 in 6 hours 3 minutes
(`runs/release-1.0.rst`), gave `SIGNOFF OPEN muriqui_crx (not signed off):
29 passed; open: mutants` with `record` passing on all 18 figures against
run 015's, and `OWN SIGNOFF PASS` on all eight of our scripts. Its figures
are run 015's, which its release run reproduced: synthesized netlist by
checksum, the ECO's first pass, the views' read-back line for line, the
sign-off figures and our own scripts' figures. Release 1.1's release run
rebuilt release 1.0's part again with the same checksums and layout digest.
Run 015 and the runs before it are described in their records and in the
document Own sign-off scripts (`doc/signoff_scripts.rst`).

### RTL freeze

The RTL was frozen at commit 2e42422 (`rtl/`, `design.json`), with
`MF_MULTS` = 5, and so is the outline: a square die of 2,306 um, the
die-area goal of the limits. The scan-inserted netlist has 803,200 um2 of
standard cells (711,435 um2 before scan and 91,765 um2 for 6,322 scan
flops) and 498,888 um2 of SRAMs, 52.0% of the core. One RTL change was made
after the freeze, with the idle-power report of run 013 as its reason: the
reset value of `SEARCH_OFF` went from 96 to 160 units (commit 28e6130,
with its bench check and specification).

### Targets

Release 1.0's figures are run 015's, which its release run reproduced;
release 1.1's are its release run's (2026-12-23, `runs/release-1.1.rst`),
named "release run 1.1" below, with our own scripts run by its `make
signoff` and the rest run on its database and sign-off folder after it.

| Target | Limit | Release 1.0 | Release 1.1 | Source |
|---|---|---|---|---|
| setup, every mode and corner, extracted | >= 0 | +0.124 ns at the slow corner, input `bp_ready` | +0.071 ns at the slow corner, `rx_ctrl.clear_demod` into the NCO mixer; `bp_ready` +0.125 ns | run 015; release run 1.1, `signoff run` (slack) |
| hold, every mode and corner, extracted | >= 0 | +0.062 ns at the fast corner; ports at least +0.140 ns | +0.050 ns at the fast corner; ports at least +0.140 ns (`bp_sof`) | run 015; release run 1.1 (slack), `make port-margins` |
| slew and capacitance | Liberty's limits | met, 37 of 37 items | met, 37 of 37 items | run 015; release run 1.1 (electrical) |
| clock-pin slew at the typical corner | <= 150 ps | 98.0 ps | 98.0 ps | run 015; release run 1.1 (clocks) |
| port registers of `clk` near the mean arrival | within 0.5 ns | 0.417 ns at the slow corner | 0.423 ns at the slow corner, met at every corner | run 015; release run 1.1 (clocks) |
| clock insertion delay | <= 3.5 ns from the pad | 3.169 ns | 3.170 ns | run 015; release run 1.1, `make clock-tree` |
| clock trunk | Metal4 and above, double width and spacing | met: wire below Metal4 only within a routing cell of the pins | met: double width and spacing on every trunk net, wire below Metal4 only at the pins | run 015; release run 1.1, `make clock-tree` |
| sustained throughput (`bench_cycles_per_bit`) | <= 28.00 clk cycles a bit | 28.00 | 28.00 | run 015; release run 1.1 (goals) |
| relock at the weakest signal (`bench_relock_ms`, release 1.1's goal) | <= 0.410 ms, one burst | (no such run) | 0.219 ms | release run 1.1 (goals) |
| die area | <= 5,317,636 um2 | 5,317,636 um2 (2,306 um square) | the same | run 015; release run 1.1 (goals) |
| bench on the RTL | all pass, all runs under 40 s together | 16 of 16 items, eleven runs | 17 of 17 items, twelve runs, 32.0 s of processor time | run 015; release run 1.1 (bench) |
| gate simulation, synthesized and final netlists | all pass | 22 of 22 | 24 of 24 | run 015; release run 1.1 (gatesim) |
| coverage | 90% of lines and branches | 98.7% of lines, 98.1% of branches | 99.2% of lines, 98.8% of branches | run 015; release run 1.1 (coverage) |
| mutants | 26 of 30, 14 of 20 in control logic | 25 of 30 (open), the five survivors of `signoff/pending` | 25 of 30 (open), the same survivors | run 015; release run 1.1 (mutants), signoff/pending |
| equivalence, final against synthesized, and RTL | proved | passed | passed, against the patched RTL | run 015; release run 1.1 (equiv, rtl) |
| release 1.0 frozen under the ECO | ports, pins, outline and placement unchanged | - | passed: 369 cells added, 13 removed, 0 moved, 767 nets rerouted | release run 1.1 (frozen, goals) |
| clock-domain crossings | every crossing listed and checked | every item passes | every item passes | run 015; release run 1.1 (crossings) |
| static IR drop | <= 1.6% at the workload's power | 0.39% (4.67 mV) | 0.39% (4.67 mV) | run 015; release run 1.1 (ir) |
| supply electromigration | < 60% of the LEF's DC limit at 1.25 x peak | 0.624 of the 60% share | 0.625 of the 60% share | run 015; release run 1.1, `make em` |
| workload power | figure | 50.94 mW (standard cells 47.48, clock 15.50) | 51.01 mW (standard cells 47.56, clock 15.52) | run 015; release run 1.1 (power) |
| idle power in carrier search | <= 15% of full load | 13.4% (6.385 of 47.480 mW) | 13.5% (6.408 of 47.556 mW) | run 015; release run 1.1, `make idle-power` |
| DRC | none | none | none | run 015; release run 1.1 (drc) |
| LVS | matches | matches, 22 of 22, with the decap cells | matches, 22 of 22 | run 015; release run 1.1 (lvs) |
| memory BIST on the final netlist | passes | passes, ends at 2.707 ms | passes, ends at 3.057 ms | release runs of 1.0 and 1.1, `make bist-netlist` |
| scan | 8 chains, balanced within one flop, flushed on the final netlist | 791, 791 and six of 790 flops; all flushed | eight of 794 flops; all flushed over 1,604 shifts | run 015; release run 1.1, `make scan-shift` |
| control outputs known after reset (Icarus, four-state) | none unknown | 0 of 26 unknown | 0 of 26 unknown | run 015; release run 1.1, `make xcheck` |
| clock gates on the RTL (own probes) | no gated clock without its clock; demodulator stopped in a pause | 56 gates probed, all pass | 56 gates probed on the patched RTL, all pass | run 015; release run 1.1, `make gate-probes` |
| hand-off views | each read back by its tool | all read back (`runs/015-views-readback.txt`) | all read back (`runs/release-1.1-views-readback.txt`) | run 015 and release 1.0's release run, `make views`; release run 1.1, `make views-1.1` |
| cells against the estimate | about 32,000, `MF_MULTS` 5 to 8 | 49,227 logic cells at `MF_MULTS` = 5 | 49,076 logic cells | run 015; release run 1.1 (size), runs/mf_mults.rst |
| floorplan | frozen outline, rule's utilization against 52% | 2,306 um, 52.0% | the same outline; 8 chains of 794 | run 015; release run 1.1, `make check-floorplan` |

The chip is one flat level, so no separate flat-timing script is needed.
The worst setup and hold path of each mode and corner stand in
`runs/015-worst-paths.tsv` for release 1.0 and `runs/022-worst-paths.tsv`
for release 1.1, which the release run's `make worst-paths
SIGNOFF_FULL=build/signoff/eco` equals line for line; `runs/signoff.csv`
holds both sign-offs' main figures as `signoff run --record` wrote them.

## Hand-off views

`make views-1.1` builds release 1.1's views from the ECO's final database
(`build/eco/flow/results`) and its sign-off configuration into
`build/views-1.1` (never committed), and reads each back once with the tool
that consumes it (`build/views-1.1/readback.txt`, written by
`scripts/views/readback.py`). After release 1.1's release run it built
them in 2 minutes 39 seconds, and the read-back is
`runs/release-1.1-views-readback.txt`. `make pinout-1.1` holds the ECO's
pad table to `doc/pinout.rst`: it passed there, 1,092 lines equal, with
eight chains of 794 flops. `make views` builds release 1.0's views into
`build/views` in the same way; in release 1.0's release run it built them
from a clean checkout in 6 minutes 31 seconds, and its read-back equals
run 015's (`runs/015-views-readback.txt`) line for line.

The views and what their read-back showed, release 1.1 first and release
1.0 where it differs:

| View | File | Read back by | What it showed |
|---|---|---|---|
| GDS with seal ring and fill, as sign-off read it | `muriqui_crx.gds` | KLayout | top cell `muriqui_crx`, 2306.000 x 2306.000 um, 57 layers drawn, 318 cells, 80 bond pad openings on TopMetal2 (both releases) |
| LEF abstract, bond pads as pins | `muriqui_crx.lef` | OpenROAD `read_lef` | 64 pins, equal to the ports of the netlist with supply pins (the 60 signal ports and `VDD`, `VSS`, `IOVDD`, `IOVSS`), 80 pin shapes on TopMetal2, 11,821 obstructions (release 1.0: 11,815), none over a pin |
| Liberty model, slow, typical and fast, one corner a session, from an SDC without `set_driving_cell` | `lib/muriqui_crx.CORNER.lib` | OpenSTA `read_liberty` | `clk` to `bp_data[0]` at 5 pF: 5.926, 3.574 and 2.410 ns (release 1.0: 5.925, 3.572 and 2.408); two warnings each: `bp_strobe`'s timing groups relate to `bp_strobe` itself, the forwarded clock, and OpenSTA drops them |
| netlist without supply pins | `muriqui_crx.v` | OpenSTA `link_design` | 60,169 instances (release 1.0: 59,799), 60 ports; the bond pad, which has no Liberty view, is a black box |
| netlist with supply pins | `muriqui_crx.pg.v` | Yosys `hierarchy -check` | 128,739 cells, those of the plain netlist and 68,570 decap cells (release 1.0: 128,779 and 68,980); every supply pin a port of its cell's LEF |
| SPEF, slow, typical and fast | `spef/muriqui_crx.CORNER.spef` | OpenSTA `read_spef` | 60 drivers unannotated (pad nets without wires); `func` worst setup and hold: slow -0.110 and +0.174 ns, typical +2.709 and +0.078 ns, fast +4.176 and +0.018 ns (release 1.0: slow +0.072 and +0.209, typical +2.749 and +0.098, fast +4.179 and +0.029); capacitance 1.12, 1.00 and 0.88 times the typical |
| SDC of `func`, `bist`, `shift` and `capture`, as the views were timed | `sdc/muriqui_crx.MODE.sdc` | OpenSTA `read_sdc` | `func` and `bist`: clocks `adc_clk`, `bp_strobe`, `clk`, `spi_sclk`, and ten warnings for `set_max_delay` to the SRAMs' `A_BIST_EN`, which has no timing arc in their Liberty; `shift` and `capture`: clock `clk` |

The read-back's slacks come from the timer reading the views as they
stand, with the kit's cell Liberty (0.1.4); they are not sign-off figures,
which stand in the Targets table and come from the platform's copy (0.1.3).
On release 1.1 the two differ in sign: the slow corner's `func` setup
reads -0.110 ns on 0.1.4 at 9 endpoints behind `rx_ctrl.clear_demod`,
through a long fanout buffer chain into the NCO mixer, where sign-off reads
+0.071 ns. The Liberty models of the views are written from 0.1.4, so a
user timing the chip with them sees that miss. This is listed open (Status)
and was left as it stands: the released database is not changed after its
release run.

SRAM views: no corner's SRAM view is typical-only. The kit gives both
macros Liberty at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
corner, each with its own timing and power tables; the fast view is at
-55 C, colder than the -40 C of the cells and pads. SRAM power figures are
still estimates, since the power analysis weighs the macros' states by
signal probabilities rather than the simulated accesses (document Power,
section SRAM model).

## Building

    make test            # lock, design rules, bench, coverage and mutants on the RTL (signoff)
    make synth floorplan place
    make place-timing    # slow-corner timing of the placed chip, one report a mode
    make cts grt route eco gds   # scan, clock tree, route, ECO and the GDS with seal ring and fill
    make signoff         # release 1.1 from a clean checkout: release 1.0's GDS, the ECO, its signoff run, then our own scripts on it
    make signoff-1.0     # release 1.0's GDS, its whole signoff run, then our own scripts on it
    make own-signoff     # our own scripts alone: xcheck clock-tree em idle-power scan-shift bist-netlist gate-probes check-floorplan
    make eco-apply eco-route eco-gds   # release 1.1: the edit on release 1.0's 6_final.odb, the 21 ECO passes, the GDS
    make eco-signoff     # release 1.1's signoff run (signoff/muriqui_crx_eco.toml); ECO_SIGNOFF_FLAGS=--record renews its figures
    make eco-own-signoff # our own scripts on release 1.1's files
    make gate-probes     # the bench on the RTL with a probe on every clock gate (own check)
    make views           # release 1.0's hand-off views in build/views: GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, each read back
    make views-1.1       # the same views of release 1.1's ECO database in build/views-1.1
    make pinout          # doc/pinout.rst from the final database
    make pinout-1.1      # release 1.1's pad table, held to doc/pinout.rst
    make rail-report RUN=nnn   # runs/nnn-power.rst: supply figures of a run from its sign-off folder
    make rail-report-1.1 RUN=release-1.1   # the same page from release 1.1's sign-off folder and ECO database
    make clock-power     # workload clock power of release 1.1 by gated branch (run 023)
    make gds-digest      # checksum of the final GDS without its write time; AGAINST=other.gds adds an XOR of every layer
    make port-margins    # setup and hold margin of every functional port (doc/integration.rst)
    make early           # constraints and taps on the placed database (signoff --early)
    make check-floorplan # floorplan and scan targets against the placed database
    make cases           # regenerate tests/cases from the reference model
    make ci              # what continuous integration runs

Continuous integration runs `.ci/run`, which calls `make ci`. The whole
`make signoff` takes four to six hours on 15 cores, depending on the
machine. In run 015: 6 minutes for the tree, 16 for global routing with
its hold passes, 27 for detailed routing, 73 for the fifteen ECO passes,
26 for the GDS with our metal fill and 53 for the sign-off run on 10 jobs;
our own scripts then take about 25 minutes more. Release 1.0's release
run, on a machine of 2.0 GHz cores, took 3 hours 52 minutes from synthesis
to the GDS (detailed routing 49 minutes, the ECO 111), 92 minutes for the
sign-off run on 8 jobs and 39 minutes for our own scripts: 6 hours
3 minutes in all. Release 1.1's release run, on a 15-core machine at
2.45 GHz: 92 minutes for release 1.0's GDS (detailed routing 18, its ECO
43), 72 for the ECO's apply and 21 passes, 14 for its GDS, 32 for the
sign-off run on 8 jobs and 23 for our own scripts: 3 hours 53 minutes.
Our own scripts are described in `doc/signoff_scripts.rst`.

## Tools

| Tool | Used for |
|---|---|
| `signoff` (installed on the machine) | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` | synthesis, floorplan, placement, clock tree, routing, ECO |
| Verilator 5 | the top-level bench (through `signoff`), scan shift, BIST and idle-power simulations of the netlist |
| Icarus Verilog | four-state reset simulation |
| KLayout and its Python module | seal ring, fill, GDS, layout pictures |
| Python 3 with NumPy | reference model, stimulus, own checks |
| IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`) | cells, SRAMs, pads, DRC rules, seal ring and metal fill scripts |

## Documents

- `doc/specification.rst`: the specification with clocks, resets, signal
  format, receiver states, decoder and framer rules.
- `doc/interface.rst`: pins, byte port, SPI, registers and the outcome where
  requests meet.
- `doc/demodulator.rst`, `doc/decoder.rst`, `doc/framer.rst`: unit details.
- `doc/floorplan.rst`, `doc/budgets.rst`: floorplan, grid, clocks and the
  derived budgets.
- `doc/verification.rst`: the bench's runs, coverage and mutants.
- `doc/power.rst`: power per rail, static drop maps, electromigration and
  idle power, with the workloads behind them, at release 1.1's figures
  with release 1.0's beside them; `runs/release-1.1-power.rst` holds the
  release run's full tables (`make rail-report-1.1`), `runs/015-power.rst`
  run 015's (`make rail-report`).
- `doc/integration.rst`: supplies, decoupling and the resonance estimate,
  clocks, resets, host timing, test access and what is open.
- `doc/pinout.rst`: the 80 pads for the board, generated from the final
  database (`make pinout`).
- `doc/signoff_scripts.rst`: our own sign-off scripts and their methods.
- `doc/design_review.rst`: the review table.
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that
  decided something.
