Incremental detailed route of the functional ECO
=================================================

Until this record, the ECO's detailed route took every signal wire off the tile and routed it again
(``runs/eco_layout.rst``): 91,419 nets unrouted, 52,540 nets that the patch did not touch came back with
other wires, 157 minutes and 36 GB on the present machine (2.0 GHz, 15 cores, 47 GB). This record covers
three attempts to route only what the ECO touches, each judged on the ECO's global-route database
(``6_1_eco_grt.odb``) in a scratch folder, on 12 threads unless stated, with the route stage's own
scripts (``flow/eco_route_rounds.sh``, ``flow/eco_functional_route.tcl``, ``flow/eco_hold_nets.tcl``).
All attempts start from route-4b's ``6_final.odb`` (commit 45bf8b5's base, rebuilt at 2bd252c).

The cause of the earlier stops
------------------------------

The six earlier tries (``runs/eco_layout.rst``) stopped on DRT-1231 at SI and SE pins of scan flops and
called those nets untouched. They were not all untouched: the layout stage joins each new flop to the
scan-enable net of its chain neighbour and splits a chain link, so those SE and SI nets are in the stage's
``eco_nets.txt`` and lose their wires. On the route-4b patch the ten touched enable nets carry 16 to 48
pins each. The router's source (``FlexDRWorker::initNets_initDR``) shows where such a pin can fail: in the
incremental passes a net without a wire takes its pins from the route box by their preferred access points,
but a segment that an earlier worker of the same pass left on the box's border adds the pins at its ends
by their shapes (``initNets_segmentTerms``); a pin whose access points then all lie outside the box stops
the router with DRT-1231. Large touched nets crossing many workers give many such chances. The stage
therefore got three changes, in attempt 2 and after:

- The new flops of each store share one new ``BUFx2_ASAP7_75t_L`` for their scan enable, whose input joins
  the net of the enable tree with the smallest half-perimeter once the buffer is added (among the leaf nets
  of the flops' chain neighbours and the nets above them up to ``scan_en``). Four small nets are touched in
  place of ten leaf nets: 5, 23, 4 and 19 pins after the join (log of the layout stage). 282 cells are added
  in place of 278.
- The base cells' SLVT swaps of the layout stage now come after ``global_route -end_incremental``. Inside
  the incremental window the global router took the wires off every net of a swapped cell: attempt 1 found
  799 nets without a wire where the stage had taken off 616. After the move the stage counts the nets
  without a wire before and after the swaps and fails if they differ (614 and 614).
- ``flow/eco_route_rounds.sh`` turns the closing notes' DRT-1231 recipe into bounded rounds: it reads the
  pin from the router's message, finds its net, refuses a net that is touched already or was taken up
  before, takes the net's wire off in the next round, and fails past ``ECO_ROUTE_ROUNDS`` (4). No round of
  attempts 2 and 3 met DRT-1231.

Attempt 1: the stock router on the layout as it was
---------------------------------------------------

``detailed_route`` on eco-3-place's global-route database (``runs/eco_layout.rst``: 278 added, 616 touched
nets), with every other wire in place, as the closing notes' ECO round does::

    eco route: round 1: 616 touched nets and 0 nets named by DRT-1231 route; 0 wires taken off for the latter
    eco route: round 1: 799 signal nets without a wire, 93289 keep theirs
    [INFO DRT-0267] cpu time = 01:47:34, elapsed time = 00:09:02, memory = 1274.94 (MB)   (pin access)
        Completing 10% with 0 violations.
        elapsed time = 00:02:52, memory = 15640.41 (MB).

Found: 183 nets beyond the touched ones had no wire (the swaps above). Stopped by hand 3 minutes into the
first pass, once that was read, to route attempt 2's corrected layout instead.

Attempt 2: the stock router on the corrected layout
---------------------------------------------------

