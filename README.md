# Muriqui-CRX

Muriqui-CRX is a spacecraft uplink command receiver in IHP SG13G2. It takes
12-bit I and Q samples from an external ADC at 40 MS/s, demodulates filtered
OQPSK at up to 5 Msym/s, decodes the K=7 rate-1/2 convolutional code, finds
frames by their 32-bit marker and delivers every frame whose CRC passes on
one of four virtual channels through an 8-bit byte port with a forwarded
35 MHz strobe. An SPI slave gives access to configuration and status. The
chip is flat: 80 pads around one core with ten SRAM macros, at 140 MHz.

![Routed chip](runs/routed.png)

The picture shows the routed chip of run 015: pad ring, the four survivor
banks in the south-west, the six 256 x 32 buffers and queues along the east
edge, and the standard cells, decap cells and fill between them.
`runs/placed.png` is the placed chip of run 008.

## Status

Release 1.0 is commit 0c89ed5. The chip is **not signed off**: one
sign-off check, the mutants, stays open and listed after five runs, the
release run among them.

The release run: a clean clone of commit 0c89ed5, with an empty build
folder, ran `make signoff` on 2026-12-21 in 6 hours 3 minutes
(`runs/release-1.0.rst`; stage times under Building). Sign-off gave
`SIGNOFF OPEN muriqui_crx (not signed off): 29 passed; open: mutants`,
with `record` passing on all 18 figures against run 015's, and our own
scripts gave `OWN SIGNOFF PASS` on all eight. `make signoff` exited with
status 0: the sign-off command ends with success on an open verdict, so
the exit status alone does not mean signed off.

The figures in this README were made on run 015's database. The release
run's flow inputs are the bytes of run 015, and it reproduced run 015
wherever the two were compared: the synthesized netlist by checksum, the
84 cells new or resized in the ECO's first pass, the hand-off views'
read-back line for line, the sign-off figures as the `record` check
compared them, and our own scripts' figures that run 015's record gives
(insertion 3.169 ns, electromigration 0.624, idle power 13.4%).

What stays open:

- mutants 25 of 30 against 26 (runs 012 to 015, the release run and run
  018 with the new bench). The
  row in `signoff/pending` is a `tool:` row: the command's proofs for four
  survivors end without a verdict within their CPU limits. Our clock gate
  probes (`make gate-probes`) catch the demodulator gate held open in a
  pause, and three survivors change nothing at the pins; the traceback gate
  on the inverted clock moves bytes by a strobe period and is a real
  survivor that no check of ours catches.

Release 1.1 is in progress and **not released**. Its ECO database of run
022 passes every sign-off check but the mutants, which stay open as in
release 1.0; no clean-checkout release run of it exists yet. What stands
since release 1.0, on the same chip:

- Tests on the frozen RTL (document Verification, sections Runs and Not
  covered): a `search` run with the carrier late in the sweep, where the
  search passes nine bursts and pauses, wraps past the last bin and locks
  within the specification's bound; the sweep order at `CARRIER_FREQ` with
  15 bins and with 0 bins; `AGC_GAIN` and `agc[4:0]` against the model; the
  FIFO overflow flag; a decoder latency sweep that catches a traceback
  mutant the shorter cases had lost. Timed quietly in the same minutes, the
  twelve runs take 51.9 s of processor time against 75.6 s for the eleven
  before, still over the 40 s the sign-off tool asks for (run 018).
- A re-acquisition rule for the return to search from the drain, decided on
  the model (run 016: 59 to 82 frames of 96 at the weakest signal on the
  seeds that chose it, 48 to 94 on fresh seeds), reviewed (document Design
  review, section Re-acquisition rule) and stated in the specification
  (Receiver states and search) for release 1.1. Its RTL patch is
  `eco/rtl.patch`, beside the frozen `rtl/`.
