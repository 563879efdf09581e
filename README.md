# Rivulet-DAS

Rivulet-DAS is a spatial-FFT strain processor for one fiber of a distributed acoustic sensing
interrogator. It captures 12-bit I/Q samples at 80 MS/s, cuts each 4,096-sample record into overlapping
128-sample segments, transforms them along range, keeps 32 bins around the programmed spatial carrier and
turns them into per-channel phase, a gauge-length difference and an unwrapped strain rate. Every pulse gives
one frame of 1,024 channels of 16-bit strain rate on AXI4-Stream, with APB4 registers for control. The block
is one flat level, `rivulet_das`, in IHP SG13G2 at 120 MHz, with four clock domains and seven SRAMs.

![Routed layout](runs/layout.png)

The routed layout of sign-off 5: frame buffers in the west corners, transpose banks beside them, state banks
in the east corners and the output buffer turned on the east edge.

## Status

**Release 2.0** is commit `a885ace`: the compact derivative, revision 1.1 unchanged in function laid out
again from synthesis in an outline 24.8% smaller (1,914.24 x 1,205.82 um at 70.1% starting utilization),
with a committed pin plan and 46 groups of spare cells (`compact/`, `flow/level_compact.tcl`,
`flow/compact_pins.csv`, `flow/spares.tcl`; specification section Compact derivative, review rows C1 to C6,
release notes, run records compact placement 1, compact route 1 and compact sign-off 1). It is **not signed
off**, for the reason of releases 1.0 and 1.1: the mutant draw on revision 1.1's RTL and bench catches 21 of
30 where 26 are needed (`signoff/pending`). Its recorded sign-off from a clean checkout (compact sign-off 1,
`4c68df2`) ends in `SIGNOFF OPEN` with 28 checks passed and that draw the one open item. Its release run, `make compact-signoff SIGNOFF_FLAGS=--release` from a
clean checkout of `a885ace` (run record release 2.0, 46 minutes), ends in `SIGNOFF FAIL` with that draw the
only failed check (29 passed, the record comparison among them), the same routed layout byte for byte, and
every own check and view passing. The derivative's function, registers and `ID` are revision 1.1's.
Release 1.0 and revision 1.1 keep their outline and 52%, and still build byte for byte.

![Compact derivative, routed](runs/compact-layout.png)

| Release 2.0 target | Limit | Measured | Run, commit |
|---|---|---|---|
| Outline | 1.6 : 1, long side west-east; die at most 2,330,000 um2 | 1,914.24 x 1,205.82 um, 2,308,229 um2 (1.0: 3,071,416) | compact sign-off 1, `4c68df2` |
| Utilization at the start of placement | 70% within 2 points | 70.1% (73.1% routed) | floorplan check and compact sign-off 1, `4c68df2` |
| Setup, slow, func / shift | >= 0 | +0.790 / +18.608 ns (1.1: +0.849 / +18.087) | compact sign-off 1, `4c68df2` |
| Hold, fast, func / shift | >= 0 | +0.085 / +0.119 ns (1.1: +0.064 / +0.086) | compact sign-off 1, `4c68df2` |
| Clock skew per domain (clk_out), insertion | 0.6 ns (0.5 ns), 2.7 ns | clk_core 0.160 ns, clk_out 0.041 ns; insertion 1.649 ns (slow) | own clock report, `4c68df2` |
| Recovery / removal, every domain, both corners | >= 0 | >= 2.163 / >= 0.209 ns | own clock report, `4c68df2` |
| Static IR drop per rail | 3% | 0.093% (1.11 mV) | compact sign-off 1, `4c68df2` |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | as stated | as stated; router and DRC markers 0 | compact sign-off 1, `4c68df2` |
| DRC (kit deck), LVS, strict antenna deck | clean | clean; strict deck 0 markers | compact sign-off 1 and its own checks, `4c68df2` |
| Pin plan: every pin from the committed table | exact | 176 of 176 pins as planned in the routed DEF | `make compact-pins`, `4c68df2` |
| Spare cells: about 1.5%, every point within 150 um | as stated | 46 groups, 552 cells (1.50% of the netlist) and 230 ties; 136.4 um worst | `make compact-spares`, `4c68df2` |
| Core cycles per frame; coverage | 5,504; 90% | 5,504; 99.59% lines, 99.27% branches | compact sign-off 1, `4c68df2` |
| Mutant check, full draw (control) | 85% (70%) | 70%, 21 of 30: **open** (control 80%) | compact sign-off 1, `4c68df2` |
| Power of the workload, typical corner | no limit | 66.05 mW (1.1: 65.91) | compact sign-off 1, `4c68df2` |

