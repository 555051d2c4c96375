run,record,netlist,stage,wns_func_ns,tns_func_ns,wns_bist_ns,hold_ns,overflow,drc,design_area_um2,die_um,note
001,001-flow-bring-up,stand-in core,place,,,,,1.0% gpl tiles,not run,603337,2260,stand-in logic not pipelined; timing not judged
002,002-first-placement,MF_MULTS 6,place,-8.051,-5831.584,-8.051,-0.606,2.2% gpl tiles,not run,1346436,2306,no repair after placement
003a,003-post-place-repair,MF_MULTS 6,place,-1.334,-18.545,-1.334,0.010,,not run,1359173,2310,stock repair; 60-cell rebuffer chain; 29 sdfrbpq_2
003b,003-post-place-repair,MF_MULTS 6,place,-1.018,-46.389,-1.018,0.011,,not run,1372280,2318,every adjacent rebuffer removed
003c,003-post-place-repair,MF_MULTS 6,place,-0.936,-4.622,-0.936,-0.018,,not run,1375127,2318,rebuffer runs of eight or more removed
005a,005-integrated-placement,MF_MULTS 5,place,-0.167,-2.418,-0.167,-0.003,,not run,1341197,2306,wirelength-driven placement
005b,005-integrated-placement,MF_MULTS 5,place,-0.128,-0.128,-0.128,-0.004,0 grt,not run,1338458,2306,pad straps; survivors 20 um off the west edge
005c,005-integrated-placement,MF_MULTS 5,place,-0.667,-11.201,-0.667,0.017,0 grt,not run,1339964,2306,wirelength-driven placement
005d,005-integrated-placement,MF_MULTS 5,place,0.256,0.000,0.256,0.003,,not run,1334887,2306,timing-driven placement on the netlist and floorplan of 005c
005e,005-integrated-placement,MF_MULTS 5 (a26cd51),place,0.239,0.000,0.239,0.007,0 grt,not run,1332372,2304,timing-driven placement; test_mode net unbuffered
005f,005-integrated-placement,MF_MULTS 5 (a26cd51),place,0.208,0.000,0.208,0.013,0 grt,not run,1332390,2304,test_mode net buffered; reference placement
008,008-placement-after-rtl-fixes,MF_MULTS 5 (commit 2e42422),place,0.009,0.000,0.009,0.001,,not run,1336467,2306,clean checkout as CI; demodulator adders now worst
006b,006-clock-tree-and-scan,MF_MULTS 5 (a26cd51),cts,-0.024,-0.024,,-0.320,,not run,,2304,scan heads on adc_clk; tree under the placed gates; insertion 4.04 ns
006f,006-clock-tree-and-scan,MF_MULTS 5 (a26cd51),cts,-0.059,-0.103,-0.059,-0.575,,not run,1423448,2304,gates at the middle of their loads; insertion 3.47 ns; shift hold -1.771
007a,007-first-route,MF_MULTS 5 (a26cd51),grt,-0.119,-0.478,-0.119,0.032,0 grt,not run,1432667,2304,port hold passes; shift hold -0.130
007b,007-first-route,MF_MULTS 5 (a26cd51),route,-1.124,-4.537,-1.124,-0.184,0 grt,0 router; deck not run,1434218,2304,routed and streamed without ECO; 285 antenna diodes; insertion 3.34 ns
009,009-demodulator-pipeline-trial,MF_MULTS 5 (2e42422 with a trial change),place,0.032,0.000,0.032,0.048,,not run,1353227,2306,filter and Farrow look-ahead stages; not merged
010,010-first-full-pass,MF_MULTS 5 (2e42422),signoff,-0.339,-0.446,-0.339,0.018,0 grt,167,1443922,2306,first GDS and whole signoff run; ECO timed at nominal capacitance; VDD-VSS short at pad straps
011,011-eco-and-second-sign-off,MF_MULTS 5 (2e42422),signoff,0.070,0.000,0.070,-0.249,0 grt,25,1444940,2306,ECO at signoff's capacitance; grid trimmed and straps slit; hold miss in capture from the skew pass; metal density open
012,012-clock-root-and-closure,MF_MULTS 5 (2e42422),signoff,-0.273,-2.685,-0.273,-0.005,0 grt,0,1426429,2306,gates at the clock root with repeater chains; buf_4 leaves; port registers at the mean; ECO mends slew by the SPEF; own metal fill and decap cells; recovery and clock-slew misses left
013,013-added-eco-passes,MF_MULTS 5 (2e42422),signoff,0.107,0.000,0.107,-0.007,0 grt,0,1426492,2306,"three ECO passes after the design passes (clock slew, setup, hold); recovery and clock-pin slew mended; output hold of bp_chan[0] and one 304 fF pin left; insertion 3.599 ns; idle 16.4%"
014,014-longer-pause-and-trunk,MF_MULTS 5 (28e6130),signoff,0.196,0.000,0.196,0.050,0 grt,0,1426897,2306,default search pause 160 units; trunk repeater at the root removed; port hold in the ECO; idle 13.5%; insertion 3.154 ns; crossings fail on a scan lockup latch after a synchronizer first stage (stitch fixed after the run); EM 1.069 in a cell pin
015,015-trunk-guides-and-stitch,MF_MULTS 5 (28e6130),signoff,0.124,0.000,0.124,0.062,0 grt,0,1426689,2306,scan stitch keeps synchronizer first stages off a chain head; trunk guides keep the root nets on Metal4 and Metal5 away from the pins; crossings pass; insertion 3.169 ns; EM 0.624 judged at the rail; idle 13.4%; only the mutants open
release-1.0,release-1.0,MF_MULTS 5 (28e6130),signoff,0.124,0.000,0.124,0.062,0 grt,0,1426689,2306,make signoff from a clean checkout of commit 0c89ed5 with an empty build folder; run 015's chip again: record passes on all 18 figures and the views read back as run 015's; only the mutants open
016,016-reacquisition-rule,model only,model,,,,,,,,,"re-acquisition rule chosen on the model: first burst after the drain in the bin that last locked, first-window node limit, stay limit, bin check; 59 to 82 of 96 frames on seeds 201-208, 48 to 94 on 217-224; not in the RTL"
017,017-eco-trial,release 1.0 + trial patches (rule B; rule F),eco,-3.833,-99.688,,,,not run,,2306,"functional ECO scripts on release 1.0's 6_final.odb; rule B: 261 cells added, 246 swept, -3.83 ns after the edit (copied offset arithmetic); rule F: 191 added, 13 swept, 3 new flops, -3.41 ns on the node-window limit; with that limit in a register 265 added (19 flops), -2.23 ns before repair, -0.358 ns after one setup pass; partial sign-off of the rule B trial: equiv fails at base[31], frozen on one moved buffer"
018,018-search-and-gain-tests,MF_MULTS 5 (28e6130),bench,,,,,,,,,"twelve runs: search past the last bin, sweep order, AGC gain trace, FIFO overflow, decoder latency sweep; bench, coverage and gatesim pass; mutants 25 of 30 as before; 51.9 s of processor time quiet, against 75.6 s"
019,019-release-1.1-eco,release 1.0 + eco/rtl.patch (rule F),eco,-0.422,-5.461,,-0.047,,not run,,2306,"release 1.1's ECO on release 1.0's 6_final.odb: 267 cells added (19 flops), 13 swept, edited cones proved (a false reuse caught), new flops renamed for the SPEF, passes holding release 1.0's cells in place; setup and hold at the last pass checks; frozen and equiv pass on the routed database (329 added, 13 removed, 745 nets); bench 17/17, coverage 99.2/98.8%, mutants 25/30 on the patched RTL, bench_relock_ms 0.219; GDS and whole sign-off not finished"
020,020-eco-joins,release 1.0 (rebuilt) + eco/rtl.patch (rule F; limit_load),eco,,,,,,not run,,2306,"run 019's ECO sign-off as read before its machine was replaced: slack fails (setup -0.138 ns, request_data to node_limit_first[14]; hold passes), electrical fails (A_BIST_ADDR[5] slew 0.628 ns on two survivor banks; 12 loads on a config clock leaf); patch loads the first-window limit a cycle after the write; apply takes nearest clock leaf and reset under 8 loads, buffered copies, same-leaf scan neighbours: 279 cells added (20 flops), 13 swept, 7 inputs moved; passes, GDS and sign-off not run"
021,021-eco-views-and-placement,"release 1.0 (rebuilt, digest as released) + eco/rtl.patch (rule F; limit_load)",eco,-0.383,-0.434,-0.383,0.007,,pass,,2306,"ECO sign-off with --record (commit 5b97d49): passes timed with sign-off's Liberty and rules; new cells settled among their neighbours, new nets over 8 loads buffered (first-window select path +1.47 ns at placement); 312 cells added, 13 removed, 661 nets, frozen pass; FAIL slack (-0.383 ns, subtraction into node_limit_first[15], release inverter sized back by the keep hook) and electrical (BIST address slew 0.609 ns behind two buf_1 repeaters of the passes; nine scan-enable buffers at 9-10 loads in capture); DRC, LVS, IR, power 51.030 mW, gatesim 24/24, bench 17/17, mutants 25/30 as released"
022,022-two-cycle-limit-and-final-passes,"release 1.0 (rebuilt in run 021) + eco/rtl.patch (rule F; limit over two cycles)",eco,0.071,0.000,0.071,0.050,,pass,,2306,"ECO sign-off with --record twice: after the sixteen passes (commit 128ca91) FAIL slack (setup -0.323 ns behind an unwired fanout buffer of a design pass; removal -0.039 ns in shift) and electrical (BIST address slew 0.618 ns); after five final passes judged on the extracted wires (commit 4e59bbf) SIGNOFF OPEN, 29 passed, open: mutants (tool: row); 369 cells added (30 flops, 16 scan join repeaters), 13 removed, 767 nets; power 51.011 mW; all eight own scripts pass (idle 13.5%, 8 chains of 794)"
023,023-clock-power,run 022 sign-off data (commit 4e59bbf),analysis,,,,,,not run,,2306,"workload clock power of release 1.1 by gated branch from run 022's sign-off folder (scripts/clock_power.tcl): clock group 15.522 mW over 1,676 cells equals sign-off's clock_power_mw; buf_16 tree cells and their nets 12.34 mW (79.5%); demodulator and filter multipliers half; register clock pins 12.106 mW outside the group"
release-1.1,release-1.1,"release 1.0 (0c89ed5 flow inputs) + eco/rtl.patch (rule F; limit over two cycles), commit 702d12d",signoff,0.071,0.000,0.071,0.050,,pass,1431698,2306,"make signoff from a clean checkout of commit 702d12d with an empty build folder and the locked limits beside it, 3 h 53 min on 15 cores: release 1.0 rebuilt with its recorded checksums and layout digest, the ECO with run 022's final netlist, database and layout digest; SIGNOFF OPEN, 30 passed, open: mutants (tool: row), lock and record (17 of 17) pass; all eight own scripts pass; views-1.1 read back, pinout-1.1 passes"
024,024-one-cell-library,"release 1.0 (rebuilt) + eco/rtl.patch (rule F; limit over two cycles), commit 9b1d6f4",eco,0.102,0.000,0.102,0.052,,pass,,2306,"one cell library (the kit's Liberty 0.1.4) in the flow, the ECO passes, both sign-off configurations and own scripts; release 1.1 on 0.1.4: setup -0.110 ns (clear_demod into nco_mixer), hold +0.018 ns; release 1.0's sign-off on 0.1.4 with --record: SIGNOFF OPEN on mutants, setup +0.072 ns, hold +0.029 ns; ECO passes judged on the extracted wires, 16 in place of 21 (setup sizing to +0.1 ns, scan input delay cells, fanout mend); framer timing check in the bench, mutants 26 of 30 on both RTLs; ECO sign-off with --record SIGNOFF PASS, 30 passed; 365 cells added, 13 removed, 3 resized, 760 nets; power 51.952 mW; not a release run"
025,025-release-1.2-eco,"release 1.0 (rebuilt) + eco/rtl.patch (rule G; qualified lock, three-cycle settled flag), commits 97a955c to fdf88aa",eco,,,,,,not read,,2306,"release 1.2 ECO, not a release run: qualified carrier lock (settled gain, 1,200 or 128-symbol dwell), SPI inputs from the falling edge (constraints/eco) with the frame clear moved ahead of spi_cs_n delay cells, EM read per um2 of cut area (miss: 195 stacks, 2.984), CI runs test-eco; apply 855 cells added, 85 swept, 1,315 nets; sign-off by 09:10 UTC: slack 84 of 84, electrical 33 of 37 (place14787/X 307.2 fF at the slow corner), lvs 22 of 22, the rest still running; mutants 27 of 30 on the RTL"
026,026-release-1.2-closure,"release 1.0 (rebuilt in run 025) + eco/rtl.patch (rule G; qualified lock, three-cycle settled flag), commit 85d28c3",eco,0.081,0.000,0.081,0.051,,pass,,2306,"release 1.2 ECO closed, not a release run: the passes buffer the loads of a release 1.0 cell whose larger size does not fit (run 025's place14787) and route a trunk net again with its neighbours where it leaves Metal4 away from its pins (pass 3: two jogs, 71 and 65 nets); sign-off SIGNOFF PASS muriqui_crx_eco, 30 passed (electrical 37 of 37, slack 84 of 84, gatesim 24 of 24, lvs 22 of 22) after the stale capacitance rows were removed; 896 cells added, 85 removed, 3 resized, 1,989 nets; power 52.106 mW; own scripts: em fails as pending (2.995), gate-probes timed out compiling, twice, inputs and the other seven pass"
027,027-lock-tracking-margin,"release 1.0 (rebuilt in run 025) + eco/rtl.patch (rule G; qualified lock with the mid-symbol tracking margin), commits 8006c85 to 0027990",eco,-27.626,-1672.972,,-0.425,,not run,,2306,"first ECO of the lock tracking margin, stopped in pass 1: setup -27.6 ns (func, slow) on new lock detector gates whose routed nets take long detours (0.4 to 0.6 pF), -12.3 ns after sizing; apply 1,841 cells added, 393 swept, 2,602 nets; sign-off not run"
028,028-lock-timing-eco,"release 1.0 (rebuilt in run 025) + eco/rtl.patch (rule G; lock tracking margin, mid-symbol average and margin over spare lock steps), commits 2163f29 to 98f7297",eco,0.097,0.000,0.097,0.051,,pass,,2306,"release 1.2 ECO of the current patch, not a release run: apply with global placement, fanout split and sizing of the new logic; SIGNOFF PASS muriqui_crx_eco, 30 passed"
029,029-lock-time-tail,model only,model,,,,,,,,,"lock time from the reset, 1,000 model draws a level (lock_qualify.py lock-time --trials 1000): rule G medians 80/85/278/396, slowest 394/495/2295/2826 symbol times, 1 and 11 first-burst misses at 6.9 and 6 dB; rules A and F the same slowest draws; documents only"
030,030-topmetal2-space,"release 1.0 rebuilt on the 5 um top-metal grid + eco/rtl.patch (current patch), commit 95ecebc",eco,-0.390,-0.390,-0.390,0.051,,not ended,,2306,"core rings 5 um apart and pad strap slits 5 um wide (TM2.bR); tm2-space passes on both final GDS files; release 1.0 netlist on the new grid SIGNOFF PASS muriqui_crx, 30 passed (setup +0.042 ns, hold +0.031 ns); ECO goals cells_removed 470 (at most 450) and nets_rerouted 4,146 (at most 4,000) missed; ECO passes end at setup -0.390 ns after pass 13 buffered a hold delay cell; ECO sign-off failed slack (-0.390 ns, bp_ready to byte_port.ready_sample) and was stopped before drc and lvs ended"
031,031-release-1.2-present-grid,"release 1.0 rebuilt on the 5 um top-metal grid (run 030) + eco/rtl.patch (current patch), commits d7222cc to 45aa258",eco,0.036,0.000,0.036,0.029,,pass,,2306,"release 1.2 on the present grid, not a release run: setup rounds keep no change that lowers the worst slack and buffer no delay cell, hold repair leaves endpoints with under 0.5 ns of func setup at the slow corner, sweep leaves 85 dead gates with open outputs (385 removed), capture-mode hold pass at the end; SIGNOFF PASS muriqui_crx_eco, 30 passed; 1,921 cells added, 385 removed, 3,830 nets rerouted; tm2-space passes; em missed (3.044)"
