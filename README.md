# Muriqui-CRX

Muriqui-CRX is a spacecraft uplink command receiver in IHP SG13G2. It takes
12-bit I and Q samples from an external ADC at 40 MS/s, demodulates filtered
OQPSK at up to 5 Msym/s, decodes the K=7 rate-1/2 convolutional code, finds
frames by their 32-bit marker and delivers every frame whose CRC passes on
one of four virtual channels through an 8-bit byte port with a forwarded
35 MHz strobe. An SPI slave gives access to configuration and status. The
chip is one flat core with ten SRAM macros inside 80 pads, at 140 MHz.

![Routed chip](runs/routed-1.2.png)

Release 1.2's routed chip, drawn from run 028's final database (`make
eco-picture`, the current patch, with the lock's tracking margin, on the
top-metal grid before run 030), with
the survivor banks in the south-west and the buffers and queues along the
east edge. Release 1.1's is
[runs/routed-1.1.png](runs/routed-1.1.png).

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
  starts from, is no longer release 1.0's as released. Release 1.2 has no
  signed-off layout on this grid yet; run 028's layout, whose figures
  follow, has the old grid.

Release 1.1's patch is the state of `eco/rtl.patch` at commit 702d12d.
The current patch, with the tracking margin, was laid out on this machine
in [run 028](runs/028-lock-timing-eco.rst) (commits 2163f29 to 98f7297, an
ECO on release 1.0's database rebuilt in run 025 with its recorded
checksums; not a release run). Its sign-off (`make eco-signoff
ECO_SIGNOFF_FLAGS=--record`) gave `SIGNOFF PASS muriqui_crx_eco: 30 passed;
not applicable: rebuilt, levels, faults, record`, with the gate simulation
of the new bench test `untracked_carrier` among its 24 items. Our scripts
passed on it except `em`, which misses by the grid as listed; their
figures are in the Targets table below. Release 1.2's patch without the
tracking margin (commit 578dba0) was built in [run 026](runs/026-release-1.2-closure.rst)
and passed sign-off too; its layout is superseded.

## Targets

