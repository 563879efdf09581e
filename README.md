# Rivulet-DAS

Rivulet-DAS is a spatial-FFT strain processor for one fiber of a distributed acoustic sensing
interrogator. It captures 12-bit I/Q samples at 80 MS/s, cuts each 4,096-sample record into overlapping
128-sample segments, transforms them along range, keeps 32 bins around the programmed spatial carrier and
turns them into per-channel phase, a gauge-length difference and an unwrapped strain rate. Every pulse gives
one frame of 1,024 channels of 16-bit strain rate on AXI4-Stream, with APB4 registers for control. The block
is one flat level, `rivulet_das`, in IHP SG13G2 at 120 MHz, with four clock domains and seven SRAMs.

Release 1.0 is the block itself, and release 1.1 adds a programmable outlier rule as a functional ECO on
its routed layout. Release 2.0 lays revision 1.1 out again in an outline 24.8% smaller, with a pin plan and
spare cells, and revision 2.1 (`ID` 0x5244_0003, `STATUS.STOP_REQ`) is a metal-only ECO on those spares:
eight spares used, 24 nets rerouted, no cell added, moved or resized. Release 2.2 lays 2.1 out
again in 2.0's outline and pin plan with 48 clock gates and a smaller clk_core tree, at 56.0 mW on the workload
against 2.1's 66.05 mW. Release 3.0 is a speed grade of 2.2: the same RTL with clk_core at 140 MHz,
laid out again in 2.0's outline and pin plan, with useful skew at the 512-word SRAMs. Release 3.1 repairs
3.0: records behind a ring overrun, frames cut by a core reset just after their decision, a configuration
loaded on a decision edge, and the capture and output stages' domain resets, laid out again at 140 MHz.
Release 3.2 repairs 3.1's AXI4-Stream port, which now drops `axis_tvalid` and holds its word from the
assertion of an output reset, also with clk_out stopped, again laid out at 140 MHz. The release notes give
each change.

<img src="runs/fast32-layout.png" width="480" alt="Release 3.2, routed: SRAMs along the long edges and in the middle, ADC pins west, AXI4-Stream east">

## Status

