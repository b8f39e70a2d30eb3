ECO revision, first layout run
==============================

The functional ECO of the specification (a count of free global columns per fail store, and the row
limit compare on it) was taken from RTL to a placed and globally routed patch of route-2-eco's routed
database, and its detailed route started. It did not finish before the work was landed, so there is
no ECO database, GDS or sign-off run yet.

Netlist patch
-------------

``make eco-patch`` (``scripts/eco_patch.py``) matches the nets of the ECO-synthesized fail stores to the
base netlist by simulation signatures, picks rectification points and copies only their ECO cones:

.. list-table::
   :header-rows: 1

   * - Store
     - Added (logic / inverters / flops)
     - Removed
     - Pins reconnected
     - Proof (equiv_induct on the store)
   * - ``g_domain[0]``
     - 71 (56 / 11 / 4)
     - 3
     - 11
     - proven, 184 s
   * - ``g_domain[1]``
     - 63 (51 / 8 / 4)
     - 22
     - 18
     - proven, 556 s
   * - ``g_domain[2]``
     - 51 (42 / 5 / 4)
     - 3
     - 2
     - proven, 288 s
   * - ``g_domain[3]``
     - 50 (37 / 9 / 4)
     - 74
     - 5
     - proven, 259 s

With two inputs of one new cell swapped, the proof fails on the 114 registers that follow the limit.
Resynthesis of the whole stores would have changed 426 cells.

Layout
------

``make eco-layout`` (``flow/eco_functional.tcl``, ``flow/eco_functional_route.tcl``) read route-2-eco's
``6_final.odb``, applied the patch, hung each new flop on the nearest leaf of its store's own clock
gate (1.5 to 5.9 um from the leaf buffer), stitched it into the nearest scan chain, and legalized only
the new cells::

    eco: 447 cells added (48 flops, 212 copied from the base netlist), 0 cells moved, 447 added or moved
    eco: 102 cells removed by the patch, 0 base cells and 0 new cells that drove nothing after it
    eco: WARNING 447 cells added or moved, more than the 300 allowed
    eco: 803 touched nets, 356 wires removed, 803 signal nets without a wire

The patch was cut against the synthesized netlist, but 212 of the base cells it connects to, and the
32 ``must_repair_column_count`` flops, are not in the routed database under those names, since the
flow's repairs after synthesis removed, resized or renamed them. The stage copied them in, which took
the count over the 300 cells that the requirements allow. A first detailed route stopped on
DRT-1231 (``g_domain[3].u_domain/u_fail_queue/g_entry[4].vector[84]$_DFF_P_/SI`` without an access point),
so that net's wires go too (``flow/eco_extra_nets.txt``). The second ran on 4 threads with worker
regions of 21 gcells::

    [INFO DRT-0199]   Number of violations = 2015.
    [INFO DRT-0267] cpu time = 01:18:51, elapsed time = 00:20:16, memory = 11068.17 (MB), peak = 13960.94 (MB)
    [INFO DRT-0199]   Number of violations = 1209.
    [INFO DRT-0267] cpu time = 01:19:20, elapsed time = 00:20:23, memory = 11131.64 (MB), peak = 14031.29 (MB)

and was still in its third pass when the work was landed.

What failed or was not checked
------------------------------

- 447 cells added, over the limit of 300. The patch must be cut against the routed netlist
  (``6_final.v``) instead of the synthesized one, so that every cell it reads exists.
- The route did not finish, so there is no ECO timing, DRC, LVS, scan shift or sign-off figure.
- The run used route-2-eco's database; the ECO revision must be built on route-3's, the signed-off base.
- ``signoff/bira_tile_eco.toml`` (frozen table against the base database, the 300-cell goal, the ECO
  sources of ``make eco-src``) has not been run.