The layout stage with both changes above (282 added, 0 moved, 614 touched nets, worst setup on placement
parasitics -85.1 ps before sizing and -5.3 ps after 38 new cells were resized and 95 base cells took SLVT
twins; 5 min 24 s). Then the stock ``detailed_route``::

    eco route: round 1: 614 signal nets without a wire, 93478 keep theirs
    [INFO DRT-0267] cpu time = 01:51:27, elapsed time = 00:09:21, memory = 1280.01 (MB)   (pin access)
        Completing 30% with 680 violations.
        elapsed time = 00:08:13, memory = 32375.36 (MB).
        Completing 60% with 1146 violations.
        elapsed time = 00:18:35, memory = 33036.71 (MB).

Found: in its incremental passes the router builds a worker over every region of the tile and loads every
wire there, so a pass takes about 31 minutes and 33 GB whatever the patch's size; three such passes come
before any marker pass, so the route would take two hours or more, no less than the full route's share of
the run window. Stopped at 60% of the first pass, with no DRT-1231 by then.

Attempt 3: held nets
--------------------

The closing notes' way to hold other wires: every net that keeps its wire becomes a special net for the
route, with its wire copied as special shapes, so that the router reads those shapes as fixed and builds no
routing objects for them; after the route the copies go and each net gets its own wire back, never edited
(``flow/eco_hold_nets.tcl``). The copy follows odb's own shapes: on 467 sampled nets its 4,467 segment
boxes equal ``dbWire getShape``'s, and a hold and release of 93 nets gave back every wire and guide. Three
traps, each met once on the way:

- The router crashed (signal 11 in ``io::Parser::updateNetRouting``) on a special net that still carried
  its regular wire and on special boxes without a direction: the wire is detached for the route, and each
  box gets its direction and width, so that the router takes it as it is.
- The router stopped with DRT-0218 (a guide not connected to the design) on the held nets' guides: they are
  kept aside and restored after the route.
- ``dbWire getShape`` gives an empty box for a patch (RECT); the patch's offsets are read from the wire's
  data.

First run, every other net held (3a). Pin access 7 min 47 s; the passes took 3 min 50 s, 4 min 11 s and 56
s (12 to 14 GB), against about 31 minutes a pass in attempt 2::

    [INFO DRT-0199]   Number of violations = 1013.      (pass 0)
    [INFO DRT-0199]   Number of violations = 357.       (pass 1)
    [INFO DRT-0199]   Number of violations = 330.       (pass 2)
    [INFO DRT-0199]   Number of violations = 158.
    [INFO DRT-0199]   Number of violations = 90.
    [INFO DRT-0199]   Number of violations = 65.
    [INFO DRT-0199]   Number of violations = 60.        (from then on)

The 60 markers were M2 shorts and spacing between new nets and held nets on the new cells, for example::

    violation type: Short
        srcs: net:g_domain\[2\].u_domain/u_fail_store/_04629_ net:g_domain\[2\].u_domain/u_fail_store/eco_net_61
        bbox = (57.8380, 144.5940) - (57.9470, 144.6120) on Layer M2

The new cells stand where filler stood, under base M2 wires that the router may not move now. Stopped in
the first stubborn-tiles pass. The stage then takes such wires up before the route: a held net with an M1
or M2 shape across a new cell or within 0.1 um of it (``ECO_CELL_HALO``) is routed again with the touched
nets, and the layout stage lists its new cells in ``eco_cells.txt`` for this. A round that still ends with
markers lists the held nets that the router names beside them (``eco_route_marker_nets.txt``), and the
next round routes those again too, within the same bound of four rounds.

Second run (3b)::

    eco route: round 1: 93478 nets held as special nets for the route, 2286730 shapes
    eco route: round 1: 660 held nets cross a new cell on M1 or M2 and are routed again, 92818 stay held
    [INFO DRT-0199]   Number of violations = 2604.      (pass 0)
    [INFO DRT-0199]   Number of violations = 558.       (pass 1)
    [INFO DRT-0199]   Number of violations = 423.       (pass 2)
    [INFO DRT-0199]   Number of violations = 28.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:22:40, elapsed time = 00:15:07, memory = 17439.86 (MB), peak = 20421.06 (MB)

