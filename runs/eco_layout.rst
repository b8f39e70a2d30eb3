Functional ECO on the routed tile
=================================

The layout stage of ``bira_tile_eco`` applies the netlist patch of ``scripts/eco_patch.py`` to the base
routed database. ``make eco-layout`` runs ``flow/eco_functional.tcl`` (patch, placement, sizing, clock
leaves, scan chains, incremental global route) and ``flow/eco_functional_route.tcl`` (detailed route) in
the flow variant ``eco`` of ``build/bira_tile_eco``, and ``make eco-final`` finishes it with the flow's own
finishing stage and GDS. This record covers the six detailed-route tries on the first patch, the cell
count, and the timing of the patch at placement, which decided the present stage.

Cell count
----------

The first patch was computed on the base synthesis netlist, but the floorplan step removes logic that
drives nothing (``Removed 753 unused instances and 753 unused nets``). Among it were the eight
must-repair column count registers of each store and their update logic, because the base tile leaves the
store's ``must_repair_column_count`` port open. The ECO reads those counts, so the stage had to copy their
cone back, 212 cells, 32 of them flops::

    eco: 447 cells added (48 flops, 212 copied from the base netlist), 0 cells moved, 447 added or moved
    eco: WARNING 447 cells added or moved, more than the 300 allowed

The specification plans those counts as part of the base store, so the fix went into the base flow:
``flow/floorplan_pre.tcl`` holds the 32 flops by dont_touch through the dead-logic sweep, and the scan
swap releases them. The sweep then removes 540 instances instead of 753, and the outline is fixed at the
frozen netlist's 151.285 x 240.760 um so that the kept cells cannot grow the die past its locked 36,430
um2. The copy now finds nothing to copy.

Detailed route
--------------

The stage no longer routes every signal wire again: since commit f3935d3 it routes only the touched nets
and the base nets that cross a new cell, with every other net held (``runs/eco_route_incremental.rst``,
which also finds that the nets of the DRT-1231 stops below were touched nets). The tries below led to the
full route that the runs eco-1 and eco-2 used.

Tries 1 to 6 routed only the touched nets, stepped by hand with workers of 21 gcells in three passes over
unrouted nets, then marker passes of the stock size, on 4 threads (14 to 15 GB).

.. list-table::
   :header-rows: 1

   * - Try
     - Base
     - Guides of untouched nets
     - Extra nets unrouted
     - After pass 0
     - After pass 1
     - End
   * - 1
     - route-2
     - cleared
     - 0
     - 1,992
     - 1,220
     - DRT-1231 in pass 2
   * - 2
     - route-2
     - cleared
     - 1
     - 2,015
     - 1,209
     - DRT-1231 in pass 2
   * - 3
     - route-3
     - cleared
     - 3
     - not reached
     - not reached
     - DRT-1231 in pass 0
   * - 4
     - route-3
     - kept
     - 0
     - not reached
     - not reached
     - DRT-1231 in pass 0 at 60%
   * - 5
     - route-3
     - kept
     - 1
     - 1,936
     - 1,162
     - DRT-1231 in pass 2
   * - 6
     - route-3
     - kept
     - 4
     - 1,956
     - not reached
     - stopped by hand in pass 1