Open or not run for release 2.0: the mutant draw above; one `make signoff` of all three levels in a single
run (each level had its clean-checkout runs separately: release 1.1's release run for 1.0 and 1.1, compact
sign-off 1 and the release 2.0 run for the derivative); a comparison of the derivative's abstract LEF with
the pin plan (the pin check reads the routed DEF); the floorplan check on the routed database, where its
chain tracing stops with a script error (it runs on the databases at the start and end of placement). The
derivative's power is not lower than 1.1's though its wires are 3% shorter, and that was not looked into.
The configuration `signoff/rivulet_das-compact.toml` includes the locked limits of the derivative together
with the modes, macros and crossings that all levels share (`signoff/rivulet_das.common.toml`) and its own
feed points (`signoff/power_sources-compact.toml`, generated from its routed DEF).

**Release 1.1** is commit `277ae97`: revision 1.1 of the block, release 1.0 with a programmable outlier
rule (register `OUTLIER` at 0x02C, `ID` 0x5244_0002), made as a functional ECO on the routed database of
release 1.0 (`eco/`, `flow/eco1.tcl`, `flow/eco1_route.tcl`; release notes in `doc/release_notes.rst`, run
records ECO 1 and release 1.1). No pin, macro, outline or power-grid shape moved. It is released but **not
signed off**, for the same reason as release 1.0: the mutant check's full draw catches 21 of 30 mutants on
the patched RTL, with release 1.0's survivors, where 26 are needed (`signoff/pending`). Its release run,
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of `277ae97` (run record release 1.1, 98
minutes), ends in `SIGNOFF FAIL` on each configuration with the mutant draw the only failed check: 29
checks pass on release 1.0 and 30 on revision 1.1, frozen, goals, DRC, LVS, slack, clocks, equivalence and
the record comparison among them, and the own checks and views pass on both layouts. Every figure lay
within its tolerance of the record, so none was recorded again. The figures below come from ECO sign-off 2
(`2a424d9`, `--record`) where the release run agreed with them, and from the release run where the ECO
stage's leaf rule (`9a87582`) changed them. The planted faults of the 1.1 bench (`make eco1-faults`) are
all caught on the committed bench.

![ECO 1 layout, new cells in red](runs/eco1-layout.png)

| Revision 1.1 target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slow, func / shift | >= 0 | +0.849 / +19.025 ns (1.0: +0.848 / +18.09) | ECO sign-off 2, `2a424d9` |
| Hold, fast, func / shift | >= 0 | +0.064 / +0.092 ns (1.0: +0.064 / +0.113) | ECO sign-off 2, `2a424d9` |
| Recovery / removal, all corners | >= 0 | >= 2.340 / >= 0.229 ns | ECO sign-off 2, `2a424d9` |
| Frozen: pins, pin order, outline, placement, clock tree | unchanged but the patch's own cells | pass; 0 cells moved | ECO sign-off 2, `2a424d9` |
| ECO size goals (twice the estimate) | added 1,120, removed 880, nets 1,860 | 539, 238, 1,343 | frozen check, release 1.1 run, `277ae97` |
| DRC (kit deck), LVS, router markers, antennas | clean | clean; strict antenna deck 0 markers | ECO sign-off 2, `2a424d9`; release 1.1 run with its own checks, `277ae97` |
| Clock skew / insertion, clk_core slow | 0.6 / 2.7 ns | 0.201 / 1.714 ns (1.0: 0.142 / 1.654) | own clock report, release 1.1 run, `277ae97` |
| Equivalence of the ECO netlist with the patched RTL | proved | proved | `make eco1-equivalence`, `2a424d9` |
| Coverage of the patched RTL, lines / branches | 90% | 99.59% / 99.27% | ECO sign-off 2 and CI |
| Mutant check on the patched RTL, full (control) | 85% (70%) | 70%, 21 of 30: **open** (control 80%) | ECO sign-off 2, `2a424d9`; release 1.1 run, `277ae97` |

Release 1.0 follows. It is commit `02193a6` (release notes in `doc/release_notes.rst`), and the design is
**not signed off**. The release run, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that
commit, ends in `SIGNOFF FAIL`: 29 checks pass, and the one that fails is the mutant check's full draw,
which the release bars do not let stay open. The testbench catches 21 of 30 mutants where 26 are needed.
Two survivors are equivalent to the design, which the check's proof leaves undecided, and seven change no
port under any input that the specification allows. `signoff/pending` and run record mutants 1 give each
cause and the three attempts on it. Without the release bars the same item leaves the run `SIGNOFF OPEN`
(sign-offs 5 and 6).

