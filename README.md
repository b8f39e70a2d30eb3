# Lauenburg-BIRA memory tile

`bira_tile` is a 16 KB self-repairing line memory for the accelerator's compute router, built flat in
ASAP7 for 850 MHz at SS (0.63 V, 100 C). It holds 256 lines of 512 bits in sixteen 256x34 subarray
SRAMs, reads or writes one line per cycle on a valid/ready port along its west edge, and repairs its own
faults after power-on. A March C- test runs over all 17 macros and the 24 spare rows in parallel, a fail
store in each of the four domains classifies the fails in one cycle each, and one analyzer assigns local
and global spare rows and columns. The host starts the test, reads the result and reloads a repair from
fuses over an AXI4-Lite slave on the east edge. A second revision, `bira_tile_eco`, carries the
must-repair ECO on the same layout.

![routed tile](runs/bira_tile_route.png)

The picture shows the routed tile (run route-4): four domain bands stacked south to north, each with two
face-to-face macro pairs and the fail store between them, and the global column macro on the east edge.
The placed tile is in `runs/bira_tile_place.png`.

## Status

The base revision `bira_tile` is signed off. Run route-4 is one `make signoff` from a clean checkout of
commit 2ea1bbd (build folder empty): SIGNOFF PASS at `bira_tile`, 29 checks passed, no row for
`bira_tile` in `signoff/pending`, and the project's own checks (scan shift, SLVT, utilization, four-state) pass on its database.
The make was held for 97 minutes between the finishing stage and the sign-off run, so that the ECO
revision's detailed route could use the machine's memory alone. Route-4 keeps the fail stores'
must-repair column counts, which the ECO reads, in the layout, on the fixed outline of route-3, and gives
each SRAM clock pin a leaf buffer of its own. Run record: `runs/route_4.rst`. Run route-4b rebuilt it by
`make signoff` in a clean checkout of commit 45bf8b5, from an empty build folder on the replacement
machine: the same router history, SIGNOFF PASS with 29 passed and the same 15 recorded figures, and the
own checks passing; that make was stopped when its ECO half began. On route-4b's database at commit
45bf8b5, `signoff run signoff/bira_tile.toml --release` gives SIGNOFF PASS with 30 passed (its record
check compares 17 of 17 figures with `runs/signoff.csv` and passes; the probe bench does not count at a
release, so the mutant draw stands at 29 of 30 there, 96.7%, and 20 of 20 control mutants). `make handoff` wrote and read back every view of route-4b:
clock-to-output of `rtr_rdata[0]` 359.8 / 274.8 / 227.7 ps and of `axi_rdata[0]` 438.4 / 311.5 / 240.6
ps at SS / TT / FF, and the `func` SDC on the written netlist and SPEF +18.0 ps setup and +15.9 ps hold at
SS, as on route-4.

