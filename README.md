# Muriqui-CRX

Muriqui-CRX is a spacecraft uplink command receiver in IHP SG13G2. It takes
12-bit I and Q samples from an external ADC at 40 MS/s, demodulates filtered
OQPSK at up to 5 Msym/s, decodes the K=7 rate-1/2 convolutional code, finds
frames by their 32-bit marker and delivers every frame whose CRC passes on
one of four virtual channels through an 8-bit byte port with a forwarded
35 MHz strobe. An SPI slave gives access to configuration and status. The
chip is flat: 80 pads around one core with ten SRAM macros, at 140 MHz.

![Placed chip](runs/placed.png)

The picture shows the placed chip of run 008: pad ring, the four survivor
banks in the south-west, the six 256 x 32 buffers and queues along the east
edge, and the standard cells between them.

## Status

The design is **not signed off**. This state is the trial netlist: the full
RTL with all ten macros, the top-level bench, the specification, and the
whole chip placed on its floorplan at 140 MHz (commit 2e42422, run 008).
A first pass of the back end (scan stitching, clock tree, route, GDS) has
run once on the earlier placement of run 005f (runs 006 and 007) and is not
closed: routed setup -1.124 ns at the slow corner, hold -0.184 ns at the
fast corner, the clock trunk still on Metal2 and Metal3. The whole
`signoff run`, DRC, LVS, IR, EM, gate-level simulation and the idle-power
and scan-shift figures have not been run. Open items of the RTL checks
stand in `tb/pending`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup, slow corner, `func` and `bist`, placed | WNS >= -0.36 ns (5% of 7.142 ns) before routing | +0.009 ns in both, TNS 0 (ideal clocks) | run 008, `make place-timing` |
| hold, slow corner, placed | >= 0 | +0.001 ns (ideal clocks) | run 008 |
| sustained throughput (`bench_cycles_per_bit`) | <= 28.00 clk cycles a bit | 28.00 | bench run `test=workload` |
| bench runs on the RTL | all pass, under 40 s together | 11 of 11 pass; 37 to 62 s of CPU together, depending on load (over on a busy machine) | `make test` |
| mutants | 85% of 30, 70% of 20 in control logic | 25 of 30 (83%, open), 19 of 20 | `make test`, tb/pending |
| control outputs known after reset (Icarus, four-state) | none unknown | 0 of 26 unknown, synthesized netlist | `make xcheck` |
| cells against the estimate | about 32,000, `MF_MULTS` 5 to 8 | 48,440 logic cells at `MF_MULTS` = 5 | runs/mf_mults.rst |
| die and utilization | square, larger of pad ring and 52% | 2,306 um, 52.0% (the pad ring alone needs 2,261 um) | run 008, doc/floorplan.rst |
| clock insertion delay | <= 3.5 ns from the pad | 3.113 ns, skew 1.639 ns; trunk not on Metal4 (FAIL) | run 007b, `make clock-tree` |
| routed timing, `func`, slow and fast | setup and hold >= 0 | setup -1.124 ns, hold -0.184 ns (fast), not closed | run 007b |
| static IR drop | <= 2% at 1.25 x peak (1.6% at the workload) | not measured | |
| supply electromigration | < 60% of LEF DC limit at 1.25 x peak | not measured | |
| idle power in carrier search | <= 15% of full load | estimate 13.9% from register counts, not measured | doc/budgets.rst |
| memory BIST on the final netlist | passes | passes on RTL (`test=bist`); netlist not yet | |
| scan | 8 chains, balanced within one flop | 8 chains of 789 flops, one lockup latch each (run 006); shift simulation not run, the 007b netlist has net and instance names that clash | runs/006, `make scan-shift` |

The chip is one flat level, so no separate flat-timing script is needed.

## Building

    make test            # lock, design rules and the bench on the RTL (signoff)
    make synth floorplan place
    make place-timing    # slow-corner timing of the placed chip, one report a mode
    make cts grt route eco gds   # back end, first pass (see runs/006 and 007)
    make xcheck clock-tree em idle-power scan-shift   # the project's own checks
    make early           # constraints and taps on the placed database (signoff --early)
    make check-floorplan # floorplan and scan targets against the placed database
    make cases           # regenerate tests/cases from the reference model
    make ci              # what continuous integration runs

Continuous integration runs `.ci/run`, which calls `make ci`.

## Tools

| Tool | Used for |
|---|---|
| `signoff` (installed on the machine) | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` | synthesis, floorplan, placement |
| Verilator 5 | the top-level bench (through `signoff`) |
| Icarus Verilog | four-state reset simulation |
| KLayout and its Python module | layout pictures |
| Python 3 with NumPy | reference model and stimulus |
| IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`) | cells, SRAMs, pads |

## Documents

- `doc/specification.rst`: the specification with clocks, resets, signal
  format, receiver states, decoder and framer rules.
- `doc/interface.rst`: pins, byte port, SPI, registers and the outcome where
  requests meet.
- `doc/demodulator.rst`, `doc/decoder.rst`, `doc/framer.rst`: unit details.
- `doc/floorplan.rst`, `doc/budgets.rst`: floorplan, grid, clocks and the
  derived budgets.
- `doc/verification.rst`: the bench's runs and what each covers.
- `doc/design_review.rst`: the review table.
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that
  decided something.
