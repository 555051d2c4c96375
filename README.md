# Muriqui-CRX

Muriqui-CRX is a spacecraft uplink command receiver in IHP SG13G2. It takes
12-bit I and Q samples from an external ADC at 40 MS/s, demodulates filtered
OQPSK at up to 5 Msym/s, decodes the K=7 rate-1/2 convolutional code, finds
frames by their 32-bit marker and delivers every frame whose CRC passes on
one of four virtual channels through an 8-bit byte port with a forwarded
35 MHz strobe. An SPI slave gives access to configuration and status. The
chip is flat: 80 pads around one core with ten SRAM macros, at 140 MHz.

![Routed chip](runs/routed.png)

The picture shows the routed chip of run 013: pad ring, the four survivor
banks in the south-west, the six 256 x 32 buffers and queues along the east
edge, and the standard cells, decap cells and fill between them.
`runs/placed.png` is the placed chip of run 008.

## Status

The design is **not signed off**. Run 012 took the frozen RTL from
synthesis to a GDS with seal ring, our own metal fill and decap cells
(flow of commit a472e46), and run 013 added three ECO passes to it (flow of
commit 9259874) and ran the whole `signoff run` again in every mode at
every corner (recorded in `runs/signoff.csv`,
`runs/012-clock-root-and-closure.rst` and `runs/013-added-eco-passes.rst`).
DRC, LVS, routing, antenna, setup (+0.107 ns), the clocks (port skew and
clock-pin slew), IR drop and power pass. With the pending rows of run 013,
what remains is open, not failed:

- output hold of `bp_chan[0]`, -0.0065 ns at the fast corner;
- one hold cell at 304 fF in `capture` against 300 fF;
- mutants 25 of 30 against 26; two of the survivors are caught by our own
  clock gate probes, which the sign-off bench may not hold;

and two of our own scripts fail (listed in `signoff/pending` too):

- clock insertion 3.599 ns against 3.5 ns, and two short nets at the clock
  root partly below Metal4 (`make clock-tree`);
- idle power 16.4% of full load against 15%, which needs a longer
  default pause and more of the demodulator gated in search, both changes
  of the frozen RTL and of the specification.

The whole run of run 013 read the pending rows of run 012 and therefore
ended in SIGNOFF FAIL on three rows that had nothing left to hold; the
rerun of those three checks with the rewritten rows is
`build/signoff/pending_check` (clocks PASS, slack and electrical OPEN).

### RTL freeze

The RTL is frozen at commit 2e42422 (`rtl/`, `design.json`), with
`MF_MULTS` = 5, and so is the outline: a square die of 2,306 um, the
die-area goal of the limits. The scan-inserted netlist has 803,200 um2 of
standard cells (711,435 um2 before scan and 91,765 um2 for 6,322 scan
flops) and 498,888 um2 of SRAMs, 52.0% of the core. No RTL change was
made; the idle-power miss is the one that calls for one.

### Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup, every mode and corner, extracted | >= 0 | met: +0.107 ns at the slow corner (run 012: -0.273 ns) | run 013, `signoff run` (slack) |
| hold, every mode and corner, extracted | >= 0 | -0.0065 ns at the fast corner (output `bp_chan[0]`), open; `capture` and `shift` met | run 013 (slack) |
| slew and capacitance | Liberty's limits | 1 pin at 304 fF in `capture`, open; no slew over (run 011: 69 pins, 5 over 300 fF, 6 SRAM BIST pins) | run 013 (electrical) |
| clock-pin slew at the typical corner | <= 150 ps | 99 ps | run 013 (clocks) |
| port registers of `clk` near the mean arrival | within 0.5 ns | met at every corner (run 011: 1.05 ns) | run 013 (clocks) |
| clock insertion delay | <= 3.5 ns from the pad | 3.599 ns at the ACS decision registers, open (run 011: 3.974 ns); trunk and chains on Metal4 and Metal5 at double width and spacing, the pad net `clk_core` included, but two short root nets | run 013, `make clock-tree` |
| sustained throughput (`bench_cycles_per_bit`) | <= 28.00 clk cycles a bit | 28.00 | run 013 (goals) |
| die area | <= 5,317,636 um2 | 5,317,636 um2 (2,306 um square) | run 013 (goals) |
| bench on the RTL | all pass | 16 of 16 | run 013 (bench) |
| gate simulation, synthesized and final netlists | all pass | 22 of 22 | run 013 (gatesim) |
| coverage | 90% of lines and branches | 98.7% of lines, 98.0% of branches | run 013 (coverage), in CI |
| mutants | 26 of 30, 14 of 20 in control logic | 25 of 30 (open), 19 of 20 | run 013 (mutants), signoff/pending |
| equivalence, final against synthesized, and RTL | proved | passed | run 013 (equiv, rtl) |
| clock-domain crossings | every crossing listed | 16 of 16 | run 013 (crossings) |
| static IR drop | <= 1.6% at the workload's power | 0.31% (3.7 mV) | run 013 (ir) |
| supply electromigration | < 60% of the LEF's DC limit at 1.25 x peak | worst 0.722 of the 60% share | run 013, `make em` |
| workload power | figure | 50.74 mW (47.28 mW standard cells, clock 15.29 mW) at the typical corner, sustained window (run 011: 56.29 mW) | run 013 (power) |
| idle power in carrier search | <= 15% of full load | 16.4% (7.733 of 47.286 mW): 22.37 mW in a burst, 2.85 mW in a pause, open (run 011: 15.6% with the kit's Liberty in the burst) | run 013, `make idle-power` |
| DRC | none | none (run 011: 25 metal density markers) | run 013 (drc) |
| LVS | matches | matches, 22 of 22, with 69,043 decap cells | run 013 (lvs) |
| memory BIST on the final netlist | passes | passes (bench run `test=bist` on `6_final.v`) | run 013, `make bist-netlist` |
| scan | 8 chains, balanced within one flop, flushed on the final netlist | 791, 791 and six of 790 flops; all eight flushed on `6_final.v` | run 013, `make scan-shift` |
| control outputs known after reset (Icarus, four-state) | none unknown | 0 of 26 unknown, synthesized netlist | run 013, `make xcheck` |
| clock gates on the RTL (own probes) | no gated clock without its clock; demodulator stopped in a pause | 56 gates probed in `bist`, `workload` and `relock`, all pass | run 013, `make gate-probes` |
| hand-off views | each read back by its tool | all read back (`runs/013-views-readback.txt`) | run 013, `make views` |
| cells against the estimate | about 32,000, `MF_MULTS` 5 to 8 | 49,194 logic cells at `MF_MULTS` = 5 | run 013 (size), runs/mf_mults.rst |
| floorplan | frozen outline, rule's utilization against 52% | 2,306 um, 52.0% | run 013, `make check-floorplan` |

The chip is one flat level, so no separate flat-timing script is needed.
The worst setup and hold path of each mode and corner stand in
`runs/013-worst-paths.tsv` (`make worst-paths`), and `runs/signoff.csv`
holds the run's main figures as `signoff run --record` wrote them. Figures
that rest on SRAM power come from its typical-only power tables in every
corner, and are estimates.

## Building

    make test            # lock, design rules, bench, coverage and mutants on the RTL (signoff)
    make synth floorplan place
    make place-timing    # slow-corner timing of the placed chip, one report a mode
    make cts grt route eco gds   # scan, clock tree, route, ECO and the GDS with seal ring and fill
    make signoff         # the chip from a clean checkout to GDS, the whole signoff run, then our own scripts
    make own-signoff     # our own scripts alone: xcheck clock-tree em idle-power scan-shift bist-netlist gate-probes check-floorplan
    make gate-probes     # the bench on the RTL with a probe on every clock gate (own check)
    make views           # hand-off views in build/views: GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, each read back
    make pinout          # doc/pinout.rst from the final database
    make rail-report RUN=nnn   # figures of doc/power.rst from the sign-off run
    make early           # constraints and taps on the placed database (signoff --early)
    make check-floorplan # floorplan and scan targets against the placed database
    make cases           # regenerate tests/cases from the reference model
    make ci              # what continuous integration runs

Continuous integration runs `.ci/run`, which calls `make ci`. The whole
`make signoff` takes about four hours on 15 cores: 25 minutes to placement,
10 for the tree, 15 for global routing, 27 for detailed routing, about 95
minutes for the ECO passes, 25 for the GDS with our metal fill and 45 for
the sign-off run (run 012). Our own
scripts are described in Own sign-off scripts.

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
  idle power, with the workloads behind them; `doc/power_run013.rst` holds
  run 013's tables (`make rail-report`).
- `doc/integration.rst`: supplies, decoupling and the resonance estimate,
  clocks, resets, host timing, test access and what is open.
- `doc/pinout.rst`: the 80 pads for the board, generated from the final
  database (`make pinout`).
- `doc/signoff_scripts.rst`: our own sign-off scripts and their methods.
- `doc/design_review.rst`: the review table.
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that
  decided something.