The ECO revision `bira_tile_eco`: run eco-4 (commit f3935d3, sign-off configuration of 24ef953) made it
on route-4b's database in the same build folder, with the ECO patch kept by its checksum stamp and the
store proof passing again. The ECO is routed incrementally now: every net that keeps its wire is held as a
fixed special net for the router, and only the 614 nets that the patch touches and the 660 base nets whose
M1 or M2 wire crosses a new cell are routed (0 violations in one round, 30 min, 20.5 GB), where the earlier
stage routed every signal wire again (157 min and 36 GB here). 282 cells added, 0 moved; sign-off's
`frozen` counts 1,305 rerouted nets, against a new goal of at most 1,400. Run again in a scratch folder, the
route repeated eco-4's wires exactly on all 94,092 wired nets (19.6 min alone on the machine), and no held
net's wire changed. `signoff run signoff/bira_tile_eco.toml --record` on it
(from the ECO's source copy): SIGNOFF PASS, 28 passed, with `equiv` and `rtl` proving the routed ECO equal
to the patched RTL's netlist and to the patched RTL, and `goals` holding 282 added or moved cells (at most
300) and 1,305 rerouted nets (at most 1,400); not applicable there: `lock` (the source copy has no lock
beside it), `antenna`, `rebuilt`, `levels`, `faults` and `record`. The own checks pass on it: 16 of 16
chains with 13,932 scan flops, SLVT 19.18%, starting utilization 50.12%, four-state. `make handoff
REVISION=bira_tile_eco REVISION_RESULTS=build/bira_tile_eco/results/asap7/bira_tile/eco` wrote and read
back every view of eco-4 (30 min): clock-to-output of `rtr_rdata[0]` 360.2 / 275.1 / 228.0 ps and of
`axi_rdata[0]` 438.4 / 311.5 / 240.6 ps at SS / TT / FF, and the `func` SDC on the written netlist and SPEF
+0.2 ps setup and +15.6 ps hold at SS (`shift`: +7,231.6 ps setup). On the same database, `signoff run signoff/bira_tile_eco.toml
--release` gives SIGNOFF PASS with 29 passed (record 18 of 18 figures against `runs/signoff.csv`; mutant draw
29 of 30, 96.7%, without the probe bench, and 20 of 20 control mutants; 45 min). Run records:
`runs/eco_route_incremental.rst` (the three route attempts and eco-4), `runs/eco_layout.rst` (the patch
and the earlier runs eco-1 and eco-2).

