Routed tile and whole sign-off
==============================

Two runs on the frozen RTL (commit d1a353a), one after the other in the same build folder:

- **route-2**: ``make route`` and ``make final`` with the flow of commit fdd87f4, from an empty build
  folder: synthesis to placement on 8 threads, routing and finishing on 12, nothing else running beside
  the router. Then ``signoff run signoff/bira_tile.toml -j 10 --record`` on its database and GDS.
- **route-2-eco**: the finishing stage again on the same routed database (``make final``), now with the
  threshold-voltage ECO of ``flow/eco_route.tcl`` (flow of commit a74dee3), then the whole sign-off run
  again with ``--record``. Synthesis to detailed routing are those of route-2.

Stage runtimes
--------------

From the flow's logs of route-2 (``Elapsed time`` and peak memory):

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Elapsed
     - Peak memory (MB)
   * - synthesis (1_1 to 1_synth)
     - 8
     - 3 min 59 s
     - 727
   * - floorplan, macros, taps, grid (2_1 to 2_4)
     - 8
     - 61 s
     - 1,031
   * - placement with scan swap and stitching (3_1 to 3_5)
     - 8
     - 8 min 35 s
     - 1,887
   * - clock trees and repair (4_1)
     - 8
     - 6 min 29 s
     - 2,178
   * - global routing and repair (5_1)
     - 12
     - 12 min 15 s (pin access 199 s, routing 82 s, repair 370 s)
     - 3,238
   * - detailed routing (5_2)
     - 12
     - 77 min 13 s
     - 35,468
   * - fill cells, fill, merge, final report (5_3, 6_1, 6_report)
     - 12
     - 5 min 45 s
     - 3,464
   * - threshold-voltage ECO (the whole 6_1 step, run route-2-eco)
     - 12
     - 4 min 19 s
     - 4,018
   * - whole sign-off run
     - 10 jobs
     - 27 min 11 s (route-2)
     - not read

The whole flow took 6,924 s in route-2 by the flow's own count. The machine of these runs was about twice
as fast as the one of run route-1 stage for stage (placement 515 s against 943 s).

Global routing
--------------

Four extra iterations cleared the first overflow; the final report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              752822        301127           40.00%             0 /  0 /  0
    M3             1037391        540605           52.11%             0 /  0 /  0
    M4              793186        211642           26.68%             0 /  0 /  0
    M5              826109        203722           24.66%             0 /  0 /  0
    M6              591711        177508           30.00%             0 /  0 /  0
    M7              599347         20973            3.50%             0 /  0 /  0
    Total          4600566       1455577           31.64%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1029836 um

