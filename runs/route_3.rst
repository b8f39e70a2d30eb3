Closure run route-3
===================

Run route-3 is one ``make signoff`` from a clean checkout of commit c9e4530 (build folder empty), on
the frozen RTL of commit d1a353a: synthesis to clock trees on 8 threads, global and detailed routing
and finishing on 12, then the whole sign-off command with ``--record`` on 8 jobs. It took 2 h 48 min
and 35.8 GB at its peak (detailed routing). It carries three fixes for route-2's sign-off
misses, each judged first at global route on a trial from route-2's cached placement (grt-trial-3),
which gave the same figures as route-3's own global route to the last digit.

Clock-pin slew
--------------

Route-2 failed ``clocks`` with 13 of 13,901 clock pins over the kit's 60 ps at TT, worst 76.6 ps, all
on ``g_domain[1]`` global-row registers. The registers of one global row spread over all four subarrays
of their domain, because each slice of the row feeds its own subarray's steering. The tree builder
builds each gated tree as an H-tree and puts the leaf buffers at its branch points, not at the
centre of their registers, so where few registers lie far apart a leaf reaches them over a long wire::

    clknet_4_11__leaf_g_domain[1].u_domain/g_global_row[1].row_clock  6 registers, all 52.7 um away
    clknet_4_10__leaf_g_domain[1].u_domain/g_global_row[1].row_clock  3 of 4 registers 51.3 um away

63 leaves of the tile reached a register beyond 30 um, most of them on gated trees (global rows,
fail queue entries, repair registers). ``flow/cts_post.tcl`` now hangs registers farther than 30 um
from their leaf buffer on a BUFx12 of their own at their centre, driven from the leaf's input so that
they keep their depth, and moves a leaf whose registers all lie far: 60 buffers added and 6 moved.
The core_clk registers then spread from 268.7 to 366.6 ps at SS (282.7 to 366.6 before), all within
5% of the period of the mean, and the tree's hold repair took 5,037 buffers (4,700 before).

Data slew
---------

The 32 pins over 320 ps at SS sat on six nets, each a weak driver on a long net::

    g_domain[0].u_domain/t2_global_select[1]  INVx1    fanout  5  pins span  94.7 um
    g_domain[0].u_domain/net9126              BUFx5    fanout 27  pins span  98.5 um
    repair_load_value[2]                      INVx1    fanout  5  pins span 114.1 um
    repair_load_value[42]                     INVx1    fanout  4  pins span 110.6 um
    g_domain[1].u_domain/_0265_               SDFHx1   fanout  4  pins span  63.9 um
    g_domain[1].u_domain/t1_valid             INVx1    fanout  6  pins span  89.5 um

Global routing had estimated their slews at 200 to 309 ps, and extraction gave up to 1.65 times that.
``flow/global_route_pre.tcl`` sets the repair's slew margin to 40% at global route only, so that
placement and the tree stay as they were. Repair then fixed 665 nets with 1,130 buffers and 90
resizes (+1.0% of cell area, 489 s), against 15 nets and 25 buffers in route-2.

Setup at SS
-----------

Route-2 met setup by 2.2 ps at global route and missed it by 10.6 ps after extraction, on the
analyzer's state and domain select fan-out (26 cells, a 48-load buffer of 120 ps). The same hook sets
a setup margin of 25 ps at global route: repair found 79 endpoints under it and ended at +27.0 ps with
20 resizes (18 of them Vt swaps), 8 buffers and one clone. The threshold-voltage ECO on the routed tile
(``flow/eco_route.tcl``) stays as the last step for what remains.

Hold
----

Hold repair keeps 10 ps in hand (HOLD_SLACK_MARGIN) after the tree and at global route, and no
margin was changed. After the last legalization at global route, the flow read +1.2 ps.

Global route readings
---------------------

