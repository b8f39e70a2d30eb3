# Lauenburg-BIRA memory tile

`bira_tile` is a 16 KB self-repairing line memory for the accelerator's compute router, built flat in
ASAP7 for 850 MHz at SS (0.63 V, 100 C). It holds 256 lines of 512 bits in sixteen 256x34 subarray
SRAMs, reads or writes one line per cycle on a valid/ready port along its west edge, and repairs its own
faults after power-on. A March C- test runs over all 17 macros and the 24 spare rows in parallel, a fail
store in each of the four domains classifies the fails in one cycle each, and one analyzer assigns local
and global spare rows and columns. The host starts the test, reads the result and reloads a repair from
fuses over an AXI4-Lite slave on the east edge. A second revision, `bira_tile_eco`, will carry the
must-repair ECO on the same layout.

![placed tile](runs/bira_tile_place.png)

The picture shows the placed tile: four domain bands stacked south to north, each with two face-to-face
macro pairs and the fail store between them, and the global column macro on the east edge.

## Status

Not signed off. The tile is synthesized, placed and given balanced clock trees at full size (run
cts-slvt on the frozen RTL), and global routing of the previous tree was clean; detailed routing, GDS
and the whole sign-off run are the next work (run route-1 was stopped after three detailed-route
iterations, at 6,729 violations). Every item not yet met stands in `signoff/pending`.

RTL freeze: the RTL of commit d1a353a is frozen. From here an RTL change needs a reason from a report,
a review finding or a failing test, named in its commit message.

| target (specification) | measured | run |
|---|---|---|
| setup at SS with 5% OCV, 35 ps uncertainty, `func` | +1.7 ps WNS after global-route repair, both corners in one session (flow estimate); +61.6 ps after placement with ideal clocks | route-1 (RTL 82e7656, flow 6e1bfec); place-d16 |
| hold at SS and FF, 8 ps uncertainty | met at the flow's 10 ps margin after the tree with 4,700 hold buffers (estimate); route-1 needed 7,567 with the older tree | cts-slvt (RTL d1a353a, flow 75a1d59), route-1 |
| clock trees | SLVT BUFx12 tree: `core_clk` registers 283 to 367 ps at SS (mean 315.1), `aclk` mean 315.8 after a delay chain at its pin; 180 to 246 ps at FF | cts-slvt |
| SLVT at most 28% of cells | 18.8% of 93,088 cells after the tree, 17.8% of 85,567 placed at the frozen RTL (`scripts/check_slvt.tcl`) | cts-slvt, ci-d1a353a |
| router port 470 ps, AXI4-Lite 1,100 ps budgets | in the SDC from `at_mean_arrival`, read again after the tree; the early sign-off run passes sdc, constrained and exceptions | early run on place-d16 |
| 1.6:1 rectangle, 50% starting utilization | 151.3 x 240.7 um die, 1.599:1, 50.04% at the start (`scripts/check_utilization.tcl`), 57% after the tree | place-d16, cts-balanced |
| signals on M1 to M7, power on M8 and M9 | set in the flow; `scripts/check_floorplan.tcl` passes 70 of 70 items; global routing uses M2 to M7 with 0 overflow | place-d16, route-1 |
| static IR drop at most 3% per rail | 2.33% at the floorplan, 0.82% placed, worst rail, 85 mW at TT fed at the bumps (OpenROAD `analyze_power_grid`, not sign-off) | place-d16 |
| about 52,000 placed cells | 85,567 placed at the frozen RTL, 93,088 after the tree; 85,536 placed (87,721 synthesized) before the shift_exit flops; 87,411 placed at 24 dependent entries | ci-d1a353a, cts-slvt, place-d16, place-d24 |
| one line per cycle (`FIGURE line_rate`) | 1.0 | bench `workload`, commit d1a353a |
| clean tile test and analysis within 3,000 cycles (`FIGURE clean_test_cycles`) | 2,580 | bench `clean`, commit d1a353a |
| restructured fail store equal to the reference at every port and cycle | proved, 149 s at 16 dependents | `scripts/prove_store.sh`, commit 82e7656 |
| bench coverage of all runs, 90% of lines and of branches | passes (sign-off `coverage`, 3 of 3 items), now in CI | commit 6e1bfec |

Figures from a placed or globally routed database are estimates before extraction, and every macro
figure rests on the typical-only fakeram Liberty. No routed database exists yet, so overflow after
detailed routing, DRC and antenna counts, extracted IR drop and power are not measured.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the model's own tests,
the store equivalence proof, the four-state Icarus run, the flow through placement, the early sign-off
run on the placed database, the floorplan and scan check, and the SLVT and starting-utilization checks
on the placed database. Each own check also runs once on its deliberate bad input and must fail there.

    make signoff

