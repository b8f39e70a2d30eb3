Incremental routing trial for the functional ECO
================================================

The functional ECO adds about 136 cells beside the four fail stores of the routed tile and has to be
routed without routing the tile again. We emulated it on a copy of route-2's ``6_final.odb``: in each
domain the 30 output nets of fail-store cells nearest the store's centre (2 to 8 terminals, signal
nets only) each got a ``BUFx2_ASAP7_75t_L`` at the driver, which took over every load. That is 120 new
cells and 240 touched nets (120 old nets cut back to driver and buffer, 120 new ones). Nothing was
written into the flow's build folder, and no database of the trial was kept, since no run finished.

The script is ``flow/eco_incremental_trial.tcl``. It follows the recipe of the metal-only ECO:
``global_route -start_incremental``, ``remove_fillers``, the edits by odb, every other cell LOCKED
around ``detailed_placement`` and PLACED again after it, ``odb::dbWire_destroy`` on each touched net,
``global_route -end_incremental``, ``detailed_route``. Three runs, each on 4 threads, with a watch
on the resident memory that stopped the run at 20 GB (the base tile's detailed route needs 35 GB of
the machine's 48)::

    ECO_ODB=build/bira_tile/results/asap7/bira_tile/base/6_final.odb ECO_DIR=build/eco_trial/run1 \
      openroad -no_init -exit -threads 4 flow/eco_incremental_trial.tcl
    ECO_CLEAR_GUIDES=1 ...                      (run2: the untouched nets lose their guides)
    ECO_CLEAR_GUIDES=1 ECO_WORKER_SIZE=21 ...   (run3: router stepped by hand, workers of 21 gcells)

Patch and placement
-------------------

The same in every run::

    eco trial: domain 0, 5577 store cells around (72.5, 25.1) um, 30 buffers
    eco trial: domain 1, 5904 store cells around (63.7, 80.5) um, 30 buffers
    eco trial: domain 2, 5648 store cells around (56.8, 144.1) um, 30 buffers
    eco trial: domain 3, 5726 store cells around (73.1, 199.8) um, 30 buffers
    Total cells:                     120
    Diamond Move Success:            120 (100.00%)
    max displacement            1.4 u
    eco trial: 120 new cells, 93813 cells locked, largest distance to the driver 1.35 um
    eco trial: 240 touched nets, 120 wires removed, 240 signal nets without a wire

``check_placement`` reported nothing. After the edits only the 240 touched nets lacked a wire, so the
edits took no wire off any other net. That count was taken before ``global_route -end_incremental``,
and was not repeated after it. ``detailed_route``
no longer accepts ``-bottom_routing_layer`` and ``-top_routing_layer`` (DRT-0509, "deprecated. Use
set_routing_layers"); the layers M2 to M7 come from the platform's ``fastroute.tcl``, as in the flow.

What the router did
-------------------

The router of this OpenROAD (26Q2) sees that nets already carry wires and runs its first three
passes in its incremental mode: only nets without a wire are routed, and every other wire stays in
place as an obstacle. It did not reroute the tile as in the earlier trial: iteration 0 reported 0
violations at 10% in runs 1 and 2, and 432 at its end in run 3. But the first pass still builds a
worker over every region of the tile, holding every wire of its region with a margin of 2 um, and
the workers of one checkerboard quarter are kept until that quarter ends. So memory follows the size
of the tile, not the number of threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Variant
     - Track assignment
     - Iteration 0
     - Peak RSS
     - Result
   * - run1
     - recipe as written
     - 482,282 + 342,559 wires (every net)
     - 0 violations at 10% (DRT: 13,996 MB)
     - 21.1 GB
     - stopped at 20 GB, 3.7 min into iteration 0
   * - run2
     - untouched nets without guides
     - 716 + 481 wires (1,524 guides)
     - 0 violations at 10% (DRT: 13,698 MB)
     - 21.2 GB
     - stopped at 20 GB, 4.4 min into iteration 0
   * - run3
     - as run2, workers of 21 gcells in the incremental passes
     - 716 + 481 wires
     - 432 violations, 17 min 10 s
     - 15.4 GB
     - 388 after iteration 1; stopped in iteration 2

Pin access ran over the whole tile each time (58,047 groups, 10 min 45 s to 11 min 24 s, 2.5 GB),
and the whole run up to detailed routing took about 14 minutes.

Run 3's first pass, by type and layer::

    [INFO DRT-0199]   Number of violations = 432.
    Viol/Layer          M1     M2     V2     M3     V3     M4     M5     M6
    CutSpcTbl            0      0      0      0      3      0      0      0
    EOL                  0      4      0      1      0      0      0      0
    Metal Spacing      116    228      0      8      0      0      0      0
    Recheck              1      4      0      2      0      1      0      0
    Short                0     28      1      7      0      1      4      1
    eolKeepOut           0     15      0      4      0      3      0      0
    [INFO DRT-0267] cpu time = 01:06:42, elapsed time = 00:17:10, memory = 12056.40 (MB), peak = 14985.52 (MB)

The second pass (offset -2 gcells, still incremental) took 16 min 7 s and reached 388::

    [INFO DRT-0199]   Number of violations = 388.
    Viol/Layer          M1     M2     M3
    EOL                  0      1      2
    Metal Spacing      116    225      6
    Short                0     23      3
    eolKeepOut           0      6      6
    [INFO DRT-0267] cpu time = 01:02:46, elapsed time = 00:16:07, memory = 12121.38 (MB), peak = 14991.55 (MB)

The third pass stood at 20% with 388 violations (2 min 22 s) when the run was stopped to free the
machine, after 46 min 55 s in all (``time -v``: 10,600 s of user time, 15,351,348 kB peak resident). In its incremental
passes the router may move only the new wires, and the 116 M1 spacing markers stood unchanged through
the second pass, so they most likely involve wires or pins that were already there. Those can only be
cleared from iteration 3 on, where the router works on markers alone and may rip up old nets beside
them. We did not read the markers' places, because the router writes its report only at the end.

Clearing the guides of untouched nets cut track assignment to the touched nets but changed neither
memory nor the time of the first pass. Larger workers did: with 21 gcells (12 um) in place of 7 the
router repeats less of the 2 um margin, the first pass needed 15.0 GB by its own count and 15.4 GB
resident, and finished in 17 minutes, where runs 1 and 2 took about 4 minutes for its first tenth.
The earlier trial's signal 11 with cleared guides did not recur. No DRT-1231 was reported in any run.

What failed or was not checked
------------------------------

- No run ended with 0 violations, and none wrote a database: each was stopped to free the machine for
  the base tile's detailed route.
- The DEF route (held nets special) and the DRT-1231 handling were not tried.
- The wires of untouched nets were not compared with route-2's after routing. The script counts the
  entries of each wire before and after, and ``compare_def.py`` compares the two DEFs net by net,
  but neither ran.
- Timing was not read: the trial loads no Liberty.
- Each run repeats pin access for the whole tile (11 minutes on 4 threads).
- The stepped run lists only 7 of the stock router's marker-only passes after its three incremental
  ones; a patch that needs more stops with violations left.
- The wire comparison in the script counts wire entries only, so a net routed again with the same
  number of entries would pass unseen.

Next
----

At 4 threads a finished route of this patch takes, by run 3, about 14 minutes up to the router's first
pass and about 16 minutes for each of the three incremental passes, at 15 GB, before the marker-only
passes that should clear what is left. The worker size is the knob for memory; sizes above 21 gcells
were not tried. The DEF route of the closing notes would avoid the passes over the whole tile and is the
next thing to try if this is too slow.