The route was clean, but the router then crashed writing its access points back into the database (signal
11 in ``dbITerm::setAccessPoint`` from ``io::Writer::updateDbAccessPoints``). The database carried the base
route's pin access catalog, indexed for each instance (indices 0 to 3 on 102,206 instances), while the 282
new cells had none (index -1). The stage now clears that catalog before the route (every instance's index,
the masters' pin access and 7,074 block access points); the router computes pin access for every cell in
any case, so no shape changes. A public flow script found by search describes the same crash after an ECO
with the same cause, which decided the fix; none of its code is used.

The stage: run eco-4
--------------------

``make eco-final`` in the clean checkout of route-4b's build folder at commit f3935d3, 12 threads, beside
the ECO's synthesis and store proof (``make eco-patch eco-prove``, 16 min 23 s; the patch was kept by its
checksum stamp)::

    eco: 4 new flops of g_domain\[0\].u_domain/u_fail_store/ take their scan enable from ...eco_scan_enable_buf on net11505 (5 pins, 12.0 um half-perimeter with the buffer), of 10 nets of the enable tree
    eco: 282 cells added (16 flops, 0 copied from the base netlist), 0 cells moved, 282 added or moved
    eco: 614 touched nets, 332 wires removed, 614 signal nets without a wire
    eco: 95 base cells swapped to another threshold voltage (0 of them kept at their size)
    eco: 614 signal nets without a wire after the swaps, as before them
    eco route: round 1: 93478 nets held as special nets for the route, 2286730 shapes
    eco route: round 1: 660 held nets cross a new cell on M1 or M2 and are routed again, 92818 stay held
    eco route: round 1: pin access catalog cleared (indices 0 to 3 of 152 masters, 7074 block access points)
    [INFO DRT-0199]   Number of violations = 2604.
    [INFO DRT-0199]   Number of violations = 558.
    [INFO DRT-0199]   Number of violations = 423.
    [INFO DRT-0199]   Number of violations = 28.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:41:58, elapsed time = 00:17:08, memory = 17614.61 (MB), peak = 20549.12 (MB)
    eco route rounds: routed in round 1; nets taken up in earlier rounds: 0