Each try stopped on a pin of a net that the patch had not touched, each time at another place::

    [ERROR DRT-1231] Pin g_domain\[3\].u_domain/u_fail_queue/g_entry\[4\].vector\[84\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin g_domain\[1\].u_domain/u_fail_store/owns_row\[10\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_analyzer/table_mask\[0\]\[2\]$_DFFE_PP_/SI does not have access point
    [ERROR DRT-1231] Pin g_domain\[1\].u_domain/u_fail_store/row_count\[61\]$_DFFE_PP_/SE does not have access point

Pin access had found access points for every pin (``#stdCellPinNoAp = 0``), and no new cell stood near
these pins. Unrouting each reported net as well, as the tool notes advise, moved the stop to another net
in every try. The stage now takes every signal wire off except the clock nets' and runs the stock detailed
route along the kept guides, as the base route does, so that the whole route converges as the base's did
(6 iterations on route-3). The clock wires stay, so the tree's insertion delays stay the base's. The
frozen check does not judge signal wires below M8.

Timing of the patch at placement
--------------------------------

The first patch was never timed. Read on placement parasitics at SS (the stage's own estimate, which
gave the base tile's worst setup 12 ps below sign-off's), it failed by 300 ps. The row limit compare on
``row_total`` sat after the total's adder, and its cells came at the ECO netlist's unsized drives, an
``INVx1`` driving 14 loads among them::

    g_domain[1].u_domain/u_fail_store/must_repair_row[6]$_DFFE_PP_/D  required 1371.2  arrival 1673.3  slack -302.1
    base tile, same endpoint and estimate:                             required 1371.2  arrival 1342.3  slack  +28.9

Each step below was judged on a placed patch, on the database of route-3 (A, B) or on the global-route
database of a base run with the counts kept (C to E). Worst setup at SS on placement parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Patch
     - Cells added
     - Unsized
     - New cells sized
     - Base cells on SLVT twins
   * - A
     - compare of the total with 2 + free, native netlists
     - 235 + 212 copied
     - -302.1 ps
     - not run
     - not run
   * - B
     - the total against every limit, the count selecting one
     - 493 + 212 copied
     - -259.6 ps
     - -171.8 ps
     - not run
   * - C
     - the base count against the limit, beside its increment, native netlists
     - 336
     - -123.8 ps
     - -112.6 ps
     - -55.9 ps (163 cells)
   * - D
     - as C, each store's patch from the ECO store netlist that adds the fewest levels within 290 cells
     - 276
     - -89.5 ps
     - -1.8 ps, TNS -4.6 ps (margin 0)
     - 25 cells
   * - E
     - as D, repair margin 20 ps
     - 276
     - -89.5 ps
     - -2.7 ps, TNS -7.8 ps
     - 83 cells

In C only domain 2's store failed. Its native patch rectified the must-repair net late and added five
cells after the compare, where the stores whose patches passed added three. The four stores share one
RTL module, so any of the four synthesized ECO stores can patch any base store. ``eco_patch.py`` now
computes all sixteen patches, counts the logic levels each adds over the base nets it replaces, and takes
the set with the fewest levels in all within 290 cells. Each patch is proved against the ECO-synthesized
store of its own instance (1,029 of 1,029 equivalence cells proven in each)::

    g_domain[0].u_domain.u_fail_store  46 cells, 4 levels added, from g_domain[1]'s netlist
    g_domain[1].u_domain.u_fail_store  65 cells, 4 levels added, its own
    g_domain[2].u_domain.u_fail_store  75 cells, 2 levels added, from g_domain[1]'s netlist
    g_domain[3].u_domain.u_fail_store  90 cells, 3 levels added, from g_domain[0]'s netlist
    eco_patch: in all 276 cells added, 103 removed, 36 pins reconnected

E is the stage as committed. Its remaining misses are three endpoints of domain 2's store at -2.7 to -2.2
ps, through three new cells whose path is SLVT except for the flops. Sign-off's ``frozen`` check on E's
database against its base (``--only frozen``): 11 of 11 items pass, with ``cells_added=276
cells_removed=103 cells_resized=83 cells_moved=0``.

The ECO bench (``signoff run signoff/bira_tile_eco.toml --only bench`` in the ECO's source copy) passes
on the restructured compare, and the store proof on the patched store and reference passes in 141 s.

On the base of run route-4
--------------------------

``make eco-layout`` and ``make eco-final`` at commit 4d56d61 on route-4's ``6_final.odb``, 12 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Reading
     - Elapsed
   * - patch, placement, sizing, leaves, chains, incremental global route
     - 276 cells added (16 flops), 0 moved, 103 removed; worst setup at SS on placement parasitics -85.1 ps
       before sizing, -5.3 ps (TNS -29.6 ps) after 38 new cells were resized and 94 base cells took SLVT
       twins; 610 touched nets
     - 6 min 35 s
   * - detailed route of every signal net (91,419 nets unrouted, 1,874 clock nets kept)
     - 46,006, 6,204, 4,330, 186, 9, 0 violations in six iterations; 52,540 of 93,293 wired nets not
       touched by the patch got another wire, none lost its wire
     - 84 min 18 s, 33.8 GB
   * - finishing stage (the base revision's threshold-voltage ECO, final report, GDS)
     - setup -15.9 ps on the flow's extraction, +2.6 ps after 14 cells took SLVT twins; hold +4.3 ps
     - 10 min 32 s and the GDS

The route converged as the base routes do, and the six-try stop on DRT-1231 did not come back.

Sign-off of the ECO revision
----------------------------

The whole sign-off command on the ECO database, from the ECO's source copy, with the base sign-off's
jobs and ``--record`` (the ECO's figures are in ``runs/signoff.csv``)::

    signoff run signoff/bira_tile_eco.toml -j 8 --out ../../signoff/bira_tile_eco --record
    SIGNOFF FAIL bira_tile_eco (not signed off): 26 passed; failed: gatesim, rtl; not applicable: lock,
    antenna, rebuilt, levels, faults, record

    FAIL  gatesim      18 of 22 items passed
            fail synth/test=axi: ... ERROR cycle 23: revision: REVISION reads 00010000, expected 00010001
            fail synth/test=resets: ... AXI reset in mid-traffic: REVISION reads 00010000 (OKAY), expected 00010001
            (and the same two on the final netlist)
    FAIL  rtl          4 of 6 items passed
            fail registers: 904 of 13793 registers' next states differ from the RTL: u_axi_slave.axi_rdata[0],
                 g_domain[0].u_domain.store_entry[0], ... and 899 more
            error macros: 12 of 763 macro inputs are undecided, with differences elsewhere

The REVISION miss has a plain cause: ``scripts/eco_patch.py`` patches only the four fail stores, and the
REVISION constant of the patched RTL lives in the AXI slave's read mux, so neither the ECO netlist nor
its layout carries it. Of the 904 registers that the ``rtl`` check reports, its list of points
(``rtl/points.txt``) names that one as differing. The other 903 are the domains' ``store_entry``
registers, for which it found no partner, and after them 926 fail store registers and 12 macro inputs
stay undecided. Why those registers go unmatched was not diagnosed before this record was written. The bench runs that
exercise the ECO's rule (``faults`` with the ECO cases) pass on both ECO netlists, and each store's patch
is proved against an ECO-synthesized store, so nothing yet points to a functional difference there. Sign-off's ``equiv`` compares the final netlist with ``files.synth``, which in
eco-1 was the patched base netlist, so it held the layout to the patch and could not see the REVISION
miss. ``files.synth`` of the ECO configuration is now the patched RTL synthesized afresh (not run yet).
Both failures stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - base (route-4)
     - ECO
   * - setup WNS ``func`` SS / TT / FF
     - +18.0 / +232.9 / +333.1 ps
     - +2.6 / +253.3 / +348.8 ps
   * - hold WNS SS / TT / FF
     - +15.9 / +8.1 / +2.5 ps
     - +15.7 / +7.6 / +1.8 ps
   * - clock-pin slew at TT, port skew of ``core_clk`` at SS
     - 53.2 ps, 32.2 ps
     - 53.2 ps, 31.4 ps
   * - data slew worst at SS
     - 315.5 ps
     - 309.3 ps
   * - cells, utilization, IR drop
     - 93,831, 56.2%, 1.60%
     - 94,004, 56.3%, 1.60%
   * - frozen check against route-4
     - 
     - 11 of 11; 276 added, 0 moved, 108 resized (Vt twins), 103 removed, 70,527 nets rerouted
   * - goal: cells added or moved, at most 300
     - 
     - 276
   * - DRC, LVS, coverage, mutants
     - pass
     - pass (0 violations; 98.9% / 98.7%; 30 of 30, 20 of 20)

The ECO's own checks on its database pass: ``make eco-scan-shift`` (16 of 16 chains, 13,932 scan flops,
the cut chain fails), ``make check-targets`` on its ``6_final.odb`` (SLVT 19.18% of 94,004 cells, the
starting utilization, both self-tests fail) and the four-state run of the patched RTL.

``make handoff REVISION=bira_tile_eco REVISION_RESULTS=build/bira_tile_eco/results/asap7/bira_tile/eco``
wrote every view of the revision, and its checks read them back: the SS, TT and FF models with
clock-to-output falling from SS to FF, the netlist with the abstract, the SPEF and both SDCs (setup
+2.6 ps and hold +15.8 ps at SS with the ``func`` SDC), and the power netlist.

After the run, the four-state run of the patched RTL could not compile: Icarus does not elaborate the
ECO store's ``must_repair_columns[fail_subarray][1]`` in a continuous assignment. The patch now reads the
subarray's count into a signal of its own first, which is the same logic, and the four-state run
passes. The store proof and the ECO bench ran again on it. The layout and netlists of eco-1 came from the
line as it was.

REVISION in the netlist patch, and the ``rtl`` check
---------------------------------------------------

``scripts/eco_patch.py`` now patches the AXI slave as well. The ECO changes one of its registers,
``axi_rdata[0]``, whose ECO next state is its base next state with ones added where a REVISION read
is taken. The script draws 20,480 random vectors and the neighbourhoods of those on which the two next
states differ (every source bit flipped in turn, three rounds), looks for ANDs of up to four base nets
that are 1 wherever the states differ and 0 wherever the ECO next state is 0, and proves the candidates
in turn against the ECO-synthesized slave. The first, three nets of the base netlist, was proved (242 of
242 equivalence cells), so the patch is one AND3 and one OR2 ahead of the register's D pin::

    eco_patch: u_axi_slave: axi_rdata[0]$_SDFFCE_PP0P_ differs on 79626 of 113030 vectors (1 found at random, the rest around them)
    eco_patch: u_axi_slave: term 0 (_0287_ & _0460_ & _0588_): proof proven in 22 s
    eco_patch: in all 278 cells added, 103 removed, 37 pins reconnected

The stores' patches are those of eco-1. The self-test proves the unpatched slave against the ECO
netlist, which must fail (241 of 242 proven). The layout stage places cells of a module without new
flops at the mean of the base pins they read, and hangs no clock leaf for them.

The ``rtl`` misses of eco-1 were read with four probe runs of single checks (``--only``, each in its own
folder, from the ECO's source copy):

.. list-table::
   :header-rows: 1

   * - Probe
     - Database
     - Result
   * - ``equiv`` against the ECO-synthesized netlist
     - eco-1 ``6_final.odb``
     - 1 of 13,949 registers differs, ``u_axi_slave.axi_rdata[0]``; every fail store register proved
   * - ``rtl``
     - eco-1 ``6_final.odb``, with the Icarus rewrite of the ECO RTL
     - as in eco-1: 904 registers, the 158 analyzer registers without a partner, 931 undecided
   * - ``rtl``
     - the ECO-synthesized netlist (``1_synth.odb`` of the ECO synthesis)
     - pass, 6 of 6; one register (``row_count[1]`` of domain 1's store) rests on 20,000 random cycles
   * - ``rtl`` and ``equiv``
     - the placed database of the new patch on route-4 (``6_1_eco_grt.odb``, code of commit 45bf8b5)
     - both pass, 6 of 6 items each, with nothing left to random cycles

So the layout carried no difference but the REVISION bit. With that one register differing, the
check's pairing of the analyzer's registers and its proof of the stores did not close, and its random
cycles then started the unpaired registers apart; with the bit patched, every register is proved. The
placed database of the new patch read as eco-1 did: 278 cells added (16 flops), 0 moved, -85.1 ps before
sizing and -5.3 ps after it on placement parasitics.

Run eco-2: the ECO half of a ``make signoff``
-------------------------------------------------

Run eco-2 is the ECO half of ``make signoff`` in a clean checkout that had built route-4 from an empty
build folder at commit 2ea1bbd and was then brought to commit 45bf8b5. No base input changed between
the two commits, so make redid only the base GDS merge, the base sign-off run passed again with the same
figures (29 passed), and the ECO was built from route-4's ``6_final.odb``. Read from its logs while it ran:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - netlist patch and proofs
     - 278 cells; every proof proven; both self-tests (unpatched store, unpatched slave) fail as they must
   * - store proof on the patched store and reference
     - pass, 113 s
   * - placement
     - 278 cells added (16 flops), 0 moved, 103 removed; 616 touched nets; -85.1 ps before sizing, -5.3 ps
       after 38 new cells were resized and 94 base cells swapped to their SLVT twins
   * - detailed route
     - 42 iterations, 84 min 4 s, 34.5 GB peak; violations 45,736, 6,503, 4,233, 213, 5, then 1 from
       iteration 5 to 41, then 0; 52,621 nets that the patch did not touch re-wired along their guides, none
       lost
   * - finishing stage
     - -19.1 ps (97 endpoints, TNS -404.6 ps) on the flow's extraction, +0.9 ps after 18 SLVT swaps; hold
       +4.3 ps (flow figures)
   * - sign-off run (``--record``, 8 jobs)
     - ended in an error: the ``routing`` check's OpenROAD session was killed for memory (exit -9), because
       two more sign-off runs and the hand-off ran beside it. The checks that had ended passed: ``frozen``
       (11 of 11), ``slack`` (36 of 36), ``equiv``, ``gatesim`` (22 of 22), ``drc``, ``lvs``, ``bench``,
       ``coverage``, ``clocks`` and ``ir``. The project's own checks after it did not run.

The one violation that held for 37 iterations was an M4 spacing between a global-row data net of domain 0
(``row_data[110]``) and the edge of domain 0's subarray-2 SRAM, at (90.865, 28.512) um: the spot where
route-4's base route held its last violation for about 28 iterations. The machine was replaced before the
sign-off run could be repeated, and its build folder with it, so eco-2 keeps no report and its figures
are those read above. It is not a sign-off.

ECO on route-4b, placed only
----------------------------

On route-4b's database the ECO ran up to global routing. The patch (278 cells, every proof proven, both
self-tests failing as they must, 45 min beside the base detailed route) and the store proof (pass, 145 s)
ran at commit 45bf8b5 and gave eco-2's results. At commit 183140b the ECO synthesis ran again and gave a
netlist with the same checksum, so ``make eco-patch`` kept the patch, and the layout stage's own target
placed it. The placement read as eco-2's:
278 cells added (16 flops), 0 moved, 103 removed, 616 touched nets, largest legalization step 3.70 um,
-85.1 ps before sizing and -5.3 ps after 38 new cells were resized and 94 base cells swapped to SLVT; the
stage took 4 min. Its detailed route, about three hours on the replacement machine, was not started.

What failed or is open
----------------------

- The ECO revision is not signed off. Eco-1 failed ``gatesim`` and ``rtl`` on the REVISION bit, which
  the present patch covers; eco-2, with that patch, passed every check that ended but lost its
  ``routing`` check to memory, and its build was lost before a rerun.
- The levels count is a proxy for the loop's timing. It chose well here, but it reads the synthesized
  netlists' levels, not the placed delays.