The global-route stage now prints its own readings (``flow/global_route_post.tcl``), with
global-route parasitics and the worse of the two corners:

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - route-2
     - route-3
   * - slowest register clock pin (SS)
     - 72 to 95 ps on the 13 failing pins
     - 56.3 ps (``g_domain[1]`` fail queue, on a leaf that also clocks an SRAM)
   * - pins over their slew or capacitance limit
     - 0 (32 over once extracted)
     - 0
   * - setup WNS / TNS
     - +2.2 ps / 0
     - +27.0 ps / 0
   * - hold WNS after legalization
     - not read
     - +1.2 ps
   * - hold buffers at global route
     - 697
     - 459
   * - cells after global route
     - 93,813
     - 95,083
   * - overflow
     - 0 (M2 40.0%, M3 52.1%)
     - 0 (M2 40.1%, M3 52.1%)

Detailed routing and finishing
------------------------------

Detailed routing took six passes, one more than route-2, and ended with no violation::

    [INFO DRT-0199]   Number of violations = 44856.
    [INFO DRT-0199]   Number of violations = 8123.
    [INFO DRT-0199]   Number of violations = 6576.
    [INFO DRT-0199]   Number of violations = 228.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

The threshold-voltage ECO of the finishing stage found nothing to do, since the flow's own extraction
already met setup at both corners::

    eco before: worst setup and hold slack over both corners, in ps
    worst slack max 32.0
    worst slack min 1.2
    eco: 0 cells swapped to another threshold voltage; all 95217 wired nets keep their wires

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Elapsed
     - Peak memory (MB)
   * - synthesis (1_1 to 1_synth)
     - 8
     - 4 min 20 s
     - 727
   * - floorplan, macros, taps, grid (2_1 to 2_4)
     - 8
     - 1 min 25 s
     - 1,030
   * - placement with scan swap and stitching (3_1 to 3_5)
     - 8
     - 10 min 14 s
     - 1,887
   * - clock trees, leaf split and repair (4_1)
     - 8
     - 6 min 43 s
     - 2,175
   * - global routing and repair (5_1)
     - 12
     - 20 min 6 s (pin access 222 s, routing 89 s, slew repair 489 s, timing repair 290 s)
     - 3,281
   * - detailed routing (5_2)
     - 12
     - 82 min 4 s
     - 35,793
   * - fill cells, threshold-voltage ECO, merge, final report (5_3, 6_1, 6_report)
     - 12
     - 11 min 5 s
     - 4,034
   * - whole sign-off run
     - 8 jobs
     - 31 min
     - not read
   * - ``make signoff`` in all (``time -v``)
     - 
     - 2 h 47 min 55 s
     - 35,793

Sign-off
--------

