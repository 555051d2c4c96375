# Muriqui-CRX

Muriqui-CRX is a spacecraft uplink command receiver in IHP SG13G2. It takes
12-bit I and Q samples from an external ADC at 40 MS/s, demodulates filtered
OQPSK at up to 5 Msym/s, decodes the K=7 rate-1/2 convolutional code, finds
frames by their 32-bit marker and delivers every frame whose CRC passes on
one of four virtual channels through an 8-bit byte port with a forwarded
35 MHz strobe. An SPI slave gives access to configuration and status. The
chip is one flat core with ten SRAM macros inside 80 pads, at 140 MHz.

![Routed chip](runs/routed-1.2.png)

Release 1.2's routed chip, drawn from run 031's final database (`make
eco-picture`, the current patch on the present top-metal grid), with the
survivor banks in the south-west and the buffers and queues along the east
edge. Release 1.1's is [runs/routed-1.1.png](runs/routed-1.1.png).

## Status

Release 1.1 is commit 702d12d, release 1.0's chip with a functional ECO on
its routed database. It is **not signed off**, because the mutants stay
open as in release 1.0. Its release run, `make signoff` on a clean clone
with an empty build folder on 2026-12-23 (3 hours 53 minutes on 15 cores),
gave `SIGNOFF OPEN muriqui_crx_eco (not signed off): 30 passed; open:
mutants`, with `lock` passing and `record` passing on all 17 figures
against run 022's. Our scripts gave `ECO OWN SIGNOFF PASS` on all
eight. Its [release record](runs/release-1.1.rst) gives the run, the
changes since release 1.0 and a comparison with it. Release 1.0 (commit
0c89ed5) had the same verdict in its release run of 2026-12-21, and its
[release record](runs/release-1.0.rst) holds its figures.

Release 1.2 is under way and **not released**: its release run from a
clean checkout has not been made. It is release 1.1 with these changes:

- One cell library, the kit's Liberty 0.1.4, in the flow, the ECO passes,
  both sign-off configurations and our scripts, and ECO passes judged on
  the extracted wires ([run 024](runs/024-one-cell-library.rst)).
- Carrier lock only at a settled gain, on a lock average that reaches
  1,200 or stays at 800 or above for 128 symbols, and while that average
  exceeds the same statistic on the mid-symbol pair, which it does only
  while the loop tracks the carrier ([run 027](runs/027-lock-tracking-margin.rst)),
  with that margin compared over spare steps of the lock sequence
  ([run 028](runs/028-lock-timing-eco.rst)).
  So no lock on noise, on clipped symbols or on a carrier that the loop
  does not pull in, and the first node window after a relock steps a wrong
  setting. The bench's `false_lock`, `untracked_carrier` and `relock_node`
  runs test this, and fail on the RTL before the change.
- The SPI inputs are timed 0 to 45 ns after the falling edge of
  `spi_sclk` (`constraints/eco`), and the ECO moves the SPI frame clear
  ahead of the delay cells of `spi_cs_n`.
- Electromigration reads the cut layers' limits per square micron of cut
  area, as the LEF defines them, and the grid misses it (`signoff/pending`).
- `make ci` runs lock, design, bench, coverage and mutants on the shipped
  configuration too (`make test-eco`).
- The ECO passes buffer the loads of a release 1.0 cell whose larger size
  does not fit at its place, and route a clock trunk net again, with the
  signal nets beside it, where it leaves Metal4 away from its pins
  ([run 026](runs/026-release-1.2-closure.rst)).
- The ECO apply spreads the new cells with the global placer, splits new
  loads of release 1.0 nets past the fanout limit, sizes the new logic on
  placement estimates and routes with lower reservations, and the passes
  buffer a slow stage whose driver has no larger size
  ([run 028](runs/028-lock-timing-eco.rst)).
- The core rings are 5 um apart and each pad strap's slit is 5 um wide, so
  that no TopMetal2 gap under 5 um lies beside a line wider than 5 um over
  a run of more than 50 um, the kit's recommended TM2.bR
  ([run 030](runs/030-topmetal2-space.rst)). `make tm2-space` checks it on
  the final GDS, as sign-off's drc check does not show it. The flow builds
  release 1.0's netlist on this grid too, so its database, which the ECO
  starts from, is no longer release 1.0's as released.