.. list-table::
   :header-rows: 1

   * - Step
     - Reading
     - Elapsed
   * - layout stage (patch, placement, sizing, leaves, chains, scan-enable buffers, incremental global
       route, swaps)
     - 282 added (16 flops), 0 moved, 103 removed; worst setup on placement parasitics -85.1 ps before
       sizing, -5.3 ps (TNS -29.6 ps) after
     - 4 min 12 s
   * - detailed route, one round
     - 614 touched and 660 crossing nets routed, 92,818 nets held; 0 violations after 7 passes; no
       DRT-1231
     - 30 min 12 s (pin access 9 min 7 s, routing 17 min 8 s), 20.5 GB peak
   * - finishing stage (the base revision's threshold-voltage ECO, final report, GDS)
     - setup -24.5 ps on the flow's extraction before, +0.2 ps after 14 cells took SLVT twins; hold +4.4
       ps; every one of 94,092 wired nets keeps its wire through the swaps
     - 18 min 42 s
   * - sign-off ``frozen`` alone (``--only frozen``)
     - 11 of 11 items pass; cells_added 282, cells_removed 103, cells_resized 109, cells_moved 0,
       nets_rerouted 1,305
     - 5 min 26 s

The full route of eco-2 took 84 min on the old machine and about 157 min for the base route here; the held
route takes 30 min here, most of it pin access over the whole tile. ``signoff/bira_tile_eco.toml`` now bars
``nets_rerouted`` at 1,400: what this route needs (1,305 on this patch) with 95 nets of room, where the full
route rebuilt about 53,000.

The route stage's own line on changed wires in this run is wrong: it compared a pointer to each wire's
length and so called all 93,478 held wires changed. Commit 24ef953 compares every entry of each wire's
encoding instead. The route of that commit was run again on eco-4's global-route database in a scratch
folder (run eco-4-repeat, 12 threads, alone on the machine: 19 min 36 s)::

    eco route: round 1: 0 violations; of 93478 nets that kept their wires, 595 have another wire and 0 lost theirs (eco_route_changed_nets.txt)

So 595 of the 660 crossing nets came back with another wire and 65 with the same one, and no held net
changed. Its ``5_route.odb`` and eco-4's carry the same wire, entry for entry, on all 94,092 wired nets: the
stage repeats exactly at a fixed thread count. A separate script
compared 4,695 sampled nets (every 20th wired net) between route-4b's ``6_final.odb`` and eco-4's
``5_route.odb`` the same way: 4,647 wires identical entry for entry, 27 untouched nets changed (the share of
the 660 crossing nets that the sample predicts is 33) and 21 touched nets changed.

Sign-off of eco-4
-----------------

``make eco-signoff-run`` (``signoff run signoff/bira_tile_eco.toml -j 8 --record`` in the ECO's source copy,
52 min) beside ``make eco-checks`` (9 min 22 s)::

    PASS  frozen       11 of 11 items passed, 650 s
    PASS  slack        36 of 36 items passed, 867 s
    PASS  routing      6 of 6 items passed, 3044 s
    PASS  rtl          6 of 6 items passed, 3093 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS bira_tile_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Timing before and after the ECO, from the sign-off runs of route-4b (base) and eco-4 (worst slack, ps):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, base
     - Setup, ECO
     - Hold, base
     - Hold, ECO
   * - func SS
     - +18.0
     - +0.2
     - +15.9
     - +15.8
   * - func TT
     - +232.9
     - +242.4
     - +8.1
     - +7.7
   * - func FF
     - +333.1
     - +337.9
     - +2.5
     - +2.0
   * - shift SS / TT / FF
     - +7,233 / +7,393 / +7,484
     - +7,232 / +7,392 / +7,482
     - as func
     - as func

The ECO's worst setup path at SS runs from the domain-1 fail queue's ``fail_row[7]`` into the store's
``local_column[6]``, through the patched logic; its margin is 0.2 ps. Own checks on eco-4: 16 of 16 chains
with 13,932 scan flops shift through every stage and the cut chain fails; SLVT 19.18% of 94,010 cells;
starting utilization 50.12%; four-state pass; both self-tests fail as they must.

``signoff run signoff/bira_tile_eco.toml -j 8 --release`` on the same database (45 min 44 s, beside the
ECO's ``make handoff``, 30 min 13 s, whose views all read back)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bira_tile_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

At the release the probe bench does not count, so the mutant draw stands at 29 of 30 (96.7%), as for the
base revision, and 20 of 20 control mutants.

What was not done
-----------------

- eco-4 was made by the ECO's make targets in route-4b's build folder, not by one ``make signoff`` from an
  empty folder. Run release-1 (``release_1_0.rst``) later made the same revision by one ``make signoff
  RELEASE=1`` from an empty folder, with eco-4's figures.
- Attempts 1 and 2 were stopped, not run to their end: neither reached a marker pass, so whether the
  stock incremental route converges on this patch, and whether it meets DRT-1231 later, is not known.
- The DRT-1231 rounds and the marker rounds of ``flow/eco_route_rounds.sh`` never fired in a real route
  (no DRT-1231, no marker left after round 1). ``make eco-rounds-test`` (in CI) runs the wrapper against a
  stub router on five planted outcomes: the same pin twice, a pin of a touched net, markers beside a held
  net, a crash and a new pin in every round; each ends as it must, and the test fails when the wrapper's
  repeat guard is taken out (tried once on a copy).
- The halo of 0.1 um around new cells was chosen once and not varied; attempt 3a shows that without the
  crossing nets the route stops at 60 markers.
- Pin access still runs over the whole tile (9 minutes); the router has no option here to limit it to the
  ECO's region.