- Release 1.1's bench (`eco/bench.patch`, cases from `model/cases.py
  --rule F`): twelve runs, with `weak_relock` in place of `noise`, the same
  signal with three carrier gaps, which prints the relock time. On the
  patched RTL the sign-off steps lock, design, bench, coverage and mutants
  gave 17 of 17 bench items, 99.2% of lines and 98.8% of branches, mutants
  25 of 30 with the same survivors as release 1.0, and `bench_relock_ms`
  0.219 against the goal of one burst, 0.410 ms (run 019). The same run on
  release 1.0's RTL with the next-bin rule's case delivers 9 frames against
  10 and never holds lock after the third return.
- The ECO (`eco/`, runs 017, 019 to 022): the edit adds 310 cells (30
  flops) and sweeps 13, and every edited cone is proved against the patched
  netlist before the edit is written. Run 022 (files of commit 4e59bbf,
  `runs/022-two-cycle-limit-and-final-passes.rst`, picture
  `runs/routed-1.1.png`, worst paths `runs/022-worst-paths.tsv`) loaded the
  first-window limit over two cycles, joined each scan chain's new flops as
  one run with repeaters at its long ends, and ended the ECO passes with
  five passes that judge every repair on the extracted wires. The ECO's
  whole sign-off with `--record` gave `SIGNOFF OPEN muriqui_crx_eco (not
  signed off): 29 passed; open: mutants`, the verdict of release 1.0:
  setup +0.071 ns, hold +0.050 ns, electrical 37 of 37, frozen (no release
  cell moved; 369 cells added, 13 removed, 767 nets rerouted), equiv, DRC,
  LVS, IR (4.67 mV), power (51.011 mW), gatesim 24 of 24, bench 17 of 17
  and the goals pass; mutants stay 25 of 30 with the release's survivors
  under their `tool:` row. All eight of our own scripts pass on the ECO
  (insertion 3.170 ns, electromigration 0.625, idle power 13.5%, 8 chains
  of 794 flops flushed over 1,604 shifts, BIST on the final netlist, gate
  probes, floorplan, four-state reset).
  Release 1.1 is **not released and not signed off**: the mutants stay
  open as in release 1.0, and the clean-checkout `make signoff` that the
  release asks for (release 1.0's database, the ECO, its sign-off and our
  own scripts in one run) has not been run; run 022 used release 1.0's
  database as rebuilt in run 021 and kept its first sixteen passes when the
  final five were added (`ECO_RESUME=17`).
- One power page for the hand-off (`doc/power.rst`), the mutants row restated,
  and a layout digest that leaves out the GDS write time (`make gds-digest`).

Run 015 took run 014's placed database (RTL of commit 28e6130) from the
clock-tree stage to a GDS with seal ring, our own metal fill and decap
cells, with the flow of commits cc0a84c and 16d5634, and ran the whole
`signoff run --record` in every mode at every corner (`runs/signoff.csv`,
`runs/015-trunk-guides-and-stitch.rst`). Every check but the mutants
passes there, DRC, LVS, setup (+0.124 ns), hold (+0.062 ns), slew and
capacitance, crossings, the clocks, IR drop and power among them. Every
one of our own scripts passes on run 015: the clock tree with 3.169 ns of
insertion and no trunk wire below Metal4 away from the pins,
electromigration at 0.624 of the 60% share, and idle power at 13.4% of
full load. Their rules and the reasons are in the document Own sign-off
scripts (`doc/signoff_scripts.rst`).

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

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup, every mode and corner, extracted | >= 0 | met: +0.124 ns at the slow corner, input `bp_ready` (run 014: +0.196 ns) | run 015, `signoff run` (slack) |
| hold, every mode and corner, extracted | >= 0 | met: +0.062 ns at the fast corner; ports at least +0.140 ns (`bp_chan[1]`, `bp_sof`) | run 015 (slack), `make port-margins` |
| slew and capacitance | Liberty's limits | met, 37 of 37 items | run 015 (electrical) |
| clock-pin slew at the typical corner | <= 150 ps | 98.0 ps | run 015 (clocks) |
| port registers of `clk` near the mean arrival | within 0.5 ns | 0.417 ns at the slow corner, met at every corner | run 015 (clocks) |
| clock insertion delay | <= 3.5 ns from the pad | 3.169 ns | run 015, `make clock-tree` |
| clock trunk | Metal4 and above, double width and spacing | double width and spacing on every trunk net; wire below Metal4 only within a routing cell of the pins (run 014: up to 38 um away) | run 015, `make clock-tree` |
| sustained throughput (`bench_cycles_per_bit`) | <= 28.00 clk cycles a bit | 28.00 | run 015 (goals) |
| die area | <= 5,317,636 um2 | 5,317,636 um2 (2,306 um square) | run 015 (goals) |
| bench on the RTL | all pass | 17 of 17 items, the twelve runs of this bench (run 015: 16 of 16 with eleven runs) | run 018 (bench) |
| gate simulation, synthesized and final netlists | all pass | 24 of 24 on release 1.0's netlists (run 015: 22 of 22) | run 018 (gatesim) |
| coverage | 90% of lines and branches | 99.3% of lines, 98.6% of branches (run 015: 98.7% and 98.1%) | run 018 (coverage), in CI |
| mutants | 26 of 30, 14 of 20 in control logic | 25 of 30 (open), 19 of 20, the same survivors as run 015 | run 018 (mutants), signoff/pending |
| equivalence, final against synthesized, and RTL | proved | passed | run 015 (equiv, rtl) |
| clock-domain crossings | every crossing listed and checked | every item passes (run 014: `rst_n` into a scan lockup latch) | run 015 (crossings) |
| static IR drop | <= 1.6% at the workload's power | 0.39% (4.67 mV) | run 015 (ir) |
| supply electromigration | < 60% of the LEF's DC limit at 1.25 x peak | 0.624 of the 60% share, a Metal1 rail beside `u_fbuf0` (run 014: 1.069 judged at a cell pin's width) | run 015, `make em` |
| workload power | figure | 50.94 mW (47.48 mW standard cells, clock 15.50 mW) at the typical corner, sustained window | run 015 (power) |
| idle power in carrier search | <= 15% of full load | 13.4% (6.385 of 47.480 mW): 22.76 mW in a burst, 3.11 mW in a pause, 32 and 160 units (run 014: 13.5%) | run 015, `make idle-power` |
| DRC | none | none | run 015 (drc) |
| LVS | matches | matches, 22 of 22, with the decap cells | run 015 (lvs) |
| memory BIST on the final netlist | passes | passes (bench run `test=bist` on `6_final.v`) | run 015, `make bist-netlist` |
| scan | 8 chains, balanced within one flop, flushed on the final netlist | 791, 791 and six of 790 flops; all eight flushed on `6_final.v` | run 015, `make scan-shift` |
| control outputs known after reset (Icarus, four-state) | none unknown | 0 of 26 unknown, synthesized netlist | run 015, `make xcheck` |
| clock gates on the RTL (own probes) | no gated clock without its clock; demodulator stopped in a pause | 56 gates probed in `bist`, `workload` and `relock`, all pass | run 015, `make gate-probes` |
| hand-off views | each read back by its tool | all read back (`runs/015-views-readback.txt`); the release run's read-back is the same, line for line | run 015 and the release run, `make views` |
| cells against the estimate | about 32,000, `MF_MULTS` 5 to 8 | 49,227 logic cells at `MF_MULTS` = 5 | run 015 (size), runs/mf_mults.rst |
| floorplan | frozen outline, rule's utilization against 52% | 2,306 um, 52.0% | run 015, `make check-floorplan` |

The chip is one flat level, so no separate flat-timing script is needed.
The worst setup and hold path of each mode and corner stand in
`runs/015-worst-paths.tsv` (`make worst-paths`), and `runs/signoff.csv`
holds the run's main figures as `signoff run --record` wrote them.

## Hand-off views

`make views` builds the views from the final database into `build/views`
(never committed) and reads each back once with the tool that consumes it
(`build/views/readback.txt`, written by `scripts/views/readback.py`). In
the release run it built them from a clean checkout in 6 minutes 31
seconds, and its read-back equals run 015's (`runs/015-views-readback.txt`)
line for line:

| View | File | Read back by | What it showed |
|---|---|---|---|
| GDS with seal ring and fill, as sign-off read it | `muriqui_crx.gds` | KLayout | top cell `muriqui_crx`, 2306.000 x 2306.000 um, 57 layers drawn, 318 cells, 80 bond pad openings on TopMetal2 |
| LEF abstract, bond pads as pins | `muriqui_crx.lef` | OpenROAD `read_lef` | 64 pins, equal to the ports of the netlist with supply pins (the 60 signal ports and `VDD`, `VSS`, `IOVDD`, `IOVSS`), 80 pin shapes on TopMetal2, 11,815 obstructions, none over a pin |
| Liberty model, slow, typical and fast, one corner a session, from an SDC without `set_driving_cell` | `lib/muriqui_crx.CORNER.lib` | OpenSTA `read_liberty` | `clk` to `bp_data[0]` at 5 pF: 5.925, 3.572 and 2.408 ns; two warnings each: `bp_strobe`'s timing groups relate to `bp_strobe` itself, the forwarded clock, and OpenSTA drops them |
| netlist without supply pins | `muriqui_crx.v` | OpenSTA `link_design` | 59,799 instances, 60 ports; the bond pad, which has no Liberty view, is a black box |
| netlist with supply pins | `muriqui_crx.pg.v` | Yosys `hierarchy -check` | 128,779 cells, those of the plain netlist and 68,980 decap cells; every supply pin a port of its cell's LEF |
| SPEF, slow, typical and fast | `spef/muriqui_crx.CORNER.spef` | OpenSTA `read_spef` | 60 drivers unannotated (pad nets without wires); `func` worst setup and hold: slow +0.072 and +0.209 ns, typical +2.749 and +0.098 ns, fast +4.179 and +0.029 ns; capacitance 1.12, 1.00 and 0.88 times the typical |
| SDC of `func`, `bist`, `shift` and `capture`, as the views were timed | `sdc/muriqui_crx.MODE.sdc` | OpenSTA `read_sdc` | `func` and `bist`: clocks `adc_clk`, `bp_strobe`, `clk`, `spi_sclk`, and ten warnings for `set_max_delay` to the SRAMs' `A_BIST_EN`, which has no timing arc in their Liberty; `shift` and `capture`: clock `clk` |

The read-back's slacks come from the timer reading the views as they
stand, with the kit's Liberty; they are not sign-off figures, which stand in
the Targets table.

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
    make views           # hand-off views in build/views: GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, each read back
    make pinout          # doc/pinout.rst from the final database
    make rail-report RUN=nnn   # runs/nnn-power.rst: supply figures of a run from its sign-off folder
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
our own scripts then take about 25 minutes more. The release run, on a
machine of 2.0 GHz cores, took 3 hours 52 minutes from synthesis to the
GDS (detailed routing 49 minutes, the ECO 111), 92 minutes for the
sign-off run on 8 jobs and 39 minutes for our own scripts: 6 hours
3 minutes in all. Our own scripts are described in
`doc/signoff_scripts.rst`.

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
  idle power, with the workloads behind them; `runs/015-power.rst` holds
  run 015's full tables (`make rail-report`).
- `doc/integration.rst`: supplies, decoupling and the resonance estimate,
  clocks, resets, host timing, test access and what is open.
- `doc/pinout.rst`: the 80 pads for the board, generated from the final
  database (`make pinout`).
- `doc/signoff_scripts.rst`: our own sign-off scripts and their methods.
- `doc/design_review.rst`: the review table.
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that
  decided something.