Release 1.0 is not made: no single `make signoff` from a clean checkout has passed both revisions. `make
signoff` now runs independent stages side by side (`scripts/signoff_all.sh`: the ECO's synthesis, patch and
proof beside the base layout; the base sign-off run beside the ECO's layout, route and finishing; the ECO's
own checks beside its sign-off run) and records each step's time and the machine's memory in
`build/logs`. From the stage times measured here (base to GDS 3 h 54 min in route-4b; ECO layout, route and
finishing 53 min and its sign-off run 52 min in eco-4) its longest chain of steps adds up to about 5 h
40 min, before any slowing of steps that share the cores (the ECO route's 12 threads beside the base
sign-off run's 8 jobs on 15 cores). It has not been run whole, so that figure is an estimate, not a
measurement. The release run needs a working day of its
own from an empty build folder.

RTL freeze: the RTL of commit d1a353a is frozen. From here an RTL change needs a reason from a report,
a review finding or a failing test, named in its commit message.

| target (specification) | measured `bira_tile` | run |
|---|---|---|
| setup at SS with 5% OCV, 35 ps uncertainty | `func` SS / TT / FF: +18.0 / +232.9 / +333.1 ps; `shift`: +7,233 / +7,393 / +7,484 ps (sign-off, extracted); TNS 0 in every mode and corner; the flow's threshold-voltage ECO swapped 2 cells | route-4 |
| hold at SS and FF, 8 ps uncertainty | `func` and `shift` alike: +15.9 ps at SS, +8.1 at TT, +2.5 at FF; TNS 0 | route-4 |
| clock trees, port registers (kit rule: 5% of the period) | `core_clk` port registers within 32.2 ps of the mean at SS (limit 58.8 ps), `axi_clk` within 10.2 ps; clock-pin slew at TT: worst 53.2 ps, 0 of 13,933 pins over 60 ps | route-4 |
| slew 320 ps | worst 315.5 ps at SS, 242.5 at TT, 249.5 at FF; capacitance worst 13.0 of 23.0 fF | route-4 |
| SLVT at most 28% of cells | 19.01% of 93,831 cells in the final database (`scripts/check_slvt.tcl`) | route-4 |
| 1.6:1 rectangle, 50% starting utilization, die at most 36,430 um2 | 151.285 x 240.760 um die (36,423 um2, fixed), core 149.094 x 238.410 um (35,546 um2), 1.599:1, 50.12% at the start (`scripts/check_utilization.tcl`); 56.2% in sign-off's count of the routed tile (cells 13,376 um2, macros 6,352 um2) | route-4 |
| signals on M1 to M7, power on M8 and M9 | 0 global-route overflow (M2 40.2%, M3 52.0%); 0 detailed-route violations after 34 iterations; 0 nets above M7; 852,575 um of wire | route-4 |
| DRC, LVS, antenna | sign-off deck: 0 violations (56,215 markers in 17 rules that stock blocks also break, not judged); LVS by tracing metal and vias to the pins (the kit has no LVS deck): pass; antennas: the kit has no antenna rules | route-4 |
| static IR drop at most 3% per rail | worst rail 1.60% (11.2 mV) (sign-off, fed at the bump points) | route-4 |
| power | 90.8 mW at TT on the bench run `workload`, 66.8 mW of it the macros' Liberty figures, 2.6 mW leakage | route-4 |
| placed cells: about 52,000 in the requirements (an estimate), 86,000 in the corrected planned size of the specification (section Size, at 16 dependent entries) | 85,567 placed at the frozen RTL; 87,721 cells after synthesis and 93,831 in the routed tile, after the clock trees, the leaf buffers, slew repair and hold repair | ci-d1a353a, route-4 |
| one line per cycle (`FIGURE line_rate`) | 1.0 | bench `workload`, route-4 |
| clean tile test and analysis within 3,000 cycles (`FIGURE clean_test_cycles`) | 2,580 | bench `clean`, route-4 |
| restructured fail store equal to the reference at every port and cycle | proved, 149 s at 16 dependents | `scripts/prove_store.sh`, commit 82e7656 |
| bench coverage of all runs, 90% of lines and of branches | 98.9% of lines, 98.7% of branches (sign-off `coverage`, probe bench included); mutants 30 of 30 and 20 of 20 | route-4 |
| gate-level simulation of the routed netlist | 11 bench runs from 4 starts each pass on the synthesized and on the final netlist (sign-off `gatesim`, 22 of 22) | route-4 |
| scan: 16 chains flushed through every stage | 16 of 16 chains, 13,916 scan flops, 1,906 shifts each (`scripts/scan_shift.sh` on `6_final.odb`) | route-4 |

| target (specification), ECO revision | measured `bira_tile_eco` | run |
|---|---|---|
| sign-off | SIGNOFF PASS, 28 passed (`--record`); `--release` SIGNOFF PASS, 29 passed. Earlier: eco-2 ended in an error (`routing` killed for memory), eco-1 SIGNOFF FAIL on the REVISION bit | eco-4 |
| at most 300 cells added or moved | 282 added (16 flops, 4 scan-enable buffers), 0 moved, 103 removed, 109 resized; 1,305 nets rerouted (goal: at most 1,400) | eco-4 |
| setup at SS with 5% OCV, 35 ps uncertainty | `func` SS / TT / FF: +0.2 / +242.4 / +337.9 ps (base route-4b: +18.0 / +232.9 / +333.1); `shift`: +7,232 / +7,392 / +7,482 ps; the finishing stage swapped 14 cells to SLVT | eco-4 |
| hold at SS and FF, 8 ps uncertainty | `func` and `shift` alike: +15.8 ps at SS, +7.7 at TT, +2.0 at FF (base: +15.9 / +8.1 / +2.5) | eco-4 |
| clock trees, slew | port registers within 31.4 ps of the mean at SS (limit 58.8 ps); clock-pin slew at TT worst 53.2 ps, 0 of 13,949 pins over 60 ps; data slew worst 315.5 ps at SS (limit 320) | eco-4 |
| DRC, LVS, IR drop, power | sign-off deck 0 violations; LVS pass; 0 router violations; worst rail 1.60%; 90.85 mW at TT on `workload` | eco-4 |
| equal to the patched RTL | `rtl`: 555 of 555 outputs and 13,939 of 13,939 register next states proved; `equiv`: 13,949 of 13,949 registers against the patched RTL's netlist | eco-4 |
| bench, coverage, mutants, gate level | bench 15 of 15; coverage 98.9% of lines, 98.7% of branches; mutants 30 of 30 and 20 of 20; `gatesim` 22 of 22 | eco-4 |
| scan: 16 chains flushed through every stage | 16 of 16 chains, 13,932 scan flops, 1,912 shifts each (`make eco-scan-shift`); the cut chain fails | eco-4 |
| SLVT at most 28%, 50% starting utilization | 19.18% of 94,010 cells; 50.12% | eco-4 |

Stage runtimes (route-4, from the flow's logs): synthesis 4.5 min, floorplan 1.2 min, placement 8.1
min, clock trees 5.0 min (8 threads); global routing 17.6 min, detailed routing 76.7 min (35.6 GB),
finishing with the ECO 9.6 min (12 threads); the whole sign-off run about 31 min on 8 jobs; `make signoff` in all 4 h 7 min with the 97-minute hold, about 2 h 30 min without it. On the replacement machine (route-4b) each stage took 1.1 to 2.2 times as
long, detailed routing 157.4 min (35.8 GB), and the base half of `make signoff` 4 h 43 min. The ECO half
of run eco-4 there: layout stage 4.2 min, incremental route 30.2 min (20.5 GB), finishing 18.7 min, the
sign-off run 52 min beside the ECO's own checks (9.4 min) and its hand-off views. Figures from
sign-off rest on the typical-only fakeram Liberty for every path that touches a macro.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the model's own tests,
the store equivalence proof, the four-state Icarus run, the flow through placement, the early sign-off
run on the placed database, the floorplan and scan check, and the SLVT and starting-utilization checks
on the placed database, and the ECO route's rounds against a stub router. Each own check also runs once on
its deliberate bad input and must fail there.

    make signoff

rebuilds both revisions from a clean checkout to GDS and judges them (`scripts/signoff_all.sh`). The base
tile gets the whole sign-off command (`build/signoff/bira_tile`), then the scan shift simulation, the SLVT
and utilization checks on the final database and the four-state run. The ECO revision is built on the base
database (the netlist patch and its proof and the store proof on the patched RTL, beside the base layout;
then the layout stage, the incremental route and the finishing stage) and gets the same sign-off and own
checks (`build/signoff/bira_tile_eco`). Stages that do not depend on each other run side by side, and
`build/logs` keeps each step's wall time, the machine's used memory every 30 s, and each side job's log.
Either revision failing fails the target. Other targets: `make synth`, `make floorplan`, `make place`,
`make cts`, `make route`, `make final`, `make image`, `make image-final`, `make power-grid`,
`make scan-shift`, `make eco-guard-test` (the threshold-voltage ECO's guards on planted faults, then
the finishing stage again), `make handoff` (the hand-off views of a routed revision, listed in the
integration notes), `make eco-src` (the ECO revision's sources, patched from `eco/patches` into
`build/eco/src`), `make eco-prove` (the store proof on the patched store and reference),
`make eco-synth` (the ECO revision's netlist), `make eco-final` (the ECO's layout, route and finishing),
`make eco-signoff` (the ECO half alone), `make eco-rounds-test` (the ECO route's rounds against a stub
router on planted outcomes), `make eco-patch` (the gate-level patch of
`scripts/eco_patch.py` from the base and ECO netlists, its proof, and the proof's failure on a planted
fault; about 15 minutes on the machine that built route-4 and 45 on the present one, redone only when the
content of either netlist or of the script changes, as a checksum stamp tells), and
`python3 model/generate_cases.py` to regenerate the test cases.

The project needs the installed `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with `yosys-abc` and read_slang,
Verilator, Icarus Verilog, KLayout and Python 3. `build/` holds every generated file and is not committed.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `bira_tile` at the top |
| `tb/` | the self-checking testbench, the fault-injecting macro models and the probe bench |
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
| `scripts/check_floorplan.tcl` | a placed database with `rtr_wdata[100]` moved 5 um, and one with a cut scan input and subarray 6 turned to R0 (run by hand once); a flow configuration that sizes the die by `CORE_UTILIZATION` instead of the fixed outline (run by hand once) |
| `model/test_model.py` | a copy of the model with the column limit compare changed to `>=` (run by hand once) |
| `scripts/fourstate.sh`: Icarus, four-state, no control output unknown after reset | `tests/cases/bira_axi_slave_no_reset.sv` (`aresetn` no longer clears `axi_bvalid`), in every CI run |
| `scripts/check_slvt.tcl`: SLVT at most 28% of cells | the same database with every second LVT cell swapped to SLVT in memory, in every CI run |
| `scripts/check_utilization.tcl`: 50% starting utilization, 1.6:1 core | the floorplan's core made 4% taller in memory, in every CI run |
| `flow/eco_route.tcl` guards: no cell moved, added or removed, every change a Vt twin, no wire lost | `make eco-guard-test`: one cell shifted by a site after the repair, and one swapped cell's wire taken off after the swaps (run by hand once; the stage then runs again clean) |
| `flow/eco_route_rounds.sh`: DRT-1231 and marker rounds, bounded, no net taken up twice | `make eco-rounds-test`, five planted router outcomes against a stub, in every CI run; the test itself fails with the wrapper's repeat guard taken out (run by hand once) |
| `flow/eco_functional.tcl`: the base cells' SLVT swaps take no wire off | `ECO_SWAP_FAULT=1` on the layout stage takes the wire off one swapped cell's output net after the swaps: the stage stops with "the swaps took the wires off 1 nets" (run by hand once, into a scratch folder); it held in eco-route-2 and eco-4 (614 nets without a wire before and after) |
| `scripts/scan_shift.sh`: a pattern through every stage of all 16 chains of the database | one scan link cut at run time (`SCAN_FAULT=break:5:400`), in every `make signoff`; a swapped pair and an added inverter were also caught once by hand |
| `scripts/check_handoff.tcl`: the views of `make handoff` read back; clock-to-output falls from SS to TT to FF, the abstract's pins are the netlist's ports, every loaded net has parasitics, the SDCs match the netlist, every cell's supply is connected | an FF model replaced by the SS one, a truncated TT model, an abstract without `rtr_rdata[5]`, an SDC line naming a missing port, a SPEF without one loaded net, and power netlists with one decap's VDD and one SRAM's VSS taken out (run by hand once) |

## Open items and known weaknesses

- The tile places 85,567 cells at the frozen RTL and holds 93,831 once routed (route-4), against the 52,000 that
  the requirements estimate and the 86,000 of the corrected planned size. The fail stores (about 6,100
  cells each at 16 dependents), the column steering of the 16 subarray slices and the five-entry fail
  queues are the largest parts. Nothing is padded or removed to change the figure.
- The ECO revision's setup margin at SS is +0.2 ps (eco-4), on a path from the domain-1 fail queue into
  the store's patched column logic, and its hold at FF +2.0 ps. The finishing stage's threshold-voltage
  ECO brought setup there from -24.5 ps (flow extraction) to +0.2 ps with 14 SLVT swaps; nothing else was
  tried to widen it.
- Hold at FF is +2.5 ps in both modes (route-4). Hold repair reaches +10 ps at global route, and the
  legalization and detailed routing after it take most of that back.
- The worst data slew is 315.5 ps at SS (route-4), 4.5 ps under the limit, on a repair register input.
- Each SRAM clock pin has a leaf buffer of its own since route-4. The slowest clock pins (53.2 ps at TT)
  are global-row registers of domain 0, spread over the four subarrays of the domain.
- `make signoff` builds and judges both revisions, but no run of it has passed both. Route-4's run
  (commit 2ea1bbd) was held for 97 minutes and its ECO half, with the first ECO patch, was stopped.
  Eco-2's (commit 45bf8b5) ended with the ECO sign-off run's `routing` check killed for memory, because
  other runs shared the machine. Route-4b's (commit 45bf8b5, replacement machine) passed its base half
  and was stopped when the ECO half began; eco-4 then built and judged the ECO half in that build folder
  by its make targets, not by `make signoff`. The side-by-side `make signoff` of `scripts/signoff_all.sh`
  has not run whole; its six-hour estimate rests on stage times from route-4b and eco-4. It is not part of
  CI, whose flow ends at placement. A sign-off run takes about 9 GB in its own process and up to about
  10 GB more in its OpenROAD sessions; the script never runs two at once, nor one beside the base
  detailed route (36 GB).
- The ECO's route holds every untouched net as a special net and routes the touched nets and the nets
  that cross a new cell (`runs/eco_route_incremental.rst`). It relies on three fixes for router traps
  found on the way (a special net's regular wire and guides are set aside, special boxes get their
  direction, the old pin access catalog is cleared). Pin access still runs over the whole tile (9 min of
  the 30). The stock incremental route was stopped in both tries, so its convergence on this patch is
  not known. `flow/eco_incremental_trial.tcl` is the earliest trial outside the flow
  (`runs/eco_route_trial.rst`). The threshold-voltage ECO's guards fail on the planted faults of `make
  eco-guard-test` (a moved cell, a lost wire); the instance-count and Vt-twin guards have no planted
  fault yet.
- The ECO netlist patch (`scripts/eco_patch.py`) adds 276 cells, 16 of them flops, against the
  specification's estimate of 136. Its net matching is by simulation, each store's patch is proved
  against the ECO-synthesized store it was cut from, and sign-off's `equiv` proves the patched netlist
  against the patched RTL. Its choice among the four ECO store netlists counts logic levels of the
  synthesized netlists, not placed delays.
- Gate-level simulation of the routed netlist passes all 22 items, the bench run `review` included; the
  `shift_exit` flops of commit d1a353a block the macro write on the first edge after scan shifting that
  failed on the clock-tree netlist before the freeze. The clock-tree netlist of the frozen RTL also
  passed (22 of 22) in a scratch configuration.
- The channels are 15 um wide against about 19 um of their own logic, and the middle column 47 um against
  about 60 um, so both run dense.
- The sign-off draw's mutants are all caught (30 of 30 and 20 of 20). The last survivor, the fail
  store's clock gate with its clock input inverted, only moves the store's updates by half a cycle and
  cannot be seen at the ports in zero-delay simulation. The clock gate probe of the probe bench catches
  it. The probe bench does not count at a release, where the draw stands at 29 of 30 (96.7%). The cases
  `late_entries` and `full_dependents` were added for four others (a refused fail behind the 24th
  leading entry, a row at its limit in the tenth entry, analyzer table positions 4 and 5, a full
  dependent store).
- The probe bench (`tb/bira_tile_probe_tb.sv`, `tb/bira_tile_probes.sv`) binds a store mirror into
  each domain, forces stuck bits onto spare-row flops and presets TEST_CYCLES, all through the RTL
  hierarchy. Sign-off runs it only in the coverage and mutant checks. The mutant check simulates a
  flattened netlist, where only the clock gate probe binds, so there the spare_rows and test_cycles runs
  fall back to one clean test and catch no mutant. Its forces act on single bits of variables, which
  Verilator accepts and the standard leaves out.
- TEST_CYCLES cannot saturate in a test started from the ports. Each fail holds the march for one cycle
  while it leaves its queue, and the four queues drain in parallel, so the march is held for at most
  1,280 reads x 128 data columns = 163,840 cycles. Even a tile with every data cell stuck finishes in under 200,000
  cycles, far below the 16,777,215 at which the 24-bit count saturates. The probe bench's test_cycles run
  presets the count near its top during a test instead.
- The faults run polls STATUS back to back and requires ANALYZING in every case whose stores hold fails.
  The ECO revision field is still not exercised.
- The global-sparse flag depends on the order in which fails arrive. A single fail followed by a row line
  entry on the same row of another subarray leaves both without the flag, so the single fail takes a spare
  of its own (case `global_sparse_line_entry`, domains 0 and 3).
- Step 3 of the analyzer skips a global-sparse entry only when its row is covered. A row whose entries
  all lie on committed must-repair columns still takes a global row that no fail needs (case
  `global_sparse_covered`, domain 0). In domain 3 of that case two such rows take both global rows, and
  eleven single fails in one subarray then make the domain unrepairable, where skipping the covered
  entries would have repaired it.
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