The sign-off command in route-3's ``make signoff`` (commit c9e4530) ended::

    SIGNOFF FAIL bira_tile (not signed off): 27 passed; failed: clocks, electrical
    FAIL  electrical   13 of 14 items passed, 510 s
            fail pending/*: nothing fails under the pending row bira_tile:electrical: remove the row
    FAIL  clocks       16 of 17 items passed, 1472 s
            fail pending/*: nothing fails under the pending row bira_tile:clocks: remove the row

Every item of both checks passed; only the rows in ``signoff/pending``, written for route-2's
misses, had nothing left under them, and make stopped there. The rows were removed (commit 85c488a),
and the whole sign-off command ran again on the same database and GDS from that commit, which adds
the probe bench to the coverage and mutant checks and changes no flow input::

    signoff run signoff/bira_tile.toml -j 12 --out build/signoff/bira_tile --record
    SIGNOFF PASS bira_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks then ran on the route-3 database (``make scan-shift check-targets
fourstate``): 16 of 16 scan chains shift 1,902 times with every stage in place and the cut chain
fails; SLVT 18.69% of 95,083 cells (limit 28%); the starting utilization holds; the four-state run
passes and its broken slave fails; each self-test fails as it must.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - route-2-eco
     - route-3
   * - setup WNS ``func`` SS / TT / FF
     - +14.4 / +242.2 / +309.4 ps (after 4 Vt swaps)
     - +32.0 / +260.7 / +322.5 ps (no swap)
   * - setup WNS ``shift`` SS / TT / FF
     - +7,240 / +7,400 / +7,485 ps
     - +7,227 / +7,388 / +7,476 ps
   * - hold WNS, both modes, SS / TT / FF
     - +21.5 / +11.7 / +2.4 ps
     - +17.7 / +10.9 / +1.2 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - clock-pin slew at TT
     - 13 of 13,901 over 60 ps, worst 76.6 ps
     - 0 over, worst 45.5 ps
   * - data slew, worst at SS / TT / FF (limit 320 ps)
     - 360.7 ps (32 over) / 317.5 / 317.7 ps
     - 252.7 / 220.9 / 222.4 ps
   * - port registers from the mean, ``core_clk`` / ``axi_clk`` at SS
     - 46.4 / 3.0 ps (limit 58.8 ps)
     - 44.2 / 9.8 ps
   * - placed cells, cell area, utilization
     - 93,813, 13,246 um2, 55.8%
     - 95,083, 13,457 um2, 56.4%
   * - wire length
     - not read
     - 851,824 um
   * - DRC, LVS, routing
     - 0, 0 shorts and 0 opens, 0 violations
     - 0 (258 rules; 57,355 markers of rules that stock blocks also break), 0 shorts and 0 opens, 0 violations
   * - IR drop VSS / VDD (limit 3%)
     - 1.36% / 1.28%
     - 1.35% (9.42 mV) / 1.29% (9.04 mV)
   * - power at TT (bench run ``workload``)
     - 90.9 mW
     - 91.1 mW (macros 66.8, leakage 2.6)
   * - coverage, mutants
     - 98.9% / 98.7%, 29 of 30 and 20 of 20
     - 98.9% / 98.7%, 30 of 30 and 20 of 20
   * - gate-level simulation
     - 22 of 22
     - 22 of 22

Hand-off views
--------------

``make handoff`` on route-3's database wrote all views and passed its read-back checks (about 20
minutes on 2 threads)::

    check_handoff: rtr_rdata[0]   clk   rising_edge   SS   395.5 ps TT   301.8 ps FF   249.4 ps
    check_handoff: PASS the SS, TT and FF models read back, and clock-to-output falls from SS to TT to FF
    check_handoff: bira_tile_func.sdc: worst setup slack 32.0 ps, worst hold slack 18.1 ps at SS
    check_handoff: bira_tile.spef: 1050 unannotated and 0 partially annotated drivers, 1050 of them without a load
    check_handoff: build/handoff/bira_tile/bira_tile_power.v: 0 open supply pins on cells, 34 supply connections on 17 SRAMs

Hold at SS reads 18.1 ps from the written views against sign-off's 17.7 ps, because the written SDC
names the port reference registers that were chosen with both corners loaded.

What failed or was not checked
------------------------------

- The one ``make signoff`` of route-3 did not end in SIGNOFF PASS, only because of the two stale
  pending rows, and make stopped before the own checks, which then ran by hand as above. A second
  ``make signoff`` from a clean checkout of the final commit, in one go, has not been run.
- Hold at FF is +1.2 ps, on a store path into ``store_entry[14]``, thinner than route-2's +2.4 ps.
  Hold repair at global route reached +10.0 ps; the legalization and incremental routing after it
  left +1.2 ps, as the global-route reading already showed, and extraction kept that. No hold margin
  was changed in this run.
- The slowest clock pins sit on the leaves that also clock an SRAM (56.3 ps at SS at global route,
  45.5 ps at TT signed off); the SRAMs were not given leaves of their own.
- Every path that touches a macro rests on the typical-only fakeram Liberty, so those figures are
  estimates.
