# Lauenburg-BIRA memory tile

`bira_tile` is a 16 KB self-repairing line memory for the accelerator's compute router, built flat in
ASAP7 for 850 MHz at SS (0.63 V, 100 C). It holds 256 lines of 512 bits in sixteen 256x34 subarray
SRAMs, reads or writes one line per cycle on a valid/ready port along its west edge, and repairs its own
faults after power-on. A March C- test runs over all 17 macros and the 24 spare rows in parallel, a fail
store in each of the four domains classifies the fails, and one analyzer assigns local and global spare
rows and columns. The host starts the test, reads the result and reloads a repair from fuses over an
AXI4-Lite slave on the east edge. A second revision, `bira_tile_eco`, carries the must-repair ECO on the
same layout.

<img src="runs/bira_tile_route.png" alt="routed tile" width="250">

The routed base tile of run release-1 (`make image-final`): four domain bands stacked south to north, each
with two face-to-face macro pairs and its fail store between them, and the global column macro on the east
edge.

## Status

Release 1.0 is commit ec3842a. Run release-1 made it: one `make signoff RELEASE=1` in a clean checkout of
that commit with an empty build folder, which built both revisions to GDS in 5 h 10 min on 15 cores (peak
45.5 GB of memory in use). Both revisions give SIGNOFF PASS at `--release`, `bira_tile` with 30
checks passed and `bira_tile_eco` with 29, the project's own checks pass on both, and the
hand-off views of both were written and read back. `signoff/pending` is empty. The record is
`runs/release_1_0.rst`.

Open:

- The ECO configuration's `[frozen]` exception `g_domain*.u_domain/u_fail_store/_*_` exempts every
  synthesis-named cell of the four fail stores from sign-off's placement comparison, not only the 103 cells
  that the patch removes. The claim of 0 moved cells rests on the ECO layout stage's own comparison of every
  base cell's place, not on sign-off's. A later release will fix it.
- The ECO revision's margins are thin: setup +0.2 ps at SS and hold +2.0 ps at FF.
- The tile holds about 94,000 cells against the 52,000 that the requirements estimate (the specification's
  corrected size is 86,000 placed cells). The other known weaknesses are listed in `doc/checks.rst`.

Figures that pass through a macro rest on the typical-only SRAM Liberty, so they are estimates. Every
figure in the table is from run release-1.

| target (specification) | `bira_tile` (release-1) | `bira_tile_eco` (release-1) |
|---|---|---|
| sign-off at `--release` | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 29 passed |
| setup, `func` at SS / TT / FF, 5% OCV, 35 ps uncertainty | +18.0 / +232.9 / +333.1 ps | +0.2 / +242.4 / +337.9 ps |
| hold at SS / TT / FF, 8 ps uncertainty, both modes | +15.9 / +8.1 / +2.5 ps | +15.8 / +7.7 / +2.0 ps |
| slew 320 ps | worst 315.5 ps at SS | worst 315.5 ps at SS |
| clock trees, port registers within 5% of the period | `core_clk` within 32.2 ps of the mean at SS (limit 58.8) | within 31.4 ps |
| SLVT at most 28% of cells | 19.01% | 19.18% |
| 1.6:1 rectangle, 50% starting utilization, die at most 36,430 um2 | 151.285 x 240.760 um (36,423 um2), 1.599:1 core, 50.12% | the same outline, 50.12% |
| DRC, LVS, router | 0 deck violations, LVS pass, 0 router violations | 0, LVS pass, 0 |
| static IR drop at most 3% per rail | 1.60% | 1.60% |
| power at TT on the `workload` bench run (estimate) | 90.8 mW | 90.8 mW |
| one line per cycle (`FIGURE line_rate`) | 1.0 | 1.0 |
| clean test and analysis within 3,000 cycles (`FIGURE clean_test_cycles`) | 2,580 | 2,580 |
| at most 300 cells added or moved by the ECO | | 282 added, 0 moved, 1,305 nets rerouted |
| equal to the RTL (`equiv`, `rtl`) | pass | pass, against the patched RTL |
| coverage 90% of lines and branches | 98.9% / 98.7% | 98.9% / 98.7% |
| mutants (the probe bench does not count at a release) | 29 of 30, control 20 of 20 | 29 of 30, control 20 of 20 |
| scan: 16 chains flushed through every stage | 16 of 16, 13,916 scan flops | 16 of 16, 13,932 scan flops |
| hand-off views written and read back | every view, `rtr_rdata[0]` 359.8 / 274.8 / 227.7 ps at SS / TT / FF | every view, 360.2 / 275.1 / 228.0 ps |

Earlier runs, their stage times and the history of the sign-off runs are in `runs/runs.rst`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the model's own tests, the
store equivalence proof, the four-state run, the flow through placement with its early sign-off run and
floorplan, scan, SLVT and utilization checks, and the control flow of the ECO route and of `make signoff`
against stubs. Each own check also runs on its bad input and must fail there (`doc/checks.rst`).

    make signoff RELEASE=1

rebuilds both revisions from a clean checkout to GDS, runs the sign-off command on each at the release bars
(`build/signoff/bira_tile`, `build/signoff/bira_tile_eco`) with the project's own checks, and writes and
reads back both revisions' hand-off views (`build/handoff`). Without `RELEASE=1` the sign-off runs record
their figures in `runs/signoff.csv` and no views are written. Steps that do not depend on each other run
side by side (`scripts/signoff_all.sh`), and `build/logs` keeps each step's wall time and the machine's
memory. Run release-1 took 5 h 10 min on 15 cores, with 45.5 GB of the machine's 47 GB in use at its
peak. `make handoff`
and `make eco-handoff` write the views of one revision alone; `doc/integration.rst` lists them.

The project needs the installed `signoff` command, which is the project's sign-off, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and Python 3. `build/` holds every generated file and is not committed.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `bira_tile` at the top |
| `tb/` | the self-checking testbench, the fault-injecting macro models and the probe bench |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated fault maps and expected readouts, and broken copies for the own checks |
| `formal/` | the fail store equivalence proof |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and the Tcl stages (pins, macros, power grid, scan, ECO, hand-off) |
| `eco/` | the ECO revision's RTL patches |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, own checks |
| `runs/` | run table, run records and the layout picture |
