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
     - stopped in pass 1 when the session ended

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

What failed or is open
----------------------

- The patch has not been routed on the signed-off base yet, and no whole sign-off run of the ECO revision
  has been made.
- The levels count is a proxy for the loop's timing. It chose well here, but it reads the synthesized
  netlists' levels, not the placed delays.
