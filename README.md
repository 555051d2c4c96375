# Muriqui-CRX

Muriqui-CRX is a spacecraft uplink command receiver in IHP SG13G2. It takes
12-bit I and Q samples from an external ADC at 40 MS/s, demodulates filtered
OQPSK at up to 5 Msym/s, decodes the K=7 rate-1/2 convolutional code, finds
frames by their 32-bit marker and delivers every frame whose CRC passes on
one of four virtual channels through an 8-bit byte port with a forwarded
35 MHz strobe. An SPI slave gives access to configuration and status. The
chip is flat: 80 pads around one core with ten SRAM macros, at 140 MHz.

![Routed chip](runs/routed.png)

The picture shows the routed chip of run 011: pad ring, the four survivor
banks in the south-west, the six 256 x 32 buffers and queues along the east
edge, and the standard cells between them. `runs/placed.png` is the placed
chip of run 008.

## Status

The design is **not signed off**. The whole chip has been taken to a GDS
with seal ring and fill, and the whole `signoff run` has run on it in every
mode at every corner (run 011, flow of commit 5c7b261, recorded in
`runs/signoff.csv`). Every check has a first figure. What still fails is
listed in `signoff/pending` with its figure and cause, and
the run record of run 011 says what was changed on the way.

### RTL freeze

The RTL is frozen at commit 2e42422 (`rtl/`, `design.json`), with
`MF_MULTS` = 5. The scan-inserted netlist has 803,200 um2 of standard cells
(711,435 um2 before scan and 91,765 um2 for 6,322 scan flops) and
498,888 um2 of SRAMs. The die rule, a square die that is the larger of the
pad ring and a core 52% full, gives a die of 2,306 um (the pad ring alone
needs 2,261 um). From here on an RTL change needs a reason from a report, a
review or a failing test. Of the misses below only the idle power may call
for one: with the measured burst and pause power, a default pause of 128
units instead of 96 would give 13.6%, but the pause length also sets the
acquisition time, so it is a specification decision and is left open. The
other misses lie in the back end (ECO passes, clock skew, fill).

### Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup, `func` and `bist`, every corner, extracted | >= 0 | met: +0.070 ns at the slow corner | run 011, `signoff run` (slack) |
| hold, every mode and corner, extracted | >= 0 | met in `func`, `bist` and `shift`; `capture` -0.249 ns at the fast corner (`scan_en` to `stat_lock/SCE`), open | run 011 (slack) |
| slew and capacitance | Liberty's limits | 69 pins over at the slow corner (worst 3.095 ns against 2.507 ns), 5 over 300 fF, 6 SRAM BIST pins over 0.476 ns at the typical corner, open | run 011 (electrical) |
| port registers of `clk` near the mean arrival | within 0.5 ns | 1.05 ns at the slow corner, open | run 011 (clocks) |
| clock insertion delay | <= 3.5 ns from the pad | 3.974 ns at `u_regfile.agc[0]`, open; trunk on Metal4 and Metal5 at double width and spacing but for the 120 um pad net `clk_core` | run 011, `make clock-tree` |
| sustained throughput (`bench_cycles_per_bit`) | <= 28.00 clk cycles a bit | 28.00 | run 011 (goals) |
| bench on the RTL | all pass | 11 of 11 | run 011 (bench) |
| gate simulation, synthesized and final netlists | all pass | 22 of 22 | run 011 (gatesim) |
| coverage | 90% of lines and branches | 98.7% of lines, 98.0% of branches | run 011 (coverage), in CI |
| mutants | 26 of 30, 14 of 20 in control logic | 25 of 30 (open), 19 of 20 | run 011 (mutants), signoff/pending |
| equivalence, final against synthesized, and RTL | proved | passed | run 011 (equiv, rtl) |
| clock-domain crossings | every crossing listed | 16 of 16 | run 011 (crossings) |
| static IR drop | <= 1.6% at the workload's power | 0.334% (4.0 mV), 6 feed pads a rail | run 011 (ir) |
| supply electromigration | < 60% of the LEF's DC limit at 1.25 x peak | worst 0.935 of the 60% share, a Metal1 rail segment; vias read per cut as the kit's process specification gives them | run 011, `make em` |
| workload power | figure | 56.29 mW (52.84 mW standard cells) at the typical corner, sustained window | run 011 (power) |
| idle power in carrier search | <= 15% of full load | 15.6% (8.25 of 52.84 mW): 24.4 mW in a burst, 2.85 mW in a pause, over one burst period; open | run 011, `make idle-power` |
| DRC | none | 25 markers, all metal density: Metal2 to Metal5 under 25% in some 800 um windows over the core, open | run 011 (drc) |
| LVS | matches | matches, 22 of 22 | run 011 (lvs) |
| memory BIST on the final netlist | passes | passes (bench run `test=bist` on `6_final.v`) | run 011, `make bist-netlist` |
| scan | 8 chains, balanced within one flop, flushed on the final netlist | 791, 791 and six of 790 flops; all eight flushed on `6_final.v` | run 011, `make scan-shift` |
| control outputs known after reset (Icarus, four-state) | none unknown | 0 of 26 unknown, synthesized netlist | `make xcheck` |
| cells against the estimate | about 32,000, `MF_MULTS` 5 to 8 | 49,194 logic cells at `MF_MULTS` = 5 | run 011 (size), runs/mf_mults.rst |
| die and utilization | square, larger of pad ring and 52% | 2,306 um; 57.7% of the core after tree and repair | run 011 (placement) |

The chip is one flat level, so no separate flat-timing script is needed.
The worst setup and hold path of each mode and corner stand in
`runs/011-worst-paths.tsv` (`make worst-paths`), and `runs/signoff.csv`
holds the run's main figures as `signoff run --record` wrote them.

## Building

    make test            # lock, design rules, bench, coverage and mutants on the RTL (signoff)
    make synth floorplan place
    make place-timing    # slow-corner timing of the placed chip, one report a mode
    make cts grt route eco gds   # scan, clock tree, route, ECO and the GDS with seal ring and fill
    make signoff         # the chip from a clean checkout to GDS, the whole signoff run, then our own scripts
    make own-signoff     # our own scripts alone: xcheck clock-tree em idle-power scan-shift bist-netlist
    make early           # constraints and taps on the placed database (signoff --early)
    make check-floorplan # floorplan and scan targets against the placed database
    make cases           # regenerate tests/cases from the reference model
    make ci              # what continuous integration runs

Continuous integration runs `.ci/run`, which calls `make ci`. The whole
`make signoff` takes about three hours on 15 cores: 10 minutes to placement,
10 for the tree, 11 for global routing, 27 for detailed routing, about an
hour for the ECO passes, 10 for the GDS and 50 for the sign-off run. Our own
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
- `doc/signoff_scripts.rst`: our own sign-off scripts and their methods.
- `doc/design_review.rst`: the review table.
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that
  decided something.
