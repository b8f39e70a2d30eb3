Layout of release 1.1
=====================

Release 1.1's freeze (commit c6b73a0, with its sign-off power sources regenerated in bb62881) was laid out
from an empty build folder on the 15-core machine: run layout-1.1 for the base tile, up to the clock tree
on 8 threads and from global routing on 12, then the base sign-off run (signoff-1.1, 8 jobs, ``--record``),
the project's own checks and the hand-off views. The ECO revision on that layout was taken to its placed
and routed (run eco-1.1), and misses setup by 65 ps on placement parasitics and by 92 ps on the extracted
route; the cause is below. The layout picture is ``runs/bira_tile_route_1_1.png`` (``make image-final``).

Base tile (layout-1.1)
----------------------

Stage times and peak memory, from the flow's logs (start 03:36:47):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
     - Reading at the stage's end
   * - synthesis
     - 3 min 23 s
     - 0.7 GB
     - 87,663 cells, 10,370.0 um2 of standard cells (``make area-table``), as run area-xp-final
   * - floorplan
     - 1 min 12 s
     - 1.0 GB
     - outline 146.502 x 233.010 um; grid check at the fewest-feed alignment 3.07% VDD and 2.83% VSS with the
       floorplan's 8,411 cells carrying all 20.4 mW, 1.34% and 1.53% on the placed cells
   * - placement
     - 8 min 20 s
     - 1.9 GB
     - 87,151 instances before the tree
   * - clock tree and repair
     - 4 min 56 s
     - 2.1 GB
     - setup +6.6 ps (worst: domain 1's store gate enable), 2,342 hold buffers
   * - global route and repair
     - 16 min 48 s
     - 3.2 GB
     - overflow 0; setup +26.0 ps, hold +1.6 ps (both corners in one session); 355 hold buffers, 93,852 cells
   * - detailed route
     - 57 min 7 s
     - 33.9 GB
     - 0 violations after 5 optimization iterations
   * - threshold-voltage ECO, merge, final report
     - 6 min 34 s
     - 3.9 GB
     - 0 cells swapped (setup +13.9 ps, hold +1.0 ps in the stage's own two-corner reading)

Sign-off (signoff-1.1, ``make base-signoff-run``): SIGNOFF PASS for ``bira_tile``, 29 checks passed, not
applicable frozen, antenna, levels, faults and record (``--record`` writes the figures into
``runs/signoff.csv`` and compares none; at ``--release`` the record check compares them, as in run
release-1.0.1). The run took 23 min. Excerpt of its figures beside release-1.0.1's:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0.1
     - signoff-1.1
   * - die
     - 151.285 x 240.760 um, 36,423.4 um2
     - 146.502 x 233.010 um, 34,136.4 um2 (-6.3%)
   * - placed cells, cell area
     - 93,831, 13,376.4 um2
     - 93,852, 12,307.1 um2 (-8.0%)
   * - setup at SS / TT / FF, ``func``
     - +18.0 / +232.9 / +333.1 ps
     - +13.9 / +231.6 / +335.4 ps
   * - hold at SS / TT / FF, both modes
     - +15.9 / +8.1 / +2.5 ps
     - +27.0 / +15.5 / +1.0 ps
   * - worst data slew at SS
     - 315.5 ps
     - 309.0 ps (``g_domain[1].u_domain/u_fail_store/_10459_/B``)
   * - ``core_clk`` port registers from their mean at SS (at most 58.8 ps)
     - 32.2 ps
     - 47.8 ps (``g_domain[1].u_domain/u_fail_store/leading_valid[20]``)
   * - SLVT share (``make check-final-targets``)
     - 19.01%
     - 22.39%
   * - static drop, worst rail
     - 1.60% (VSS 1.39%), centred bump alignment, M9 every 10 um
     - 2.01% VSS, 1.65% VDD, fewest-feed alignment, M9 every 8 um
   * - power at TT on the workload
     - 90.8 mW
     - 88.9 mW (macros 66.8 mW)
   * - wire length
     - 852,575 um
     - 821,086 um
   * - DRC deck, LVS, router
     - 0, pass, 0
     - 0, pass, 0
   * - mutants (probe bench in), control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20 (96.7% by the main bench alone, which binds at a release)
   * - coverage lines / branches
     - 98.9% / 98.7%
     - 98.9% / 98.7%
   * - ``FIGURE line_rate``, ``FIGURE clean_test_cycles``
     - 1.0, 2,580
     - 1.0, 2,580

Margins thinner than in release-1.0.1:

- Setup at SS, +13.9 ps against +18.0 ps, on the insertion loop of domain 1: from
  ``u_fail_queue/fail_subarray[0]`` to ``u_fail_store/row_count[51]``. Its slowest stage is a NOR2xp67,
  one of the cells that 1.1 frees, at 168 ps behind a BUFx8 that drives 81 loads, and the store register
  that captures it is clocked 108 ps before the queue register that launches it (218 against 326 ps),
  because the store sits behind its domain's clock gate on a branch of its own.
- Hold at FF, +1.0 ps against +2.5 ps, from ``g_domain[0].u_domain/u_fail_store/local_column[18]`` to
  ``g_domain[0].u_domain/store_entry[3]``, a path out of the store with no cell between the two
  registers. Hold repair keeps 10 ps in hand at global route; why the extracted route leaves 1.0 ps of
  it on this path was not looked into. The bar is 0 ps at every mode and corner.
- The port registers of ``core_clk`` spread 47.8 ps from their mean at SS, against 32.2 ps, of the 58.8 ps
  allowed: the register farthest from the mean is domain 1's store flag ``leading_valid[20]``, 47.8 ps
  before it, on the store's gated branch.
- The static drop, 2.01% against 1.60%, is now taken at the bump alignment with the fewest landings, 8 a
  rail, where 1.0.1 was fed at the centred alignment.

Own checks (``make base-checks``) passed: scan shift of all 16 chains through every stage (13,916 scan
flops) with the cut chain failing as it must, SLVT 22.39% of 93,852 cells, starting utilization 50.01%
(16,664.6 um2: standard cells 10,312.5, macros 6,352.1), final utilization 45.63% of the core less macros,
both self-tests failing as they must, and the four-state run with its broken slave failing. The hand-off
views (``make handoff``) were written and read back: clock-to-output of ``rtr_rdata[0]`` 433.4 / 331.1 /
274.7 ps at SS / TT / FF (release-1.0.1: 359.8 / 274.8 / 227.7 ps), of ``axi_rdata[0]`` 501.7 / 352.9 /
269.8 ps, and the functional SDC gives setup +13.9 ps and hold +27.0 ps at SS on the hand-off netlist and
SPEF. The router data outputs' clock-to-output is 74 ps longer at SS than in 1.0.1; the port budget of
470 ps, counted from the port registers' mean clock arrival, is met (output setup +336.7 ps at SS), and
the cause of the longer delay was not looked into.

ECO revision (eco-1.1)
----------------------

``make eco-patch`` on the 1.1 netlists first failed: domain 3's patch failed its proof from every donor
store (points left unproven: 10 from domain 0, 10 from domain 1, 26 from domain 2, 10 from domain 3),
because the random and simulated vectors reach too few states. ``scripts/eco_patch.py`` now takes a
counterexample from a SAT miter with every register exposed whenever a proof fails, computes the patch
again with it among the vectors and proves it again. With the counterexample and its one-bit neighbours
among the vectors (commit 5ceeafb), domain 3's patch from domain 2 passed at 49 cells, 3 levels; the one
from domain 1, which adds 2 levels, grew from 90 to 169 cells. With the counterexample alone (the
committed script), the same two patches came out at 49 cells, proved, and 166 cells. The patch took 283 cells in all (16 flops) and 40
removed, all five proofs passed, and the self-test's swapped-input patch failed as it must.

The ECO layout stage (``make eco-final``) added 287 cells (the patch and 4 scan-enable buffers), moved
none, rerouted globally with overflow 0 and swapped 312 base cells to SLVT. Its worst setup on placement
parasitics stayed at -65.4 ps (-175.1 before sizing, -127.5 after it), all on domain 3's store:

::

    g_domain[3].u_domain/u_fail_queue/fail_row[3]  ->  u_fail_store/local_column[16]/D    -65.4 ps
      ... _08307_ O2A1O1Ixp5 (base, fan-out 10, 211 ps slew)           1146.9
      eco_cell_0  MAJx2                                                 1178.9
      eco_cell_2  O2A1O1Ixp5                                            1206.9
      eco_cell_22 OAI21x1 (fan-out 12)                                  1275.2
      eco_cell_24 INVx2                                                 1290.8
      _09151_ OR4x1 (base) -> place9051 BUFx3 (fan-out 19) -> _09210_   1452.3

The same endpoint has +59.5 ps in the base tile on the same parasitics, where ``_08307_`` drives the
OAI21x1 ``_08528_`` directly, but only +23.2 ps in the base tile's extracted timing at SS (the capture
clock arrives 19 ps earlier and the data 18 ps later than on the placement estimate), so the ECO's
miss at sign-off would be larger than 65 ps. Domain 3's patch puts four cells in series on the insertion loop behind ``_08307_``
(125 ps), and the stores of domains 0 to 2, whose loops keep +48 to +87 ps in the base, are not among the
failing endpoints. The only patch for domain 3 with fewer levels, from domain 1, needs 169 cells once
corrected, and with the other three stores' smallest patches (153 cells) and the AXI slave's 3 the
patch would exceed the 290 cells that the 300-cell bar leaves. The first detailed route of this ECO was
stopped so that the base sign-off run could have the machine. It was run again afterwards with the
same patch (the committed script of 39d7959 gave it again, with the same placed readings): the route took
one round with 0 violations, and of 93,631 nets that kept their wires 714 got another wire and none lost
its own. On the extracted route the finishing stage's threshold-voltage ECO read setup at -92.3 ps and
hold at +1.8 ps (both corners in one session). Its repair then sized base buffers up, among them
``g_domain[1].u_domain/u_fail_store/place12428`` from BUFx10 to BUFx12f, and the stage's guard stopped it
because that is no threshold-voltage twin, as the guard must; setup read -59.7 ps with those changes. No
final database or GDS of the ECO revision exists, so its sign-off run was not started.

Clock trials (store-skew-1 to store-skew-3)
-------------------------------------------

The worst base path and the ECO's failing paths both run from a fail queue register into the fail store,
and the store sits behind its domain's clock gate on a branch that the tree builder balanced coarsely. A
trial (``BIRA_STORE_CLOCK_BALANCE=1``, commit 0366c0a, build
folder of its own, clock tree stage only) delayed each store's gated branch with BUFx2 cells until its
mean arrival reached its fail queue's at SS:

.. list-table::
   :header-rows: 1

   * - Domain
     - Store mean before (ps)
     - Fail queue mean (ps)
     - Cells
     - Store mean after (ps)
   * - 0
     - 260.0
     - 290.6
     - 2
     - 285.6
   * - 1
     - 246.4
     - 320.2
     - 5
     - 315.7
   * - 2
     - 309.5
     - 296.4
     - 0
     - 309.5
   * - 3
     - 279.8
     - 264.4
     - 0
     - 279.8

In domains 2 and 3 the store already arrives after its queue on average; the failing pair in domain 3
(launch at ``fail_row[3]``, 355 ps, capture at ``local_column[16]``, 243 ps, on the placement estimate)
lies within the spread of the two groups, not between their means. With 15 registers then beyond 5% of
the period from the core_clk mean at SS (0 before), and no gain where the ECO fails, the trial was stopped
after the clock tree stage.

A second trial (store-skew-2, ``BIRA_STORE_CLOCK_TARGET=u_fail_queue/fail_``) aimed each store at the
mean of the 16 queue head registers that start the loop's paths (``fail_row``, ``fail_column``,
``fail_subarray``, ``fail_valid``), and was taken through global routing, with the ECO's placement stage
run on its global-route database. The ECO stage reads the same -65.4 ps on layout-1.1's global-route
database as on its routed one, so the two compare directly.

