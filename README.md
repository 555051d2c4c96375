# Muriqui-CRX

Muriqui-CRX is a spacecraft uplink command receiver in IHP SG13G2. It takes
12-bit I and Q samples from an external ADC at 40 MS/s, demodulates filtered
OQPSK at up to 5 Msym/s, decodes the K=7 rate-1/2 convolutional code, finds
frames by their 32-bit marker and delivers every frame whose CRC passes on
one of four virtual channels through an 8-bit byte port with a forwarded
35 MHz strobe. An SPI slave gives access to configuration and status. The
chip is flat: 80 pads around one core with ten SRAM macros, at 140 MHz.

![Routed chip](runs/routed.png)

The picture shows the routed chip of run 012: pad ring, the four survivor
banks in the south-west, the six 256 x 32 buffers and queues along the east
edge, and the standard cells, decap cells and fill between them.
`runs/placed.png` is the placed chip of run 008.

## Status

The design is **not signed off**. Run 012 took the frozen RTL from
synthesis to a GDS with seal ring, our own metal fill and decap cells, and
ran the whole `signoff run` on it in every mode at every corner (flow of
commit a472e46, whose ECO has eleven passes, recorded in
`runs/signoff.csv` and `runs/012-clock-root-and-closure.rst`). It ended in
SIGNOFF FAIL with 24 checks passed: DRC, LVS, routing, the port skew of
`clk`, hold in `capture`, IR drop and power pass, and setup, slew and clock
slew keep the small misses listed in `signoff/pending`. The flow of the
latest commit adds three ECO passes that mend the recovery and clock-slew
misses in their own view; its GDS and sign-off have not been run.

Open, with figures and causes in `signoff/pending`:

- recovery of `rst_n` into 16 SPI registers, -0.273 ns at the slow corner;
- output hold of `bp_chan[0]`, -0.0045 ns at the fast corner;
- one register clock pin at 204 ps at the typical corner (limit 150 ps);
- two SRAM data pins 0.001 ns over their slew limit, one hold cell 4 fF
  over 300 fF in `capture`;
- mutants 25 of 30 against 26; two of the survivors are caught by our own
  clock gate probes, which the sign-off bench may not hold;
- clock insertion 3.601 ns against 3.5 ns, and two short root nets partly
  below Metal4 (our clock-tree check);
- idle power 16.3% of full load against 15%, which needs a longer default
  pause or more of the demodulator gated in search, both changes of the
  frozen RTL and the specification.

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
| setup, `func` and `bist`, every corner, extracted | >= 0 | -0.273 ns at the slow corner (recovery of `rst_n`, 16 endpoints), open | run 012, `signoff run` (slack) |
| hold, every mode and corner, extracted | >= 0 | -0.0045 ns at the fast corner (output `bp_chan[0]`), open; `capture` and `shift` met | run 012 (slack) |
| slew and capacitance | Liberty's limits | 2 SRAM data pins at 0.596 ns against 0.5952 ns, 1 pin at 304 fF in `capture`, open (run 011: 69, 5 and 6) | run 012 (electrical) |
| clock-pin slew at the typical corner | <= 150 ps | 204 ps at one register, open | run 012 (clocks) |
| port registers of `clk` near the mean arrival | within 0.5 ns | met at every corner | run 012 (clocks) |
| clock insertion delay | <= 3.5 ns from the pad | 3.601 ns at the ACS decision registers, open; trunk and chains on Metal4 and Metal5 at double width and spacing, the pad net `clk_core` included, but two short root nets | run 012, `make clock-tree` |
| sustained throughput (`bench_cycles_per_bit`) | <= 28.00 clk cycles a bit | 28.00 | run 012 (goals) |
| die area | <= 5,317,636 um2 | 5,317,636 um2 (2,306 um square) | run 012 (goals) |
| bench on the RTL | all pass | 16 of 16 | run 012 (bench) |
| gate simulation, synthesized and final netlists | all pass | 22 of 22 | run 012 (gatesim) |
| coverage | 90% of lines and branches | 98.7% of lines, 98.0% of branches | run 012 (coverage), in CI |
| mutants | 26 of 30, 14 of 20 in control logic | 25 of 30 (open), 19 of 20 | run 012 (mutants), signoff/pending |
| equivalence, final against synthesized, and RTL | proved | passed | run 012 (equiv, rtl) |
| clock-domain crossings | every crossing listed | 16 of 16 | run 012 (crossings) |
| static IR drop | <= 1.6% at the workload's power | 0.31% (3.7 mV) | run 012 (ir) |
| supply electromigration | < 60% of the LEF's DC limit at 1.25 x peak | worst 0.722 of the 60% share | run 012, `make em` |
| workload power | figure | 50.75 mW (47.30 mW standard cells, clock 15.3 mW) at the typical corner, sustained window | run 012 (power) |
| idle power in carrier search | <= 15% of full load | 16.3% (7.733 of 47.298 mW): 22.37 mW in a burst, 2.85 mW in a pause, open | run 012, `make idle-power` |
| DRC | none | none (run 011: 25 metal density markers) | run 012 (drc) |
| LVS | matches | matches, 22 of 22, with 69,050 decap cells | run 012 (lvs) |
| memory BIST on the final netlist | passes | passes (bench run `test=bist` on `6_final.v`) | run 012, `make bist-netlist` |
| scan | 8 chains, balanced within one flop, flushed on the final netlist | 791, 791 and six of 790 flops; all eight flushed on `6_final.v` | run 012, `make scan-shift` |
| control outputs known after reset (Icarus, four-state) | none unknown | 0 of 26 unknown, synthesized netlist | run 012, `make xcheck` |
| clock gates on the RTL (own probes) | no gated clock without its clock; demodulator stopped in a pause | 56 gates probed in `bist`, `workload` and `relock`, all pass | run 012 session, `make gate-probes` |
| cells against the estimate | about 32,000, `MF_MULTS` 5 to 8 | 49,194 logic cells at `MF_MULTS` = 5 | run 012 (size), runs/mf_mults.rst |
| floorplan | frozen outline, rule's utilization against 52% | 2,306 um, 52.0% | run 012, `make check-floorplan` |

The chip is one flat level, so no separate flat-timing script is needed.
The worst setup and hold path of each mode and corner stand in
`runs/012-worst-paths.tsv` (`make worst-paths`), and `runs/signoff.csv`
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
  idle power, with the workloads behind them; `doc/power_run012.rst` holds
  run 012's tables (`make rail-report`).
- `doc/integration.rst`: supplies, decoupling and the resonance estimate,
  clocks, resets, host timing, test access and what is open.
- `doc/pinout.rst`: the 80 pads for the board, generated from the final
  database (`make pinout`).
- `doc/signoff_scripts.rst`: our own sign-off scripts and their methods.
- `doc/design_review.rst`: the review table.
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that
  decided something.