Repair with global-route parasitics, both corners in one session: 15 slew violations took 25 buffers;
setup went from -23.9 ps (29 endpoints, the analyzer's ``_5454_``) to +2.2 ps with one buffer removed
and four inserted; 669 hold endpoints took 697 hold buffers to the 10 ps margin. 0 antenna violations.

Detailed routing
----------------

Five iterations, 0 violations at the end, 0 antenna violations after it::

    iteration   violations   elapsed   peak (MB)
    0           44,516       18:36     31,438
    1            7,830       23:39     34,637
    2            6,417       17:46     34,637
    3              233       10:24     34,637
    4                0        1:29     34,637

The first iteration's markers, by type and layer (M2 end-of-line keep-out leads, as in run route-1)::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    417      0    165      0     69      0     21      0
    EOL                  0      0   2759      0    698      0    213      0     10      0      8      0      0
    Metal Spacing      139      0   1165      0   2382      0    194      0    107      0     78      0      1
    Recheck             22      0   5908      0   4037      0   1053      0    243      0     46      0      1
    Short                0      1   3855    187   1322     26    245     26    144     14    195      0      0
    eolKeepOut           0      0  15498      0   2259      0    921      0     57      0     30      0      0

Run route-1 was stopped after its third iteration at 6,729. Here the fourth iteration (the third
optimization pass) took the count from 6,417 to 233 and the fifth to 0: the slow fall of the first
three iterations was not a sign of non-convergence. The M2 keep-out markers were not read by region,
since they all cleared.

Wire length 853,401 um after routing (M2 145,331, M3 321,198, M4 157,647, M5 116,785, M6 100,221,
M7 12,215), 1,192,907 vias.

The routed tile
---------------

.. image:: bira_tile_route.png

The picture (``make image-final``, route-2) shows all routing layers over the 17 macros: M3 (green)
carries most of the signal wiring over the four domain bands; the north-east and south-east corners
beside the global column macro hold only the grid and few cells.

Whole sign-off run on route-2
-----------------------------

``SIGNOFF FAIL``: every failing check except three failed only because its row in ``signoff/pending``
had nothing left under it (the rows were written before routing). The three with real misses:

- ``slack``: setup at SS in ``func`` -10.6 ps, 2 of 28,568 endpoints (``u_analyzer/state[0]`` to
  ``u_analyzer/_5454_/D``, 26 cells deep, with a 48-load buffer of 120 ps on it); every other item
  passed, hold worst +2.4 ps at FF.
- ``electrical``: 32 pins over the 320 ps slew limit at SS, worst ``place8113/A`` at 360.7 ps: wires
  that global routing estimated under the limit and extraction put over it.
- ``clocks``: 13 of 13,901 clock pins over the kit's 60 ps slew at TT, worst 76.6 ps on
  ``g_domain[1]`` global-row registers. Their leaf buffers drive 25 ps of slew; the leaf wires, which
  reach registers 43 to 53 um away, do the rest. The port registers lie within 46.4 ps of the mean at
  SS (limit 58.8 ps, 5% of the period) and 38.0 ps at TT.

Figures of route-2 from ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
   * - die / core
     - 151.285 x 240.760 um (36,423 um2) / 149.094 x 238.410 um (35,546 um2)
   * - placed cells, cell area, utilization
     - 93,813 cells, 13,246 um2 of cells and 6,352 um2 of macros, 55.8%
   * - setup WNS, ``func``: SS / TT / FF
     - -10.6 / +242.2 / +309.4 ps
   * - hold WNS, ``func``: SS / TT / FF
     - +21.5 / +11.7 / +2.4 ps
   * - setup WNS, ``shift``: SS / TT / FF
     - +7,240 / +7,400 / +7,485 ps
   * - hold WNS, ``shift``: SS / TT / FF
     - +21.5 / +11.7 / +2.4 ps
   * - setup TNS, ``func`` SS
     - -15.3 ps (flow's own extraction, which matched sign-off's WNS to 0.1 ps)
   * - DRC (deck on 80 of 400 windows), router, antenna
     - 0 / 0 / none judged (the kit has no antenna rules); 57,051 markers in 18 rules that stock blocks
       also break, not judged
   * - LVS (metal and vias traced to pins; the kit has no LVS deck)
     - 0 shorts, 0 of 93,974 nets open
   * - IR drop, static, fed at the bump points
     - VSS 1.36% (9.51 mV), VDD 1.28% (8.95 mV)
   * - power at TT on the bench run ``workload``
     - 90.9 mW (macros 66.8 mW as their Liberty states, internal 53.7, switching 9.1, leakage 2.6,
       clock 6.9)
   * - gate-level simulation of the routed netlist
     - 22 of 22 items pass, the bench run ``review`` included

The ECO: threshold-voltage swaps
--------------------------------

``flow/eco_route.tcl`` runs in the finishing stage on the routed database: it extracts the wires with
the platform's rules, reads the result for both corners, and lets timing repair swap cells on the
failing paths only to their SLVT twins, which have the same outline and pins. It checks that no instance
was added, removed or moved and that each changed master is a twin of the old one. In that session each
swap also takes the wires off the cell's nets (the global router's database callback does it, and
without an incremental global route started the swap stops on signal 11 in
``GlobalRouter::addDirtyNet``). So the stage writes the swaps to ``6_1_eco_swaps.tcl`` and applies them
to the routed database in a second OpenROAD session that has only the database loaded; that session
fails if any net loses its wire, and writes ``6_1_fill.odb``. In route-2-eco::

    eco before: worst slack max -10.6   worst slack min 2.4   tns max -15.3
    [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
    eco after:  worst slack max 14.4    worst slack min 2.4   tns max 0.0
    eco: u_analyzer/u_coverage/place7403 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
    eco: u_analyzer/_3036_ INVx4_ASAP7_75t_L -> INVx4_ASAP7_75t_SL
    eco: u_analyzer/_3077_ AND3x1_ASAP7_75t_L -> AND3x1_ASAP7_75t_SL
    eco: u_analyzer/_3108_ AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL
    eco: 4 cells swapped to another threshold voltage; all 93948 wired nets keep their wires

The first version wrote the swapped database from the repair session. Sign-off found 12 nets open
(``lvs``) and without parasitics, all on the four swapped cells; that run was stopped and its figures
were not recorded. A wire check in the repair session then showed 93,948 wired nets before and 93,936
after the swaps. ``make eco-guard-test`` plants a moved cell and a lost wire in turn; the stage stopped
on each (``eco: _1556_ moved``; ``93948 nets had wires before the swaps and 93947 after``), and then
ran again clean.

An ECO that changes wires was tried first and did not work. Its script (``flow/eco_wires_trial.tcl``,
never part of the flow and removed after this run) repaired slew and setup on the extracted database (29 slew violations took 35
buffers; setup went from -10.6 to +10.5 ps with five resizes; no hold violation), hung the far registers
of the four slow clock leaves on new BUFx12 buffers, legalized only the 47 new and resized cells, and
took the wires off the 82 nets that had changed. The router's first pass then rerouted the whole tile
over its own wires: 2.6 million violations at 60% of the pass and 43.6 GB, stopped by hand. With the
guides taken off every untouched net, it reached 4.2 million violations and stopped on signal 11 after
``checkConnectivity break, net rtr_req_addr[6]``. The slew and clock-slew misses therefore stay open.

Whole sign-off run on route-2-eco
---------------------------------

``SIGNOFF OPEN``: 27 checks pass; ``clocks`` and ``electrical`` fail, each with its row in
``signoff/pending``; ``frozen``, ``antenna``, ``levels``, ``faults`` and ``record`` have nothing to judge
(the record was written to ``runs/signoff.csv`` by this run). The checks took 1,534 s on 10 jobs.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2-eco
   * - setup WNS, ``func``: SS / TT / FF
     - +14.4 / +242.2 / +309.4 ps
   * - setup WNS, ``shift``: SS / TT / FF
     - +7,240 / +7,400 / +7,485 ps
   * - hold WNS, both modes: SS / TT / FF
     - +21.5 / +11.7 / +2.4 ps (worst at FF: ``dependent_column[61]`` of the domain 3 store to a
       subarray spare flop's scan input)
   * - port registers against the mean arrival (limit 58.8 ps in ``func``)
     - ``core_clk`` 46.4 ps at SS, 38.0 at TT, 33.8 at FF; ``axi_clk`` 3.0 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 13 of 13,901 pins over, worst 76.6 ps (open)
   * - data slew (limit 320 ps)
     - 32 pins over at SS, worst 360.7 ps (open); TT and FF within
   * - DRC / LVS / parasitics / routing
     - 0 / 0 shorts and 0 opens / 0 of 93,948 nets without parasitics / 0 opens, 0 shorts
   * - IR drop, power
     - as route-2: VSS 1.36%, VDD 1.28%; 90.9 mW at TT
   * - gate-level simulation
     - 11 bench runs from 4 starts each, on the synthesized and on the final netlist: 22 of 22
   * - own checks on ``6_final.odb``
     - scan shift 16 of 16 chains (the cut chain fails), SLVT 18.68%, utilization, four-state; each
       self-test fails as it must


Next: the two open items at global route
----------------------------------------

A scratch session on route-2's ``5_1_grt.odb`` routed it globally again and read the slews with
global-route parasitics at SS (the flow's estimate before detailed routing):

- The 32 pins over 320 ps after extraction read 200 to 309 ps at global route: extraction put up to 1.65
  times the estimate on them (``g_domain[0]`` subarray 0 pins: 201.5 ps estimated, 331 ps extracted).
  A slew margin on the global-route repair alone would need about 40% to catch them all; a limit on
  the length of the nets behind them is the other way in.
- The clock pins that fail at TT read 72 to 95 ps at SS at global route, worse than extracted, and the
  estimate flags no other leaf over 55 ps. Splitting the leaves whose estimated clock-pin slew passes
  55 ps, before detailed routing, would take exactly these.

Neither change has been made; both move the flow ahead of detailed routing, which then runs again.