- The ECO's setup rounds keep a size or a buffer only where the worst
  slack does not fall and the worst path's endpoint gains, and buffer no
  delay cell; each hold repair leaves out an endpoint or input port whose
  hold is met and whose func setup at the slow corner is under 0.5 ns
  (`eco/budget.tcl`); a last pass checks capture-mode hold at the fast
  corner. The apply's sweep counts no antenna diode as a load and leaves a
  dead gate that reads only live nets in place with its output open
  ([run 031](runs/031-release-1.2-present-grid.rst)).

Release 1.1's patch is the state of `eco/rtl.patch` at commit 702d12d.
The current patch, with the tracking margin, was laid out on the present
grid in [run 031](runs/031-release-1.2-present-grid.rst) (commits d7222cc
to 45aa258, an ECO on release 1.0's database rebuilt on that grid in run
030; not a release run). Its sign-off (`make eco-signoff
ECO_SIGNOFF_FLAGS=--record`) gave `SIGNOFF PASS muriqui_crx_eco: 30
passed; not applicable: rebuilt, levels, faults, record`, with drc, lvs,
the gate simulation of the new bench test `untracked_carrier` and the ECO
goals among them. Our scripts passed on it except `em`, which misses by the
grid as listed; their figures are in the Targets table below. The same
patch on the old grid (run 028) and release 1.2's patch without the
tracking margin (run 026, commit 578dba0) passed sign-off too; those
layouts are superseded.

## Targets

