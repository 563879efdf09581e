date,run,commit,stage,clk_core_wns_ns,tns_ns,hold_wns_ns,overflow,drc,core_area_um2,utilization_pct,cells,note
2026-12-22,first-synthesis,cb47ce3,synthesis,,,,,,,,34306,first synthesis of the full RTL at SEG = 128 (6485 registers)
2026-12-22,placement-1,fc4e71c,detailed placement,0.837,0.0,-0.639,,,2980243,53.5,40249,ideal clocks; hold left for the clock tree
2026-12-22,cts-1a,fc4e71c,clock tree,,,,,,2980243,,,trees in mode func at slow alone with the muxes in the south gap; latency clk_out 0.88-0.99 ns and clk_apb 0.77-0.83 ns; no repair
2026-12-22,route-1a,fc4e71c,routed,,0.0,0.016,0,0,2980243,54.5,,clk_adc and clk_out muxes at their pins; four scenes; worst setup 0.796 ns on extracted wires; hold at an SRAM address pin
2026-12-22,route-1b,fc4e71c,routed,,0.0,0.100,0,0,2980243,54.5,,repair on extracted wires after detailed route; sign-off timing setup 0.906 and hold 0.085 ns; 34 ports without buffer
2026-12-22,route-1c,fc4e71c,routed,0.884,0.0,0.100,0,0,2980243,54.3,42741,port buffers before the tree; worst setup 0.826 ns on clk_out
2026-12-22,signoff-1,cd71f93,GDS,0.847,0.0,0.088,0,0,2980243,54.3,42986,whole sign-off: setup 0.853 and hold 0.088 ns; layout checks pass; fails on the RTL bench and the configuration
2026-12-23,signoff-2,04c6008,sign-off,0.961,0.0,0.083,0,0,2995066,54.2,43034,SIGNOFF FAIL on mutants and record only; power 66.05 mW; IR drop 0.08%
2026-12-23,signoff-3,bb75829,sign-off,0.961,0.0,0.083,0,0,2995066,54.2,43034,make signoff at RTL freeze: SIGNOFF OPEN with mutants (all) the only open item; figures recorded
2026-12-23,signoff-4,aa44b6b,sign-off,0.978,0.0,0.080,0,0,2993800,54.3,43061,make signoff after the shared complex multiply: SIGNOFF OPEN with mutants (all 21 of 30) the only open item; figures recorded
2026-12-23,eco-1,12a8f06,eco,0.978,0.0,0.080,,,2993753,54.3,43055,ECO stage after routing and fixed outline; sign-off slack electrical antenna placement only; strict antenna deck 0 markers
2026-12-23,mutants-1,92803b0,bench,,,,,,,,,better tests on the nine full-draw survivors: signoff --only mutants 21 of 30 (control 16 of 20) before and after; T3 check found the FRAMES_ABORTED fault (fixed 9465381)
2026-12-23,views-1,c6612e4,views,,,,,,,,,make views on the sign-off 4 layout: antenna areas on all 176 signal pins; view check seen to fail on a missing value; pin table generated
2026-12-23,signoff-5,acc62b8,sign-off,0.848,0.0,0.064,0,0,2993753,54.2,43295,make signoff for release 1.0 from a clean clone: SIGNOFF OPEN with mutants (all 21 of 30) the only open item; strict antenna 0 markers; views read back; figures recorded
2026-12-23,signoff-6,3418e49,sign-off,0.848,0.0,0.064,0,0,2993753,54.2,43295,make signoff from a clean clone on a new machine: SIGNOFF OPEN with mutants (all 21 of 30) the only open item; runs/signoff.csv unchanged (every figure of signoff-5 reproduced); own checks pass
2026-12-23,bench-refactor-1,62bf635,bench,,,,,,,,,shared unit and top-level bench scaffolding: same logs and port traces; coverage 99.59/99.25%; control 16 of 20 and full 21 of 30 unchanged
2026-12-23,release-1,02193a6,release,0.848,0.0,0.064,0,0,2993753,54.2,43295,make signoff SIGNOFF_FLAGS=--release from a clean clone: SIGNOFF FAIL with mutants (all 21 of 30) the only failed check; record 16 of 16 figures equal to signoff-5; own checks pass
2026-12-23,mutants-2,35cfdc9,bench,,,,,,,,,control-draw survivors 92 100 104 105 worked from the RTL: none shows at a port under allowed inputs; draws 16 of 20 and 21 of 30 unchanged
2026-12-23,eco1-signoff-1,0f4b8bb,eco sign-off,0.743,0.0,0.039,0,,,54.0,,first ECO layout: clocks (slew 257 ps at new working-copy flops) and electrical (fanout 9 at a clock buffer; 16 ports without buffer) fail; frozen passes
2026-12-23,eco1-signoff-2,2a424d9,eco sign-off,0.849,0.0,0.064,0,0,2993750,54.0,,ECO on release 1.0: SIGNOFF OPEN with 29 passed and mutants (21 of 30) open; 541 cells added 238 removed 0 moved 1342 nets rerouted; recorded
2026-12-23,release-1.1,277ae97,release,0.849,0.0,0.064,0,0,2993753,54.0,,make signoff SIGNOFF_FLAGS=--release from a clean clone: release 1.0 and revision 1.1 each SIGNOFF FAIL with mutants (all 21 of 30) the only failed check; record 16 of 16 on both; own checks and views pass; 98 min
2026-12-23,compact-placement-1,7706385,detailed placement,0.833,0.0,-0.642,,,2240962,72.0,41520,compact derivative at 70.1% start utilization with its pin plan and 46 spare groups; ideal clocks
2026-12-23,compact-route-1,7706385,route,0.754,0.0,0.100,0,0,2240962,73.0,44078,compact derivative routed: no global-route overflow at the end; 0 router violations; own checks and strict antenna deck clean
2026-12-24,compact-signoff-1,4c68df2,sign-off,0.790,0.0,0.085,0,0,2240962,73.1,44071,make compact-signoff SIGNOFF_FLAGS=--record from a clean clone: SIGNOFF OPEN with 28 passed and mutants (21 of 30) open; own checks and views pass; recorded
2026-12-24,release-2.0,a885ace,release,0.790,0.0,0.085,0,0,2240962,73.1,44071,make compact-signoff SIGNOFF_FLAGS=--release from a clean clone: SIGNOFF FAIL with mutants (all 21 of 30) the only failed check; record 16 of 16; own checks and views pass; 46 min
2026-12-24,compact-power,0df6e50,power,,,,,,,,,signoff --only power on revision 1.1 and the derivative: 65.91 and 66.05 mW; +0.124 mW is switching on flop outputs of the FFT datapath (longer routes with more Metal5 and coupling); clock trees +0.016 mW in all; spare ties 5.2 pF with no power
2026-12-24,eco2-bench,abcf2e4,bench,,,,,,,,,revision 2.1 bench through the sign-off (19 of 19); coverage 99.59/99.27%; mutants 21 of 30 with 1.1's survivors and none in the new logic; nine planted faults of the new logic all caught
2026-12-24,eco2-route-trials,d61731b,route,0.754,0.0,0.100,0,0,2240962,73.1,44071,"five runs of the metal-only ECO stage on 2.0's routed database: 2 then 1 router markers (unreachable spare output under held Metal2; tie net rerouted round a held wire), then hold -0.004 and +0.001 ns on the chain neighbour's scan pin; the committed stage ends with 0 markers and 2.0's timing; 24 nets rerouted"
2026-12-24,eco2-signoff-working,6e14150,sign-off,0.790,0.0,0.085,0,0,2240962,73.1,44071,signoff of revision 2.1 on the working build: 29 passed; mutants (21 of 30) open; record failed for want of a row; frozen 0 changes; nets rerouted 24
2026-12-24,eco2-signoff-1,7e0e42e,sign-off,0.790,0.0,0.085,0,0,2240962,73.1,44071,revision 2.1 from a clean clone: make eco2-gds then signoff --record (SIGNOFF OPEN with 29 passed and mutants open) and the own checks and views each with exit 0; recorded; 64 min
2026-12-24,lp-trace,5fcc36a,power,,,,,,,,,"signoff --only power of revision 2.1 over pulses 1-2 and 17-18: 71.29 and 71.26 mW against 66.05 whole; flop clock pins 21.8 mW, 17.5 of it on idle edges steady; clk_core tree 9.82 mW, 816 leaves of up to 8 sinks; transpose reads in empty slots; gating ceiling 6.6 to 9.4 mW"
2026-12-24,release-2.1,0ae4c08,release,0.790,0.0,0.085,0,0,2240962,73.1,44071,make signoff --release of 1.0 1.1 2.0 2.1 from a clean clone: each SIGNOFF FAIL on the listed mutant row alone (29/30/29/30 passed); record 16 of 16 each; own checks and views exit 0; DEFs byte for byte; make exit 2 naming the four sign-off steps; 2 h 54 min
2026-12-24,lp-layout-1,17f8378,route,1.004,0.0,0.077,0,0,2240962,74.0,45165,"release 2.2 routed with 48 clock gates and the 130 ps leaf slew aim: --only power 56.008 mW whole (2.1 66.05), 61.44/61.47 mW over pulses 1-2 and 17-18 (2.1 71.29/71.26); --only slack electrical pass; own checks and views exit 0; lockstep 0 mismatches; no whole sign-off"
2026-12-24,lp-mutants,477078c,bench,,,,,,,,,"survivors of the 2.2 draw traced (all 20 of 30, control 16 of 20): nine are 2.1's renumbered; new 4 and 105 (read-data gate without ~settled) pass the bench and fail the lockstep; 106 changes FRAMES_SENT after 32,768 frames: make lp-survivors passes on 2.2 and fails on it"
2026-12-24,lp-layout-2,9ce90c4,route,1.004,0.0,0.077,0,0,2240962,74.0,45165,"recorded sign-off try 1 at 0946f1e stopped on antenna FAIL (net3081 Metal2 ratio 214.24 at an SRAM address pin, gate area counted from Metal3 by the router); SRAM gate areas also on the pin layer for 2.2: one more jumper, 8 DEF lines; --only antenna pass, slack electrical power routing pass (56.008 mW); 70 clock gates read at three corners, worst load 21.7 fF"
2026-12-24,lp-signoff-1,b51bd1e,signoff,1.004,0.0,0.077,0,0,2240962,73.7,45165,"make lp-signoff --record from a clean clone: SIGNOFF OPEN, 28 passed, the listed mutant draw open; 56.008 mW against the 59.4 mW goal (goals pass), windows 61.435/61.468 mW; DRC, LVS, antenna, strict deck clean; IR 0.087%; own checks, views, lockstep, clock gates exit 0; make exit 0; 74 min"
2026-12-24,release-2.2,08ee798,release,1.004,0.0,0.077,0,0,2240962,73.7,45165,"make signoff --release of 1.0 1.1 2.0 2.1 2.2 from one clean clone: each SIGNOFF FAIL on the listed mutant row alone (29/30/29/30/29 passed); record 16 of 16 each; own checks, views, lockstep, clock gates exit 0; DEFs byte for byte; make exit 2 naming the sign-off steps; 3 h 50 min"
2026-12-25,fast-profile,e1329db,route,-0.155,,,,,2240962,,,"release 2.2's routed layout timed with the speed grade's func SDC (7.142 ns, 0.215 ns uncertainty), slow corner: 164 failing endpoints, 154 of them SRAM read data (frame buffer -0.155 and -0.128, state banks -0.034 and -0.036), 8 datapath; useful skew chosen per macro pair"
2026-12-25,fast-layout-1,d06e0c4,route,-0.044,,,,,2240962,,,"capture flops with the shorter setup, one buffer after each read-data gate, offsets capped at 0.30 then 0.34 ns: frame buffer reads -0.019 and -0.044; a buffer step of 0.08 to 0.15 ns too coarse"
2026-12-25,fast-layout-2,,route,0.004,,,0,0,2240962,,,"settings not committed (between d06e0c4 and 9d13ec3); best-first moves over buffers and leaf sizes, target 0.10 ns for every bank: setup met but three SRAM offsets over 0.35 ns after routing (up to 0.366)"
2026-12-25,fast-layout-3,8ed864d,route,0.009,0.0,0.100,0,0,2240962,70.8,45366,"per-macro targets and offsets, legalized trials, trim on extracted wires in the ECO stage: final DEF a035881d39f2, hold +0.212 slow / +0.100 fast; SRAM offsets at most 0.341 ns; clock report 0 failures; --only slack,clocks,electrical,structure pass (setup +0.017, hold +0.073)"
2026-12-25,fast-signoff-1,e34e98e,signoff,0.017,0.0,0.073,0,0,2240962,70.8,45359,"make fast-signoff --record from a clean clone: SIGNOFF OPEN, 28 passed, the listed mutant draw open (20 of 30); DRC, LVS, antenna, strict deck clean; IR 0.108%; 61.191 mW (2.2 56.008), windows 66.611/66.641 (make fast-power-split at 2e3fd4e); own checks, clock gates, planted-fault tests exit 0; make exit 2 on fast-views (views' func copy could not read func.sdc), mended at 165dd78 and fast-views passed in the same clone; 73 min"
2026-12-25,release-3.0,0a83cc2,release,0.017,0.0,0.073,0,0,2240962,70.8,45359,"from one clean clone: make releases-rebuild 15 of 15 same as release 2.2's run (247 s), releases-rebuild-test fails the moved spare; make fast-signoff --release: SIGNOFF FAIL on the listed mutant row alone (29 passed), record 16 of 16; own checks, views, planted-fault tests, clock gates, same-rtl exit 0; DEF a035881d39f2; make exit 2 naming signoff-3.0; 61 min"
2026-12-25,fast31-layout-1,86e1076,route,0.046,0.0,0.101,0,0,2240962,,,"release 3.1 with the reader, unwrapper and APB patches only (capture and output patches not yet in): sign-off --only slack +0.061 / +0.087; frame buffer offsets 0.296 to 0.335 ns"
2026-12-25,fast31-layout-2,e68d194,route,0.021,0.0,0.100,0,0,2240962,71.0,45510,"release 3.1 with every patch, final DEF 263298959ec5: sign-off --only slack,clocks,electrical,structure,crossings,rtl,equiv pass, setup +0.006 (frame buffer bank 1 read) / hold +0.078; clock report 0 failures, clk_core skew 0.384, offsets at most 0.344; own checks exit 0"
2026-12-25,fast31-signoff-1,3f17917,signoff,0.006,0.0,0.078,0,0,2240962,71.0,45510,"make fast31-signoff --record from a clean clone: SIGNOFF OPEN, 27 passed, the listed mutant draw open (20 of 30, control 17 of 20); DRC, LVS, antenna, strict deck clean; IR 0.098%; 61.408 mW; DEF 263298959ec5; own checks, views, repair runs, reset race, equivalence and planted faults exit 0; make exit 0; 94 min"
2026-12-25,release-3.1,0592f0c,release,0.006,0.0,0.078,0,0,2240962,71.0,45510,"from one clean clone: make releases-rebuild 18 of 18 same as release 3.0's run (312 s), releases-rebuild-test fails the moved spare; make fast31-signoff --release: SIGNOFF FAIL on the listed mutant row alone (28 passed), record 16 of 16; own checks, views, repair runs, reset race, equivalence and planted faults exit 0; DEF 263298959ec5; make exit 2 naming signoff-3.1; 70 min"
2026-12-25,fast32-layout-1,2e322c9,route,-0.004,-0.017,0.101,0,0,2240962,71.0,,"release 3.2 RTL of 2e322c9 laid out with FLOW_LEVEL=fast (3.0's level settings): frame buffer bank 1 routed 0.363 to 0.368 ns behind its macro, the trim's largest pull took it to 0.303 ns; sign-off --only slack,electrical pass at setup +0.002 / hold +0.083"
2026-12-25,fast32-layout-3,8bdfecd,route,0.009,0.0,0.101,0,0,2240962,71.0,45676,"release 3.2 with the trim's least_pull and a 0.345 ns limit (level_fast32.tcl): bank 1 trimmed to 0.306 to 0.312 ns; sign-off --only slack,electrical setup +0.015 / hold +0.083; clock report 0 failures, offsets at most 0.341; 71 clock gates; equivalence exit 0; DEF 6b60b80380af"
2026-12-25,fast32-signoff-1,d2c8eec,signoff,0.015,0.0,0.083,0,0,2240962,71.0,45676,"make fast32-signoff --record from a clean clone: SIGNOFF OPEN, 27 passed, the listed mutant draw open (20 of 30, control 17 of 20); DRC, LVS, antenna, strict deck clean; IR 0.101%; 61.824 mW; DEF 6b60b80380af; own checks, views, port and repair runs, reset race, equivalence and planted faults exit 0; make exit 0; 74 min"
2026-12-26,release-3.2,6ad1204,release,0.015,0.0,0.083,0,0,2240962,71.0,45676,"from one clean clone: make releases-rebuild 21 of 21 same as release 3.1's run (406 s), releases-rebuild-test fails the moved spare; make fast32-signoff --release: SIGNOFF FAIL on the listed mutant row alone (28 passed), record 16 of 16; own checks, views, port and repair runs, reset race, equivalence and planted faults exit 0; DEF 6b60b80380af; make exit 2 naming signoff-3.2; 77 min"