The figures below were measured by sign-off 5 at `acc62b8` and recorded in `runs/signoff.csv`. Sign-off 6
at `3418e49` and the release run at `02193a6`, each from a clean checkout, gave the same figures, and the
release run compared them with the record. Since `acc62b8` the benches share their scaffolding, CI sets
the tool roots when the environment lacks them, and documents have changed. The RTL, constraints and flow
are the same.

Closed since sign-off 4: the outline is fixed at its size at RTL freeze and checked, the repair on
extracted wires is an ECO stage of its own, the stricter antenna deck runs in `make signoff` (no
violations), the abstract carries antenna areas on every signal pin, and review rows S4 and T3 have
tests. The T3 test found that `FRAMES_ABORTED` missed frames cut by a core reset, and that was fixed.

**RTL freeze** is declared at commit `c6fdbd1`. A later RTL change needs a reason from a report, a review or
a failing test, named in its commit message. There are two since: `aa44b6b` answers the duplicate-code
report and changes no behaviour, and `9465381` counts a frame cut by a core reset in `FRAMES_ABORTED`, for
the failing review row T3 check.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Cells at the first synthesis, SEG = 128 | planned 34,306 (first synthesis; estimate was 31,000); ceiling 62,000 | 34,306 (36,034 in the flow at sign-off 5) | first-synthesis `cb47ce3`; signoff-5 `acc62b8` |
| Core cycles per frame (`FIGURE frame_cycles`) | at most 5,504 | 5,504 | signoff-5 bench, `acc62b8` |
| Output latency, word written to port | 1 clk_core + 6 clk_out (68.3 ns); words queued behind an aborted frame's padding are exempt | 60.0 ns worst, 5 seeds; queued words wait up to 995.7 clk_core cycles after an early marker (bound 1,033) | `tests/unit/run_out_path.sh`, `c6fdbd1`; queued wait `9643382` |
| Setup at slow, 5% OCV, 3% uncertainty | >= 0 | +0.848 ns (func), +18.09 ns (shift) | signoff-5, `acc62b8` |
| Hold at slow, typical and fast | >= 0 | +0.064 ns (func fast), +0.113 ns (shift fast) | signoff-5 `acc62b8` |
| Clock skew per domain (clk_out) | 0.6 ns (0.5 ns) | 0.142 ns worst (clk_core), clk_out 0.059 ns, slow | own clock report, signoff-5 `acc62b8` |
| Insertion delay | 2.7 ns | 1.654 ns (clk_core, slow) | own clock report, signoff-5 `acc62b8` |
| Recovery and removal, every domain, both corners | >= 0 | recovery >= 2.383 ns, removal >= 0.227 ns | own clock report, signoff-5 `acc62b8` |
| Static IR drop per rail | 3% | 0.078% (0.94 mV) at the chip's TopMetal2 crossings | signoff-5 `acc62b8` |
| Utilization at the start of placement | 52% | 52.0% (54.2% routed) | placement-1 `fc4e71c`; signoff-5 `acc62b8` |
| Outline | 1.6 : 1, long side west-east; at most 3,071,500 um2 | die 2,208.00 x 1,391.04 um (3,071,416 um2), fixed | signoff-5 `acc62b8` |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | as stated | as stated; router and DRC markers 0 | signoff-5 `acc62b8` |
| DRC (kit deck with extra rules), LVS | clean | clean | signoff-5 `acc62b8` |
| Antenna, stricter deck of the sign-off notes | ratio at most 200 (220 may stand) | no violation | `make antenna-strict`, signoff-5 `acc62b8` layout |
| Line and branch coverage of the bench | 90% | 99.6%, 99.3% | signoff-5 `acc62b8` |
| Mutant check, full draw (control draw) | at least 85% caught (control 70%) | 70%, 21 of 30: **open**, in `signoff/pending` (control 80%, 16 of 20) | signoff-5 `acc62b8`; release-1 `02193a6` |
| Power of the workload, typical corner | no limit | 65.8 mW | signoff-5 `acc62b8` |

Per-domain recovery and removal slack from the own clock script (`make clock_report`, sign-off 5 layout, ns):

| Clock | Recovery slow / fast | Removal slow / fast |
|---|---|---|
| clk_core | 2.828 / 4.742 | 0.645 / 0.227 |
| clk_adc | 3.223 / 4.854 | 0.776 / 0.279 |
| clk_out | 2.383 / 4.509 | 0.745 / 0.267 |
| clk_apb | 3.298 / 4.884 | 0.950 / 0.355 |

SEG stays 128. The specification's planned size is the first synthesis's count at SEG = 128, 34,306 cells,
in place of the earlier estimate of 31,000: SEG = 64 would narrow the band to 16 bins where 32 tapered bins
are required, and its estimate of about 28,000 cells is no nearer 31,000.