The release 1.1 figures come from release 1.1's release run, and the
release 1.2 figures from run 028, the ECO of the current patch built on
this machine on the top-metal grid before run 030 (sign-off in `build/signoff/eco`, our scripts in four
`make eco-own-signoff` runs with `ECO_OWN_CHECKS` set, the first started
before sign-off had written its report, so that only its `inputs` line
failed (run 028's record gives the parts); `port-margins-eco` and `views-1.2` on its database and sign-off
folder). The Check column names the `signoff run` check, or in code the
`make` target, that measured it. In release 1.1's release run our scripts
ran in its `make signoff`, and `port-margins` and `views-1.1` ran on its
database and sign-off folder after it.

| Target | Limit | Check | Release 1.1, release run of 2026-12-23 | Release 1.2, run 028 (not a release run) |
|---|---|---|---|---|
| setup, all modes and corners | >= 0 | slack, `port-margins` | +0.071 ns at the slow corner, `rx_ctrl.clear_demod` into the NCO mixer, `bp_ready` +0.125 ns | +0.097 ns at the slow corner, from the port `bp_ready` into `byte_port.ready_sample`; ports at least +0.097 ns (`bp_ready`) |
| hold, all modes and corners | >= 0 | slack, `port-margins` | +0.050 ns at the fast corner, ports at least +0.140 ns (`bp_sof`) | +0.051 ns at the fast corner; ports at least +0.099 ns (`bp_sof`) |
| slew and capacitance | Liberty's limits | electrical | 37 of 37 items | 37 of 37 items |
| clock-pin slew, typical corner | <= 150 ps | clocks | 98.0 ps | 132.4 ps |
| `clk` port registers from the mean arrival | within 0.5 ns | clocks | 0.423 ns at the slow corner, met at every corner | met at every corner (clocks, 32 of 32 items) |
| clock insertion delay from the pad | <= 3.5 ns | `clock-tree` | 3.170 ns | 3.196 ns |
| clock trunk | Metal4 and up, double width and spacing | `clock-tree` | met on every trunk net, below Metal4 only at the pins | met on every trunk net, below Metal4 only at the pins |
| `bench_cycles_per_bit` | <= 28.00 | goals | 28.00 | 28.00 |
| `bench_relock_ms`, the longest of the three relocks in the bench run `weak_relock` | <= 0.410 ms | goals | 0.219 ms | 0.125 ms |
| die area | <= 5,317,636 um2 | goals | 5,317,636 um2 (2,306 um square) | 5,317,636 um2 |
| bench on the RTL | all pass, all runs under 40 s | bench | 17 of 17 items, twelve runs, 32.0 s processor time | 17 of 17 items, twelve runs, 35.6 s processor time |
| gate simulation, synthesized and final netlists | all pass | gatesim | 24 of 24 | 24 of 24, `untracked_carrier` among them |
| coverage, lines and branches | 90% | coverage | 99.2% and 98.8% | 99.4% and 99.0% |
| mutants | 26 of 30, 14 of 20 in control logic | mutants | 25 of 30 (open) | 27 of 30, 19 of 20 in control logic |
| equivalence with the synthesized netlist and RTL | proved | equiv, rtl | passed, against the patched RTL | passed, against the patched RTL |
| release 1.0 frozen under the ECO | ports, pins, outline and placement kept | frozen, goals | 369 cells added, 13 removed, 0 moved, 767 nets rerouted | 1,913 cells added, 401 removed, 9 resized, 0 moved, 3,819 nets rerouted |
| clock-domain crossings | all listed and checked | crossings | every item passes | every item passes |
| static IR drop at workload power | <= 1.6% | ir | 0.39% (4.67 mV) | 0.40% (4.79 mV) |
| electromigration at 1.25 x peak | < 60% of the LEF's DC limit, cuts per um2 of cut area | `em` | missed: 2.943 of the 60% share, 0.102 mA through the five cuts of Via1 to Via4 of a rail-to-strap stack; on release 1.0's rebuilt database 195 stacks over, worst 2.984 | missed: 2.998 of the 60% share, 792 of 1,459,051 items over at the same stacks |
| workload power | reported | power | 51.01 mW (standard cells 47.56, clock 15.52) | 53.57 mW (clock 16.41) |
| idle power in carrier search | <= 15% of full load | `idle-power` | 13.5% (6.408 of 47.556 mW) | 13.5% (6.787 of 50.116 mW) |
| DRC | none | drc | none | none |
| TopMetal2 space beside a line wider than 5 um over a run of more than 50 um (TM2.bR) | >= 5 um | `tm2-space` | missed: rings 3 um apart, pad strap slits 4 um wide (the grid checked in run 030, not in the release run) | missed: the same grid as release 1.1; the present grid passes on release 1.0's netlist, 0 gaps (run 030) |
| LVS | matches | lvs | 22 of 22 | 22 of 22 |
| memory BIST, final netlist | passes | `bist-netlist` | ends at 3.057 ms | ends at 3.057 ms |
| scan | 8 chains within one flop, flushed | `scan-shift` | eight of 794 flops, flushed over 1,604 shifts | eight of 807 to 808 flops, flushed over 1,632 shifts |
| control outputs after reset, four-state | none unknown | `xcheck` | 0 of 26 unknown | 0 of 26 unknown |
| clock gates | no gated clock without its clock, demodulator stopped in a pause | `gate-probes` | 56 gates on the patched RTL, all pass | 56 gates on the patched RTL, all pass |
| hand-off views | each read back | `views-1.1`, `views-1.2` | all read back ([read-back](runs/release-1.1-views-readback.txt)) | all read back ([read-back](runs/028-views-readback.txt)) |
| logic cells | about 32,000 ([estimate](runs/mf_mults.rst)) | size | 49,076 | 50,196 |
| floorplan | frozen outline, utilization against 52% | `check-floorplan` | 2,306 um, 52.0%, 8 chains of 794 | 2,306 um, 52.0%, 8 chains of 807 to 808 |

As the chip is one flat level, no separate flat-timing script is needed.
The worst path of each mode and corner is in
[runs/022-worst-paths.tsv](runs/022-worst-paths.tsv) for release 1.1,
which the release run's `make worst-paths SIGNOFF_FULL=build/signoff/eco`
equals, and in [runs/028-worst-paths.tsv](runs/028-worst-paths.tsv) for
release 1.2 (`make worst-paths SIGNOFF_FULL=build/signoff/eco` after run 028's sign-off).
[runs/signoff.csv](runs/signoff.csv) holds each sign-off's main figures.

## Open items

- Electromigration misses its limit at the rail-to-strap stacks of all
  three releases: five cuts a layer carry up to 0.103 mA against 0.0347 mA
  (power page, Electromigration; release 1.2 in run 028: 2.998 of the 60%
  share, 792 items over). The grid needs more cuts at each crossing, which an in-place step
  has not yet achieved. `signoff/pending` lists it. The in-place trial
  `eco/stack_cuts.tcl` stays in the tree, outside the build and CI; it was
  run at commit 4b2b389, on a copy of release 1.0's database, and left 48
  items over (power page, Electromigration).
- Release 1.2 has no release run from a clean checkout yet, and no
  signed-off layout on the present top-metal grid. Run 030 built release
  1.0's netlist on it and signed it off (`SIGNOFF PASS muriqui_crx: 30
  passed`, DRC and LVS among them), and the ECO of the current patch on
  that database to its final GDS, which `tm2-space` passes; the ECO's
  sign-off had failed slack and was stopped unfinished (drc, lvs and the
  later checks not ended) when the run was written up.
- Setup of release 1.2 on the present grid is missed
  (`muriqui_crx_eco:slack:setup/func/slow_1p08V_125C` and
  `muriqui_crx_eco:slack:setup/bist/slow_1p08V_125C`): -0.390 ns from the
  port `bp_ready` to `byte_port.ready_sample`, one endpoint, in run 030's
  sign-off. The hold passes' delay cells on that input left -0.260 ns, and
  the setup pass then buffered the output of one of them three times and
  kept the worse slack; `eco/passes.tcl` is not changed.
- Releases 1.0 and 1.1 as released, and run 028's layout of release 1.2,
  break the kit's recommended TopMetal2 space
  (`muriqui_crx_eco:drc:rule/TM2.bR`, and `muriqui_crx:drc:rule/TM2.bR`
  for release 1.0): their core rings are 3 um apart over 1,626 um on the
  north and south sides, and the slits of their pad straps on TopMetal2 are
  4 um wide over 52 to 60 um, 12 gaps in all (run 030, on that grid's
  TopMetal2). Sign-off's drc check passed them. Their layouts are not
  changed; the present grid has 5 um ([run 030](runs/030-topmetal2-space.rst)).
- The ECO goals `cells_removed` (at most 450) and `nets_rerouted` (at most
  4,000) are missed on the present grid: 470 and 4,146 in run 030's
  `signoff run --only frozen,goals` on the ECO's final database (run 028:
  401 and 3,819 on the old grid's). The apply on release 1.0's database
  rebuilt on this grid sweeps 470 cells; why 69 more cells are left without
  loads was not traced. `cells_added` passes (1,914 of 2,500).
- `signoff/pending` lists the setup and goal misses above with their
  figures; the TopMetal2 items stay here, not there.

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
  detector's operand and step logic anew; run 028 used 1,913, 401 and
  3,819.
- Run 028's clock-pin slew at the typical corner is 132.4 ps, under the
  150 ps limit but above run 026's 99.2 ps; the pin that sets it was not
  read.
- A carrier 35 to 41 kHz from its bin, at the edge of the loop's pull-in,
  can raise the lock while the loop holds it (demodulator description,
  Lock detector). On the model every such lock came with the loop's
  integral within 3.1 kHz of the carrier, but how soon the lock falls
  after a slip there was not measured. Relocks at 6 dB after a gap take
  longer than in release 1.1.
- The bench's processor time for release 1.2 was 33.3 s in run 026's
  sign-off, and 41 to 54 s on a shared machine in run 025, over the tool's
  40 s guide.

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