The release 1.1 figures come from release 1.1's release run, and the
release 1.2 figures from run 031, the ECO of the current patch on the
present top-metal grid, built on this machine (sign-off in
`build/signoff/eco`; our scripts in three `make eco-own-signoff` runs with
`ECO_OWN_CHECKS` set: the first beside sign-off, so that its `inputs` line
failed and its `bist-netlist` build ran out of its hour; then
`clock-tree`, `em` and `idle-power`, and then `bist-netlist` and
`scan-shift` once the gate build compiled the bench's largest function at
-O0, both with `inputs` passing (run 031's record gives the parts);
`port-margins-eco`, `worst-paths` and `views-1.2` on its database and
sign-off folder). The Check column names the `signoff run` check, or in
code the `make` target, that measured it. In release 1.1's release run our
scripts ran in its `make signoff`, and `port-margins` and `views-1.1` ran
on its database and sign-off folder after it.

| Target | Limit | Check | Release 1.1, release run of 2026-12-23 | Release 1.2, run 031 (not a release run) |
|---|---|---|---|---|
| setup, all modes and corners | >= 0 | slack, `port-margins` | +0.071 ns at the slow corner, `rx_ctrl.clear_demod` into the NCO mixer, `bp_ready` +0.125 ns | +0.036 ns at the slow corner (func and bist), `timing_loop.offset[0]` into `timing_loop.offset[13]`; ports at least +0.386 ns (`bp_ready`) |
| hold, all modes and corners | >= 0 | slack, `port-margins` | +0.050 ns at the fast corner, ports at least +0.140 ns (`bp_sof`) | +0.029 ns at the fast corner (shift and capture), from the port `bp_ready` into `byte_port.ready_sample`; func +0.052 ns; ports at least +0.060 ns in the func mode (`bp_data[5]`) |
| slew and capacitance | Liberty's limits | electrical | 37 of 37 items | 37 of 37 items |
| clock-pin slew, typical corner | <= 150 ps | clocks | 98.0 ps | 109.8 ps |
| `clk` port registers from the mean arrival | within 0.5 ns | clocks | 0.423 ns at the slow corner, met at every corner | met at every corner (clocks, 32 of 32 items) |
| clock insertion delay from the pad | <= 3.5 ns | `clock-tree` | 3.170 ns | 3.185 ns |
| clock trunk | Metal4 and up, double width and spacing | `clock-tree` | met on every trunk net, below Metal4 only at the pins | met on every trunk net, below Metal4 only at the pins |
| `bench_cycles_per_bit` | <= 28.00 | goals | 28.00 | 28.00 |
| `bench_relock_ms`, the longest of the three relocks in the bench run `weak_relock` | <= 0.410 ms | goals | 0.219 ms | 0.125 ms |
| die area | <= 5,317,636 um2 | goals | 5,317,636 um2 (2,306 um square) | 5,317,636 um2 |
| bench on the RTL | all pass, all runs under 40 s | bench | 17 of 17 items, twelve runs, 32.0 s processor time | 17 of 17 items, twelve runs, 57.7 s processor time, with our scripts running beside it |
| gate simulation, synthesized and final netlists | all pass | gatesim | 24 of 24 | 24 of 24, `untracked_carrier` among them |
| coverage, lines and branches | 90% | coverage | 99.2% and 98.8% | 99.4% and 99.0% |
| mutants | 26 of 30, 14 of 20 in control logic | mutants | 25 of 30 (open) | 27 of 30, 19 of 20 in control logic |
| equivalence with the synthesized netlist and RTL | proved | equiv, rtl | passed, against the patched RTL | passed, against the patched RTL |
| release 1.0 frozen under the ECO | ports, pins, outline and placement kept | frozen, goals | 369 cells added, 13 removed, 0 moved, 767 nets rerouted | 1,921 cells added, 385 removed, 5 resized, 0 moved, 3,830 nets rerouted (goals: at most 2,500, 450 and 4,000) |
| clock-domain crossings | all listed and checked | crossings | every item passes | every item passes |
| static IR drop at workload power | <= 1.6% | ir | 0.39% (4.67 mV) | 0.40% (4.81 mV) |
| electromigration at 1.25 x peak | < 60% of the LEF's DC limit, cuts per um2 of cut area | `em` | missed: 2.943 of the 60% share, 0.102 mA through the five cuts of Via1 to Via4 of a rail-to-strap stack; on release 1.0's rebuilt database 195 stacks over, worst 2.984 | missed: 3.044 of the 60% share, 816 of 1,459,195 items over at the same stacks, 0.105 mA at the worst |
| workload power | reported | power | 51.01 mW (standard cells 47.56, clock 15.52) | 53.62 mW (clock 16.43) |
| idle power in carrier search | <= 15% of full load | `idle-power` | 13.5% (6.408 of 47.556 mW) | 13.6% (6.797 of 50.159 mW) |
| DRC | none | drc | none | none |
| TopMetal2 space beside a line wider than 5 um over a run of more than 50 um (TM2.bR) | >= 5 um | `tm2-space` | missed: rings 3 um apart, pad strap slits 4 um wide (the grid checked in run 030, not in the release run) | met: 0 gaps (155 merged TopMetal2 polygons, 112 wide parts) |
| LVS | matches | lvs | 22 of 22 | 22 of 22 |
| memory BIST, final netlist | passes | `bist-netlist` | ends at 3.057 ms | ends at 3.057 ms |
| scan | 8 chains within one flop, flushed | `scan-shift` | eight of 794 flops, flushed over 1,604 shifts | eight of 807 to 808 flops, flushed over 1,632 shifts |
| control outputs after reset, four-state | none unknown | `xcheck` | 0 of 26 unknown | 0 of 26 unknown |
| clock gates | no gated clock without its clock, demodulator stopped in a pause | `gate-probes` | 56 gates on the patched RTL, all pass | 56 gates on the patched RTL, all pass |
| hand-off views | each read back | `views-1.1`, `views-1.2` | all read back ([read-back](runs/release-1.1-views-readback.txt)) | all read back ([read-back](runs/031-views-readback.txt)) |
| logic cells | about 32,000 ([estimate](runs/mf_mults.rst)) | size | 49,076 | 50,196 |
| floorplan | frozen outline, utilization against 52% | `check-floorplan` | 2,306 um, 52.0%, 8 chains of 794 | 2,306 um, 52.0%, 8 chains of 807 to 808 |

As the chip is one flat level, no separate flat-timing script is needed.
The worst path of each mode and corner is in
[runs/022-worst-paths.tsv](runs/022-worst-paths.tsv) for release 1.1,
which the release run's `make worst-paths SIGNOFF_FULL=build/signoff/eco`
equals, and in [runs/031-worst-paths.tsv](runs/031-worst-paths.tsv) for
release 1.2 (`make worst-paths SIGNOFF_FULL=build/signoff/eco` after run 031's sign-off).
[runs/signoff.csv](runs/signoff.csv) holds each sign-off's main figures.

## Open items

- Electromigration misses its limit at the rail-to-strap stacks of all
  three releases: five cuts a layer carry up to 0.105 mA against 0.0347 mA
  (power page, Electromigration; release 1.2 in run 031: 3.044 of the 60%
  share, 816 items over). The grid needs more cuts at each crossing, which
  an in-place step has not yet achieved. `signoff/pending` lists it. The
  in-place trial `eco/stack_cuts.tcl` stays in the tree, outside the build
  and CI; it was run at commit 4b2b389, on a copy of release 1.0's
  database, and left 48 items over (power page, Electromigration).
- Release 1.2 has no release run from a clean checkout yet. Run 031 laid
  it out on run 030's rebuild of release 1.0 on the present grid, kept in
  the build folder; the rebuild from an empty folder and the sign-off take
  over six hours on this machine (run 030: flow 2 h 30, ECO 2 h 50,
  sign-off 70 minutes).
- Releases 1.0 and 1.1 as released, and run 028's layout of release 1.2,
  break the kit's recommended TopMetal2 space
  (`muriqui_crx_eco:drc:rule/TM2.bR`, and `muriqui_crx:drc:rule/TM2.bR`
  for release 1.0): their core rings are 3 um apart over 1,626 um on the
  north and south sides, and the slits of their pad straps on TopMetal2 are
  4 um wide over 52 to 60 um, 12 gaps in all (run 030, on that grid's
  TopMetal2). Sign-off's drc check passed them. Their layouts are not
  changed; the present grid has 5 um ([run 030](runs/030-topmetal2-space.rst)),
  and run 031's layout of release 1.2 passes `tm2-space`.
- Hold of release 1.2 is +0.029 ns at the fast corner in the shift and
  capture modes, from the port `bp_ready` into `byte_port.ready_sample`,
  whose func setup at the slow corner has +0.38 ns; the ECO's hold passes
  leave it below their 0.05 ns margin so as not to take that setup (run
  031).
- Run 031's apply leaves 85 dead gates of release 1.0 in place with their
  outputs open. Their inputs still switch with the live nets they read;
  their share of the workload power was not measured.

- Survivors 6, 15, 16 and 17 are not caught by the bench. The tool's
  proofs for them end without a verdict within their CPU limits, our gate
  probes catch 16, and the specification fixes no behaviour at the pins
  that tells the other three apart. Release 1.1 as released has 25 of 30.
- The bench's processor time was 32.0 s in release 1.1's release run. With
  the framer timing check, release 1.1's bench took 37.7 s on a loaded
  machine (release 1.0's 30.4 s), which leaves little margin under 40 s.
- Release 1.1's views read back -0.110 ns of `func` setup at the slow
  corner on the kit's Liberty 0.1.4, where its sign-off read +0.071 ns on
  the platform's 0.1.3. Release 1.1 is not changed; release 1.2 closes it.
- Release 1.0's margins on 0.1.4 are +0.072 ns setup and +0.029 ns hold.
  Its database is not changed.
- The ECO goals for cells added and removed and nets rerouted are 2,500,
  450 and 4,000, raised for the tracking margin, which makes the lock
  detector's operand and step logic anew; run 031 used 1,921, 385 and
  3,830.
- A carrier 35 to 41 kHz from its bin, at the edge of the loop's pull-in,
  can raise the lock while the loop holds it (demodulator description,
  Lock detector). On the model every such lock came with the loop's
  integral within 3.1 kHz of the carrier, but how soon the lock falls
  after a slip there was not measured. Relocks at 6 dB after a gap take
  longer than in release 1.1.
- The bench's processor time for release 1.2 was 33.3 s in run 026's
  sign-off, 41 to 54 s on a shared machine in run 025, and 57.7 s in run
  031's sign-off with our scripts running beside it, over the tool's 40 s
  guide.
- Only the ECO's setup rounds are held to a worst slack that does not
  fall. Its design pass keeps the fanout buffers that it needs whatever
  they cost: in run 031 they took the func setup at the slow corner from
  +0.068 to +0.013 ns, which the last setup pass brought to +0.046 ns.

## Building

The test command is `make ci`, which continuous integration runs
(`.ci/run`). It runs `make test` (lock, design rules, bench, coverage and
mutants on the RTL), `make test-eco` (the same on the shipped chip's
patched RTL, bench and cases), `make gate-probes`, placement, `make early` and
`make check-floorplan`.

    make ci               # the test command
    make test             # the RTL checks of make ci alone
    make synth floorplan place cts grt route eco gds  # release 1.0, stage by stage
    make eco-apply eco-route eco-gds  # release 1.2, the ECO on release 1.0's database
    make signoff          # release 1.2 from a clean checkout, sign-off and own scripts
    make signoff-1.0      # release 1.0's netlist on the present grid: GDS, sign-off and own scripts
    make eco-signoff      # release 1.2's signoff run (ECO_SIGNOFF_FLAGS=--record renews its record)
    make eco-own-signoff  # own scripts on release 1.2 (own-signoff on release 1.0)
    make views-1.1        # release 1.1's hand-off views, each read back (views for release 1.0)
    make pinout-1.1       # release 1.1's pad table against the pinout (pinout writes it)
    make views-1.2 pinout-1.2  # the same for release 1.2, the ECO's present build
    make place-timing port-margins worst-paths gds-digest clock-power  # reports
    make rail-report RUN=nnn; make rail-report-1.1 RUN=release-1.1
    make cases            # stimulus from the reference model

The release records give every stage's time. The hand-off views and their
read-back are described in the integration notes, section Hand-off views.

## Tools

| Tool | Used for |
|---|---|
| `signoff` (installed on the machine) | the project's sign-off, where only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` | synthesis to ECO |
| Verilator 5 | the bench, netlist simulations |
| Icarus Verilog | four-state reset simulation |
| KLayout and its Python module | seal ring, fill, GDS, pictures |
| Python 3 with NumPy | reference model, stimulus, own checks |
| IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`) | cells, SRAMs, pads, DRC, seal ring, fill |

`signoff run` exits with status 0 on an open verdict too, so the exit status
alone does not mean signed off.

## Documents

| Document | What it gives |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the specification of what the chip does |
| [doc/interface.rst](doc/interface.rst) | the interface specification, with pins, protocols and registers |
| [doc/demodulator.rst](doc/demodulator.rst) | the demodulator's units |
| [doc/decoder.rst](doc/decoder.rst) | the Viterbi decoder's units |
| [doc/framer.rst](doc/framer.rst) | the framer, its buffers and queues and the byte port |
| [doc/budgets.rst](doc/budgets.rst) | sizes and margins derived from the symbol rate |
| [doc/floorplan.rst](doc/floorplan.rst) | floorplan, power grid and clocks |
| [doc/verification.rst](doc/verification.rst) | the bench, its coverage and mutants |
| [doc/power.rst](doc/power.rst) | power, static drop, electromigration and idle power |
| [doc/integration.rst](doc/integration.rst) | board, host, test and hand-off views |
| [doc/pinout.rst](doc/pinout.rst) | the 80 pads, generated by `make pinout` |
| [doc/signoff_scripts.rst](doc/signoff_scripts.rst) | what our own sign-off scripts check and how |
| [doc/design_review.rst](doc/design_review.rst) | the design review table |
| [runs/](runs/) | the table of runs ([runs.csv](runs/runs.csv)), their records, the release records and the layout pictures |