The kit's density rules are not run on the block. They apply to a filled chip, and the block carries no
metal or active fill of its own, since fill is added over the whole chip at integration.

## Using it

Tools: the `signoff` command (the project's sign-off; only its `SIGNOFF PASS` signs off), the team's
synthesis, layout, simulation and equivalence tools described in `tools/README.rst`, OpenROAD, Verilator,
KLayout, Magic and Netgen as the sign-off command uses them, Python 3 with NumPy and pytest, and the z3
solver, which the ECO stage uses to find its patch.
`build/` may be a link to a cache folder; every result is rebuilt from committed files.

| Command | What it does |
|---|---|
| `make test` | the test command, which continuous integration runs (about 20 minutes): model checks, unit benches, the patched copy with its model, outlier case and changed unit benches, sign-off of the bench on release 1.0 and revision 1.1, mutants and coverage on revision 1.1, the flow through placement with its floorplan, scan and equivalence checks, the early sign-off run, the compact derivative's pin plan, placement with its floorplan, pin plan and spare checks, placed-netlist proof, planted pin and spare faults and early sign-off run, the strict antenna check on planted plates, the scan shift and four-state reset simulations (the latter on both revisions) |
| `make` | synthesis through detailed placement and the floorplan check |
| `make gds` | clock trees, routing, the ECO on extracted wires and the GDS |
| `make antenna-strict` | the strict antenna check of the GDS (ten minutes); `make antenna-strict-test` shows it on planted plates |
| `make signoff` | from a clean checkout to GDS, then the whole sign-off run and the own checks, the strict antenna deck and the hand-off views, first for release 1.0, then for the ECO and then for the compact derivative (about three and a half hours on 4 cores; `SIGNOFF_FLAGS=--record` records the figures, and `SIGNOFF_FLAGS=--release` applies the release bars and compares the figures with the record) |
| `make views` | the hand-off views from the routed database, read back and checked (listed in the integration notes); `make pin_table` writes the integration notes' pin table from the abstract |
| `make power-corners` | the workload's power at the slow and fast corners, for the integration notes |
| `make clock_report`, `make scan-sim`, `make reset-sim` | the own checks |
| `make eco-sources`, `make eco-synth` | revision 1.1: the patched copy of the sources under `build/eco1/src`, and its synthesis |
| `make eco1-place`, `make eco1-route`, `make eco1-gds` | the ECO stages on release 1.0's routed database, and the ECO's GDS |
| `make eco1-signoff`, `make eco1-checks`, `make eco1-views`, `make eco1-equivalence`, `make eco1-image` | the ECO's sign-off with its own checks and views (run by `make signoff` after the base's), the proof of the ECO netlist against the patched RTL, and the picture |
| `make eco1-faults` | the nineteen planted faults of revision 1.1, each in its own copy, through the bench runs and unit benches that must catch it (about six minutes) |
| `make compact-place`, `make compact-gds` | the compact derivative: the patched copy synthesized again and laid out in `build/compact` with its floorplan, pin plan and spare groups, through placement and the floorplan check, or to GDS |
| `make compact-signoff`, `make compact-checks`, `make compact-views`, `make compact-images` | the derivative's sign-off with its own checks (clock report, scan shift, four-state reset, strict antenna deck, floorplan, pin plan and spare checks) and views with the spare table (run by `make signoff` after revision 1.1's), and its pictures |
| `make compact-ci-flow`, `make compact-pins-test`, `make compact-spares-test` | what CI runs of the derivative: placement with the floorplan, pin plan and spare checks and the placed netlist's proof, and the pin and spare checks on planted faults |
| `make compact-pin-plan`, `make compact-pin-table`, `make compact-spare-table` | the pin plan from the top's ports, and the integration notes' pin and spare group tables |

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), the review table, integration notes, release notes |
| `rtl/` | the RTL, one module per file; `rtl/lib` holds the wrappers for SRAMs, synchronizers, clock gates and test muxes |
| `model/` | the bit-exact reference model and its checks |
| `tb/`, `tests/` | the top-level testbench, unit benches, scan and reset simulations, test cases |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/`, `scripts/` | layout stages and own checks |
| `eco/` | revision 1.1: the patches to the RTL, testbench and model, the patched copy's design description and its make rules |
| `compact/` | the compact derivative's make rules; its level settings, pin plan and spare stage are in `flow/` |
| `tools/` | everything that names the team's tools |
| `signoff/` | the sign-off configuration, the specification's locked limits and the open items |
| `runs/` | the run table and a record of each run that decided something |
