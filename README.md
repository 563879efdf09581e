# Rivulet-DAS

Rivulet-DAS is a spatial-FFT strain processor for one fiber of a distributed acoustic sensing
interrogator. It captures 12-bit I/Q samples at 80 MS/s, cuts each 4,096-sample record into overlapping
128-sample segments, transforms them along range, keeps 32 bins around the programmed spatial carrier and
turns them into per-channel phase, a gauge-length difference and an unwrapped strain rate. Every pulse gives
one frame of 1,024 channels of 16-bit strain rate on AXI4-Stream, with APB4 registers for control. The block
is one flat level, `rivulet_das`, in IHP SG13G2 at 120 MHz, with four clock domains and seven SRAMs.

![Routed layout](runs/layout.png)

The routed layout (run record `runs/2026-12-22-signoff-1.rst`): frame buffers in the west corners,
transpose banks beside them, state banks in the east corners and the output buffer turned on the east edge.

## Status

The design is **not signed off**. Layout, timing, DRC and LVS pass; the open items stand in
`signoff/pending` and below. The block is a single flat level, so flat timing across a hierarchy does not
arise.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Cells (planned 31,000 at the first synthesis, SEG = 128) | 62,000 ceiling | 34,306 (first synthesis), 35,573 in the flow | first-synthesis, `cb47ce3` |
| Core cycles per frame (`FIGURE frame_cycles`) | at most 5,504 | 5,504 | bench workload, `2ff042c` |
| Output latency, word written to port | 1 clk_core + 6 clk_out (68.3 ns) | 60.0 ns worst over 5 seeds | `tests/unit/run_out_path.sh`, `ced1029` |
| Setup at slow, 5% OCV, 3% uncertainty | >= 0 | +0.853 ns | signoff-1, `cd71f93` |
| Hold at slow and fast | >= 0 | +0.088 ns | signoff-1, `cd71f93` |
| Clock skew per domain (clk_out) | 0.6 ns (0.5 ns) | 0.148 ns (0.049 ns), slow | clock report, signoff-1 |
| Insertion delay | 2.7 ns | 1.592 ns (clk_core, slow) | clock report, signoff-1 |
| Recovery and removal, every domain, both corners | >= 0 | removal >= 0.218 ns, recovery >= 2.0 ns | clock report, signoff-1 |
| Utilization at the start of placement | 52% | 52.0% | placement-1, `fc4e71c` |
| Outline | 1.6 : 1, long side west-east | 2,204.2 x 1,387.3 um die | placement-1 |
| Static IR drop per rail | 3% | not measured yet | see `signoff/pending` |
| DRC (kit deck, extra rules), LVS | clean | 0 markers, clean | signoff-1 |

Per-domain recovery and removal slack from the own clock script (`make clock_report`, signoff-1 layout):

| Clock | Removal slow / fast (ns) | Recovery (ns) |
|---|---|---|
| clk_core | 0.619 / 0.218 | >= 2.0 |
| clk_adc | 0.733 / 0.263 | >= 2.0 |
| clk_out | 0.754 / 0.271 | >= 2.0 |
| clk_apb | 0.859 / 0.306 | >= 2.0 |

SEG stays 128. The first synthesis at SEG = 128 gave 34,306 cells, 11% over the planned 31,000. Only
SEG = 128 is built in the RTL; scaling the units that depend on SEG from their own counts puts SEG = 64 near
28,000 cells, about as far below. That figure is an estimate, not a synthesis, so the choice of SEG is
listed as open until a count at 64 exists.

## Using it

Tools: the `signoff` command (the project's sign-off; only its `SIGNOFF PASS` signs off), the team's
synthesis, layout, simulation and equivalence tools described in `tools/README.rst`, OpenROAD, Verilator,
KLayout, Magic and Netgen as the sign-off command uses them, and Python 3 with NumPy and pytest.
`build/` may be a link to a cache folder; every result is rebuilt from committed files.

| Command | What it does |
|---|---|
| `make test` | everything continuous integration runs (the test command): model checks, unit benches, sign-off of the bench and mutants, the flow through placement with its floorplan, scan and equivalence checks, the early sign-off run, the scan shift and four-state reset simulations |
| `make` | synthesis through detailed placement and the floorplan check |
| `make gds` | clock trees, routing and the GDS |
| `make signoff` | the whole sign-off run on the routed design |
| `make clock_report`, `make scan-sim`, `make reset-sim` | the own checks |

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), the review table, integration notes |
| `rtl/` | the RTL, one module per file; `rtl/lib` holds the wrappers for SRAMs, synchronizers, clock gates and test muxes |
| `model/` | the bit-exact reference model and its checks |
| `tb/`, `tests/` | the top-level testbench, unit benches, scan and reset simulations, test cases |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/`, `scripts/` | layout stages and own checks |
| `tools/` | everything that names the team's tools |
| `signoff/` | the sign-off configuration, the specification's locked limits and the open items |
| `runs/` | the run table and a record of each run that decided something |