.. list-table::
   :header-rows: 1

   * - Reading
     - layout-1.1
     - store-skew-2
   * - store mean moved, domains 0 / 1 / 2 / 3 (ps)
     - 0 / 0 / 0 / 0
     - +40.1 / +69.3 / 0 / +25.6
   * - registers beyond 5% of the period from the core_clk mean at SS, after the tree
     - 0
     - 98
   * - hold buffers after the tree and at global route
     - 2,342 and 355
     - 2,138 and 277
   * - setup after the tree
     - +6.6 ps
     - +9.4 ps
   * - setup and hold at global route (both corners in one session)
     - +26.0 / +1.6 ps
     - +25.1 / +9.7 ps, worst setup at domain 3's ``local_row[17]``
   * - ECO setup on placement parasitics after sizing and swaps
     - -65.4 ps (domain 3)
     - -30.0 ps (57 endpoints in domain 3, 23 in domain 2)

The trial takes 35 ps off the ECO's miss but does not close it, and the extracted route read 27 ps worse
than placement parasitics on layout-1.1's ECO. The 98 registers away from the mean would also test the
port registers' 58.8 ps spread at sign-off.

A third trial (store-skew-3, ``BIRA_STORE_CLOCK_BALANCE=2``) delayed single leaf nets of each store's
tree instead: every leaf whose registers had less than 200 ps of setup slack at D after the tree, by as
many BUFx2 cells (about 14.5 ps each, at most 12) as that shortfall and a 60 ps margin on the paths out
of its registers allowed, on placement parasitics read once per domain. It took 167 leaves and 1,067
cells (39, 45, 44 and 39 leaves in domains 0 to 3), and put 1,653 registers beyond 5% of the period from
the core_clk mean at SS, the latest at 445.6 ps. Hold repair then needed 906 buffers after the tree and
188 at global route (2,342 and 355 in layout-1.1); global route ended with overflow 0, setup +25.1 ps at
the analyzer and hold +8.3 ps (both corners in one session). The ECO's placement stage on it read -155.3
ps before sizing, -121.1 after it and -41.8 ps after the swaps, worse than store-skew-2, with 23 failing
endpoints spread over the stores of domains 1, 2 and 3, the worst at domain 1's ``local_column[10]``.
The leaves were chosen on the base tile's paths, and the ECO's patch lengthens paths between store
registers that the skew had set apart, so the margin taken on the base's paths does not hold for the
ECO's. On this trial the ECO stage's scan-enable check first stopped because hold repair had put an HB
cell into the scan-enable tree; the check now climbs through HB cells as through buffers.

Three trials of the store clocks thus reduced the ECO's placed miss to -30.0 ps at best and none closed
it; the flow leaves all three off. A skew that is chosen on the ECO's own paths, or a patch whose cells
on the loop are bounded by the base's slack, are the ways left on the layout side.

Not done in this run, and open: the ECO revision's finished layout, its frozen exceptions (``make
eco-frozen``), its goals derived again, its sign-off run, checks and hand-off views. Ways that address the cause are a
patch search that bounds the cells added on nets with little base slack, or an ECO RTL whose row-limit
compare does not follow the store's count logic on the loop; neither is tried yet.