Nothing is signed off. Only `SIGNOFF PASS` from the machine's `signoff` command signs a level off. The
release run of revision 2.1 (commit `0ae4c08`, `make signoff SIGNOFF_FLAGS=--release` of all four levels from
one clean checkout, 2 h 54 min) ends in `SIGNOFF FAIL` on 1.0, 1.1, 2.0 and 2.1 with one failed check on
each: the mutant check's full draw, listed in `signoff/pending`. The bench catches 21 of 30 mutants where 26
are needed, and 1.1, 2.0 and 2.1 share the RTL and bench that the draw judges, apart from 2.1's two new
register bits. Every other check passed, the comparison with the recorded figures included, and so did the
own checks and views of every level; make ends with status 2 and names the four sign-off steps. The earlier
release runs of 1.0 (`02193a6`), 1.1 (`277ae97`) and 2.0 (`a885ace`) gave the same verdicts. Release 2.2 is
released at `08ee798` and not signed off: the release run of all five levels from one clean checkout
(run record release 2.2, 3 h 50 min) ends in `SIGNOFF FAIL` on each level with the listed mutant draw the only
failed check (29, 30, 29, 30 and 29 passed on 1.0, 1.1, 2.0, 2.1 and 2.2), every recorded figure within its
tolerance and every own check and view passing. 2.2's recorded whole sign-off (release 2.2 sign-off 1,
`b51bd1e`) ends in `SIGNOFF OPEN` with its draw at 20 of 30, and meets the power goal there: 56.008 mW on
the workload against at most 59.4 mW. Release 3.0 is released at `0a83cc2` and not signed off: its release run (run
record release 3.0) ends in `SIGNOFF FAIL` with the listed mutant draw the only failed check (29 passed, 20
of 30 on 2.2's RTL and draw), every recorded figure within its tolerance and every own check passing, and
from the same checkout 1.0 to 2.2 rebuild byte for byte. Timing closes at 7.142 ns with setup +0.017 ns and
hold +0.073 ns (release 3.0 sign-off 1, `e34e98e`, `SIGNOFF OPEN`). Release 3.1, the repair of 3.0, is
released at `0592f0c` and not signed off: its release run (run record release 3.1,
70 min) ends in `SIGNOFF FAIL` with the listed mutant draw the only failed check (28 passed, record 16 of 16),
every own check passing and make naming the sign-off step alone, and from the same checkout 1.0 to 3.0
rebuild byte for byte (18 of 18 files). Its recorded whole sign-off from a clean checkout (release 3.1 sign-off
1, `3f17917`, 94 min) ends in `SIGNOFF OPEN` with the listed mutant draw the only open check (20 of 30, the
three repair runs included), every other check passing, setup +0.006 ns and hold +0.078 ns at 7.142 ns, and
every own check, view, repair run, reset race and equivalence proof with its planted fault ending with status
0. Release 3.2, the repair of 3.1's output port and the level to integrate, is released at `6ad1204` and not
signed off: its release run (run record release 3.2, 77 min) ends in `SIGNOFF FAIL` with the listed mutant draw
the only failed check (28 passed, record 16 of 16), every own check passing and make naming the sign-off step
alone, and from the same checkout 1.0 to 3.1 rebuild byte for byte (21 of 21 files). Its recorded whole sign-off from a clean checkout (release 3.2 sign-off 1, `d2c8eec`, 74 min) ends in
`SIGNOFF OPEN` with the listed mutant draw the only open check (20 of 30, the port and repair runs included),
every other check passing, setup +0.015 ns and hold +0.083 ns at 7.142 ns, and every own check, view, port
and repair run, reset race and equivalence proof with its planted fault ending with status 0. Releases 3.1
and 3.2 were laid out from synthesis, so neither has an ECO script. The release notes list what else is open
or was not run.

## Targets

| Target | Limit | 1.0 | 1.1 | 2.0 | 2.1 | 2.2 | 3.0 (140 MHz) | 3.1 (140 MHz, repair) | 3.2 (140 MHz, port repair) |
|---|---|---|---|---|---|---|---|---|---|
| Outline, 1.6 : 1, long side west-east | at most 3,071,500 um2 (2.0: 2,330,000) | 2,208.00 x 1,391.04 um, 3,071,416 um2, fixed; sign-off 5 `acc62b8` | unchanged, frozen check passed with 0 cells moved; ECO sign-off 2 `2a424d9` | 1,914.24 x 1,205.82 um, 2,308,229 um2; compact sign-off 1 `4c68df2` | unchanged, frozen check passed with 0 base-layer, placement and outline changes; ECO 2 sign-off 1 `7e0e42e` | 2.0's die and pin plan, 1,914.24 x 1,205.82 um, 2,308,229 um2; release 2.2 sign-off 1 `b51bd1e` with its own floorplan and pin plan checks | 2.0's die and pin plan, 2,308,229 um2; release 3.0 sign-off 1 `e34e98e` with its own floorplan and pin plan checks | 2.0's die and pin plan, 2,308,229 um2; release 3.1 sign-off 1 `3f17917` with its own floorplan and pin plan checks | 2.0's die and pin plan, 2,308,229 um2; release 3.2 sign-off 1 `d2c8eec` with its own floorplan and pin plan checks |
| Utilization at the start of placement | 52% (2.0: 70% within 2 points) | 52.0% (54.2% routed); placement 1 `fc4e71c`, sign-off 5 `acc62b8` | - | 70.1% (73.1% routed); floorplan check and compact sign-off 1 `4c68df2` | - (2.0's cells and places, frozen) | 70.2% (73.7% routed); low-power layout 1 `17f8378`, release 2.2 sign-off 1 `b51bd1e` | 70.8% (73.7% routed); release 3.0 sign-off 1 `e34e98e` | 71.0% (73.8% routed); release 3.1 sign-off 1 `3f17917` | 71.0% (74.0% routed); release 3.2 sign-off 1 `d2c8eec` |
| Core cycles per frame (`FIGURE frame_cycles`) | at most 5,504 | 5,504; sign-off 5 bench `acc62b8` | - | 5,504; compact sign-off 1 `4c68df2` | 5,504; ECO 2 sign-off 1 `7e0e42e` | 5,504; release 2.2 sign-off 1 `b51bd1e` | 5,504 at 7.142 ns; release 3.0 sign-off 1 `e34e98e` | 5,504 at 7.142 ns; release 3.1 sign-off 1 `3f17917` | 5,504 at 7.142 ns; release 3.2 sign-off 1 `d2c8eec` |
| Worst setup (slow, 5% OCV, 3% uncertainty) and hold (slow, typical, fast), func / shift | >= 0 | setup +0.848 / +18.09, hold +0.064 / +0.113 ns; sign-off 5 `acc62b8` | setup +0.849 / +19.025, hold +0.064 / +0.092 ns; ECO sign-off 2 `2a424d9` | setup +0.790 / +18.608, hold +0.085 / +0.119 ns; compact sign-off 1 `4c68df2` | setup +0.790 / +18.607, hold +0.085 / +0.119 ns; ECO 2 sign-off 1 `7e0e42e` | setup +1.004 / +17.365, hold +0.077 / +0.094 ns; release 2.2 sign-off 1 `b51bd1e` | at 7.142 ns: setup +0.017 / +18.598, hold +0.073 / +0.102 ns; release 3.0 sign-off 1 `e34e98e` | at 7.142 ns: setup +0.006 / +16.950, hold +0.078 / +0.109 ns; release 3.1 sign-off 1 `3f17917` | at 7.142 ns: setup +0.015 / +15.418, hold +0.083 / +0.118 ns; release 3.2 sign-off 1 `d2c8eec` |
| Clock skew per domain (clk_out), insertion, slow | 0.6 ns (0.5 ns), 2.7 ns | clk_core 0.142, clk_out 0.059, insertion 1.654 ns; own clock report, sign-off 5 `acc62b8` | clk_core 0.201, insertion 1.714 ns; own clock report, release 1.1 run `277ae97` | clk_core 0.160, clk_out 0.041, insertion 1.649 ns; own clock report `4c68df2` | clk_core 0.160, clk_out 0.041, clk_apb 0.035, insertion 1.649 ns; own clock report `7e0e42e` | clk_core 0.157, clk_out 0.098, insertion 1.699 ns; own clock report, release 2.2 sign-off 1 `b51bd1e` | SRAM pins counted: clk_core 0.492 (at most 0.5 with useful skew), clk_out 0.270, insertion 1.836 ns; SRAM offsets at most 0.341 ns; own clock report, release 3.0 sign-off 1 `e34e98e` | SRAM pins counted: clk_core 0.384 (at most 0.5 with useful skew), clk_out 0.230, insertion 1.605 ns; SRAM offsets at most 0.344 ns; own clock report, release 3.1 sign-off 1 `3f17917` | SRAM pins counted: clk_core 0.348 (at most 0.5 with useful skew), clk_out 0.272, insertion 1.737 ns; SRAM offsets at most 0.341 ns; own clock report, release 3.2 sign-off 1 `d2c8eec` |
| Recovery / removal, every domain and corner | >= 0 | >= 2.383 / >= 0.227 ns; own clock report, sign-off 5 `acc62b8` | >= 2.340 / >= 0.229 ns; ECO sign-off 2 `2a424d9` | >= 2.163 / >= 0.209 ns; own clock report `4c68df2` | >= 2.163 / >= 0.209 ns; own clock report `7e0e42e` | >= 1.852 / >= 0.220 ns; own clock report, release 2.2 sign-off 1 `b51bd1e` | >= 1.100 / >= 0.180 ns; release 3.0 sign-off 1 `e34e98e` | >= 1.346 / >= 0.227 ns; release 3.1 sign-off 1 `3f17917` | >= 0.999 / >= 0.221 ns; release 3.2 sign-off 1 `d2c8eec` |
| Static IR drop per rail | 3% | 0.078% (0.94 mV) at the chip's TopMetal2 crossings; sign-off 5 `acc62b8` | - | 0.093% (1.11 mV); compact sign-off 1 `4c68df2` | 0.093% (1.11 mV); ECO 2 sign-off 1 `7e0e42e` | 0.087% (1.04 mV); release 2.2 sign-off 1 `b51bd1e` | 0.108% (1.29 mV); release 3.0 sign-off 1 `e34e98e` | 0.098% (1.17 mV); release 3.1 sign-off 1 `3f17917` | 0.101% (1.22 mV); release 3.2 sign-off 1 `d2c8eec` |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1; DRC (kit deck), LVS, router markers; strict antenna deck | as stated; clean; ratio at most 200 (220 may stand) | as stated, clean with the extra rules, markers 0, strict deck no violation; sign-off 5 `acc62b8`, `make antenna-strict` on its layout | clean, markers 0, strict deck 0 markers; ECO sign-off 2 `2a424d9`, release 1.1 run with its own checks `277ae97` | as stated, clean, markers 0, strict deck 0 markers; compact sign-off 1 and its own checks `4c68df2` | as stated, clean, markers 0, strict deck 0 markers; 9 masks differ from 2.0 (Metal1 to Metal5, Via1 to Via4); ECO 2 sign-off 1 `7e0e42e` and its own checks | as stated, clean, markers 0, strict deck 0 markers; release 2.2 sign-off 1 `b51bd1e` and its own checks | as stated, clean, markers 0, strict deck 0 markers; release 3.0 sign-off 1 `e34e98e` and its own checks | as stated, clean, markers 0, strict deck 0 markers; release 3.1 sign-off 1 `3f17917` and its own checks | as stated, clean, markers 0, strict deck 0 markers; release 3.2 sign-off 1 `d2c8eec` and its own checks |
| Line / branch coverage | 90% | 99.6% / 99.3%; sign-off 5 `acc62b8` | 99.59% / 99.27%; ECO sign-off 2 `2a424d9` and CI | 99.59% / 99.27%; compact sign-off 1 `4c68df2` | 99.59% / 99.27%; ECO 2 sign-off 1 `7e0e42e` | 99.61% / 99.32%; release 2.2 sign-off 1 `b51bd1e` | 99.61% / 99.44%; release 3.0 sign-off 1 `e34e98e` | 99.63% / 99.35%; release 3.1 sign-off 1 `3f17917` | 99.63% / 99.35%; release 3.2 sign-off 1 `d2c8eec` |
| Mutant check, full draw (control) | 85% (70%) | 70%, 21 of 30, **open** (control 80%, 16 of 20); sign-off 5 `acc62b8`, release 1 `02193a6` | 70%, 21 of 30, **open** (control 80%); ECO sign-off 2 `2a424d9`, release 1.1 run `277ae97` | 70%, 21 of 30, **open** (control 80%); compact sign-off 1 `4c68df2` | 70%, 21 of 30, **open** (control 80%), no drawn mutant in the new logic; ECO 2 sign-off 1 `7e0e42e` | 66.7%, 20 of 30, **open** (control 80%), survivors traced; release 2.2 sign-off 1 `b51bd1e` | 66.7%, 20 of 30, **open** (control 80%), 2.2's RTL and survivors; release 3.0 sign-off 1 `e34e98e` | 66.7%, 20 of 30, **open** (control 85%), repair runs included; release 3.1 sign-off 1 `3f17917` | 66.7%, 20 of 30, **open** (control 85%), port and repair runs included; release 3.2 sign-off 1 `d2c8eec` |
| Power of the workload, typical corner | no limit (2.2: at most 59.4 mW) | 65.8 mW; sign-off 5 `acc62b8` | 65.91 mW; release 1.1 run `277ae97` | 66.05 mW; compact sign-off 1 `4c68df2` | 66.05 mW; ECO 2 sign-off 1 `7e0e42e` | 56.008 mW, goal 59.4 met (61.4 mW over the steady pulses); release 2.2 sign-off 1 `b51bd1e` | 61.191 mW, no goal (66.6 mW over the steady pulses); release 3.0 sign-off 1 `e34e98e` | 61.408 mW, no goal (steady pulses not run); release 3.1 sign-off 1 `3f17917` | 61.824 mW, no goal (steady pulses not run); release 3.2 sign-off 1 `d2c8eec` |
| Metal-only ECO size (2.1) | 0 cells added, removed, moved, resized; rerouted nets at most twice the stage's estimate (48) | - | - | - | 0, 0, 0, 0; 24 nets rerouted; ECO 2 sign-off 1 `7e0e42e` | - | - | - | - |

Per-domain recovery and removal slack from the own clock script (`make clock_report`, sign-off 5 layout, ns):

| Clock | Recovery slow / fast | Removal slow / fast |
|---|---|---|
| clk_core | 2.828 / 4.742 | 0.645 / 0.227 |
| clk_adc | 3.223 / 4.854 | 0.776 / 0.279 |
| clk_out | 2.383 / 4.509 | 0.745 / 0.267 |
| clk_apb | 3.298 / 4.884 | 0.950 / 0.355 |

## Building

The build needs the `signoff` command, the team's synthesis, layout, simulation and equivalence tools (see
`tools/README.rst`), OpenROAD, Verilator, KLayout, Magic and Netgen as the sign-off command uses them,
Python 3 with NumPy and pytest, and the z3 solver for the ECO patch. `build/` may be a link to a cache
folder, and every result is rebuilt from committed files.

`make test` is the test command, which continuous integration runs (20 to 30 minutes, steps in
`tests/run_all.sh`). It covers the models, cases and unit benches of 1.0, 1.1 and 2.1, the bench on all
seven copies with mutants and coverage on 3.2, the repair runs of 3.1 and their failures on 3.0's RTL, the
reset race of 3.1's capture and output stages and its failures on 3.0's, the port runs and port-checked
reset race of 3.2 and their failures on 3.1's RTL, the grade's clock-figure case and
its planted faults, the comparison of 3.0's RTL with 2.2's, the planted gate fault and invariant breaks of the 2.2 lockstep, the planted wrong enable of its unit proofs, the counter wrap case, placement of 1.0 and 2.0 with their own checks, proofs,
planted faults and early sign-off runs, the strict antenna check on planted plates, and the scan shift and
reset simulations. `make signoff` builds 1.0, 1.1, 2.0, 2.1, 2.2, 3.0, 3.1 and 3.2 in turn from a clean checkout to GDS and runs
the sign-off, own checks, strict antenna deck and views on each (3 h 50 min for the first five in the release
run of 2.2; 73 min for 3.0 alone in release 3.0 sign-off 1). `make releases-rebuild` rebuilds 1.0 to 3.1 to
routed DEF and GDS and compares each netlist, DEF and GDS with release 3.1's release run
(`runs/release-3.1.sha256`). Every
step runs, and a step that ends non-zero is named with its exit status.
`SIGNOFF_FLAGS=--record` records the figures, and `SIGNOFF_FLAGS=--release` applies the release bars and
compares the figures with the record.

| Level | Make targets |
|---|---|
| 1.0 | `make` (synthesis to detailed placement and the floorplan check), `gds` (clock trees, routing, the ECO on extracted wires, GDS), `antenna-strict` (strict deck on the GDS, ten minutes), `antenna-strict-test` (planted plates), `views` (hand-off views, read back and checked), `pin_table` (the integration notes' pin table), `power-corners` (slow and fast corners), the own checks `clock_report` (skew with the SRAM clock pins counted, each SRAM clock pin's offset from its capture registers and the SRAM enable setup, at the slow, typical and fast corners), `scan-sim`, `reset-sim`, and the planted-fault tests `floorplan-routed-test` (the floorplan check on planted faults of the routed database) and `clock-report-test` (the clock report on a copy with an SRAM clock pin moved early; `CLOCK_REPORT_BUILD` names another level's build) |
| 1.1 | `eco-sources` (patched copy in `build/eco1/src`), `eco-synth`, `eco1-place`, `eco1-route` and `eco1-gds` (ECO stages on the routed database of 1.0), `eco1-signoff`, `eco1-checks`, `eco1-views`, `eco1-equivalence`, `eco1-image`, `eco1-faults` (nineteen planted faults, six minutes) |
| 2.0 | `compact-place` or `compact-gds` (synthesized again and laid out in `build/compact`), `compact-signoff`, `compact-checks`, `compact-views`, `compact-images`, the CI steps `compact-ci-flow`, `compact-pins-test`, `compact-spares-test`, the planted-fault tests of the routed checks `compact-abstract-pins-test` and `compact-floorplan-test`, and `compact-pin-plan` (from the top's ports), `compact-pin-table`, `compact-spare-table` (integration notes) |
| 2.1 | `eco2-sources` (1.1's copy with the 2.1 patches in `build/eco2/src`), `eco2-synth`, `eco2-edit`, `eco2-route` and `eco2-gds` (metal-only ECO stages on the routed database of 2.0), `eco2-signoff`, `eco2-checks`, `eco2-views`, `eco2-equivalence`, `eco2-image`, `eco2-spare-table`, `eco2-mask-nets` (nets behind each changed mask, and the layers of a cut-only stage), the planted-fault tests `eco2-spares-test`, `eco2-masks-test` and `eco2-mask-nets-test`, `eco2-faults` (nine planted RTL faults, three minutes), `eco2-reset-sim` |
| 2.2 | `lp-sources`, `lp-synth`, `lp-place`, `lp-cts`, `lp-clock-tree`, `lp-gds` (laid out again in `build/lp`), `lp-signoff`, `lp-checks`, `lp-views`, `lp-lockstep` (2.1 and 2.2 RTL side by side on every bench run, with the invariants that some gates rest on), `lp-bench`, `lp-idle-edges` and `lp-gate-savings` (idle clock edges and the gates' expected savings), `lp-power-windows` (power over the steady pulses), `lp-equivalence-21` (no answer), `lp-equivalence-units` (each changed unit against 2.1's; the SRAM wrappers stay open, so it ends non-zero), `lp-survivors` (status counters through bit 15 and the wrap, for a survivor of the mutant draw), `lp-clock-gates` (each gate's sinks, load, slew and enable timing at three corners), `lp-enable-cones` (cells in the gates' enable cones), and the planted-fault tests `lp-lockstep-fault`, `lp-lockstep-invariant-fault`, `lp-equivalence-units-fault`, `lp-survivors-fault`, `lp-clock-gates-test`, `lp-enable-cones-test`, `lp-pins-test`, `lp-spares-test`, `lp-abstract-pins-test`, `lp-floorplan-test` |
| 3.0 | `fast-sources` (2.2's copy, in `build/fast/src`), `fast-synth`, `fast-place`, `fast-cts`, `fast-clock-tree`, `fast-gds` (laid out again at 7.142 ns in `build/fast`), `fast-signoff`, `fast-checks`, `fast-views`, `fast-profile` (setup profile by endpoint class, of 2.2's layout by default), `fast-clock-gates`, `fast-power-split` (whole run and steady pulses of 2.2 and 3.0, split by cell group and clock domain), `fast-bench-figures` (clk_adc monitor reach and longest lossless core stop at 7.142 ns), `fast-same-rtl` (3.0's RTL against 2.2's), `fast-equivalence` (placed netlist), `fast-equivalence-final` (routed netlist), `fast-images`, and the planted-fault tests `fast-bench-figures-fault`, `fast-same-rtl-test`, `fast-clock-report-test`, `fast-abstract-pins-test`, `fast-floorplan-test`, `fast-equivalence-fault` |
| 3.1 | `fast31-sources` (3.0's copy with the patches of `fast31/`, in `build/fast31/src`), `fast31-bench` (the twelve runs' first parts), `fast31-synth`, `fast31-place`, `fast31-cts`, `fast31-clock-tree`, `fast31-gds` (laid out again at 7.142 ns in `build/fast31`), `fast31-signoff`, `fast31-checks`, `fast31-views`, `fast31-clock-gates`, `fast31-images`, `fast31-repair-tests` (the three repair runs alone and as signed off), `fast31-repair-cases-check` (the steady-strain case against its generator), `fast31-reset-race` (gate-level sweep of the ADC and output domain resets), `fast31-equivalence` (routed netlist against the RTL), and the planted-fault tests `fast31-repair-tests-old` and `fast31-reset-race-old` (each must fail on 3.0's RTL for its own reason), `fast31-repair-cases-check-test`, `fast31-equivalence-fault`, `fast31-clock-report-test`, `fast31-abstract-pins-test`, `fast31-floorplan-test` |
| 3.2 | `fast32-sources` (3.1's copy with the patches of `fast32/`, in `build/fast32/src`), `fast32-bench` (the twelve runs, each with its second part; `TEST32` names runs), `fast32-synth`, `fast32-place`, `fast32-cts`, `fast32-clock-tree`, `fast32-gds` (laid out again at 7.142 ns in `build/fast32`, level settings `flow/level_fast32.tcl`), `fast32-signoff`, `fast32-checks`, `fast32-views`, `fast32-clock-gates`, `fast32-images`, `fast32-port-tests` (the port run and the repair runs, alone and as signed off), `fast32-reset-race` (the gate-level sweep with the port checks), `fast32-reset-race-grid` (the same on the 10 ps grid, which fails at 4 points, a listed miss in the release notes), `fast32-equivalence` (routed netlist against the RTL), and the planted-fault tests `fast32-port-tests-old` and `fast32-reset-race-old` (each must fail on 3.1's RTL for its own reasons), `fast32-equivalence-fault`, `fast32-clock-report-test`, `fast32-abstract-pins-test`, `fast32-floorplan-test` |

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), review table, integration and release notes |
| `rtl/`, `model/` | RTL, one module per file, with the SRAM, synchronizer, clock-gate and test-mux wrappers in `rtl/lib`; bit-exact reference model |
| `tb/`, `tests/` | testbench, unit benches, scan and reset simulations, test cases |
| `constraints/`, `flow/`, `scripts/` | SDC for modes `func` (3.0: `func_fast.sdc`, which reads `func.sdc`) and `shift`, layout stages with the level settings, own checks |
| `eco/`, `eco2/` | patches to the RTL (and for 1.1 the bench and model), design description and make rules of 1.1 and 2.1 |
| `compact/` | make rules of 2.0 |
| `lp/` | power patch to 2.1's RTL, design description, make rules and clock-gate checks of 2.2 |
| `fast/` | design description, make rules and bench-figure rules of the 140 MHz grade 3.0 (no RTL patch) |
| `fast31/` | repair patches to 3.0's RTL and bench, design description and make rules of release 3.1 |
| `fast32/` | port patch to 3.1's RTL and bench, design description and make rules of release 3.2 |
| `signoff/` | configuration of each level, locked limits, open items (`pending`) |
| `runs/` | run table, recorded figures (`signoff.csv`), a record of each run that decided something |
| `tools/` | everything that names the team's tools; `tools/README.rst` gives the tool for each step |