rebuilds the tile from a clean checkout to GDS, runs the whole sign-off command on it
(`build/signoff/bira_tile`), then the scan shift simulation, the SLVT and utilization checks on the final
database and the four-state run. Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make image`, `make image-final`, `make power-grid`, `make scan-shift`, and
`python3 model/generate_cases.py` to regenerate the test cases.

The project needs the installed `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with `yosys-abc` and read_slang,
Verilator, Icarus Verilog, KLayout and Python 3. `build/` holds every generated file and is not committed.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `bira_tile` at the top |
| `tb/` | the self-checking testbench and the fault-injecting macro models |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated fault maps and expected register readouts, and a deliberately broken store for the proof's own check |
| `formal/`, `scripts/prove_store.sh` | the fail store equivalence proof |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and the Tcl library (pins, macros, power grid, scan, reports) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the layout picture |

## Own checks

| check | seen to fail on |
|---|---|
| `scripts/prove_store.sh` | `tests/cases/bira_fail_store_column_limit_bug.sv` (column limit compare off by one), in every CI run |
| `scripts/check_floorplan.tcl` | a placed database with `rtr_wdata[100]` moved 5 um, and one with a cut scan input and subarray 6 turned to R0 (run by hand once) |
| `model/test_model.py` | a copy of the model with the column limit compare changed to `>=` (run by hand once) |
| `scripts/fourstate.sh`: Icarus, four-state, no control output unknown after reset | `tests/cases/bira_axi_slave_no_reset.sv` (`aresetn` no longer clears `axi_bvalid`), in every CI run |
| `scripts/check_slvt.tcl`: SLVT at most 28% of cells | the same database with every second LVT cell swapped to SLVT in memory, in every CI run |
| `scripts/check_utilization.tcl`: 50% starting utilization, 1.6:1 core | the floorplan's core made 4% taller in memory, in every CI run |
| `scripts/scan_shift.sh`: a pattern through every stage of all 16 chains of the database | one scan link cut at run time (`SCAN_FAULT=break:5:400`), in every `make signoff`; a swapped pair and an added inverter were also caught once by hand |

## Open items and known weaknesses

- The tile places 85,536 cells against the planned 52,000. The fail stores (about 6,100 cells each at 16
  dependents), the column steering of the 16 subarray slices and the five-entry fail queues are the largest
  parts. Nothing is padded or removed to change the figure; it stands in `signoff/pending`.
- CI's flow ends at placement. Detailed routing of the full tile took 54, 72 and 57 minutes for its
  first three iterations on 8 threads and left 46,269, 8,349 and 6,729 violations, mostly M2 end-of-line
  keep-out (run route-1); the routed database,
  GDS and the whole sign-off run in both modes are still to come.
- Gate-level simulation of the clock-tree netlist failed the bench run `review`: after scan shifting,
  the first edge with `scan_en` low wrote a macro from shifted state. Commit d1a353a blocks that edge
  with a `shift_exit` flop in each macro wrapper, kept off the chains; no gate-level run has tested it yet.
- The 100 ps spread of the `core_clk` leaves set most of the 7,567 hold buffers of run route-1, and the
  router port registers sat up to 50 ps after the mean arrival, close to the sign-off rule for port
  registers. The flow now builds the tree from SLVT BUFx12 (run cts-slvt: registers over 84 ps with the
  SRAMs hung on, 4,700 hold buffers); the port registers of that tree have not been measured yet.
- The channels are 15 um wide against about 19 um of their own logic, and the middle column 47 um against
  about 60 um, so both run dense.
- One mutant of the sign-off draw survives the bench (29 of 30 and 20 of 20 caught): the fail store's
  clock gate with its clock input inverted, which only moves the store's updates by half a cycle and
  cannot be seen in zero-delay simulation. The cases `late_entries` and `full_dependents` were added
  for four others (a refused fail behind the 24th leading entry, a row at its limit in the tenth entry,
  analyzer table positions 4 and 5, a full dependent store).
- The testbench cannot plant faults in spare-row flops, the TEST_CYCLES saturation and the ECO revision
  field are not exercised, and the ANALYZING status bit is never caught by a poll. No case separates the
  two readings of the global-sparse flag on line entries or of "not covered" in the analyzer's step 3.
- The AXI slave raises each ready only after it has registered the valid, so a transfer is accepted at the
  third `aclk` edge, and `axi_bready` and `axi_rready` reach the next state of `axi_bvalid` and
  `axi_rvalid` through one gate.
- The scan shift simulation is two-state and without delays, with its own models of the scan flops, the
  clock gate and the SRAMs (stubs that stop the run if enabled); hold on the chains is left to timing.
  Both clocks share one shift clock there.
- The four-state run starts both resets together from power-on, and RTL simulation hides some unknowns
  behind an `if` or a `case` default (X-optimism). A lost reset of the AXI write-pending flag showed only
  as a missing response, not as an unknown.
- The utilization check recomputes the starting figure from `1_synth.odb` as the flow's floorplan step
  does (macros counted, halos not); it would go stale if that step changed.
- `tests/cases/bira_fail_store_column_limit_bug.sv` is a full copy of the store with one change and must be
  refreshed when the store changes.
