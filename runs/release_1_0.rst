Release 1.0 (run release-1)
===========================

Release 1.0 is commit ec3842a. Run release-1 is one ``make signoff RELEASE=1`` in a clean checkout of that
commit, with ``build/`` a link to an empty folder, on the replacement machine (15 cores at 2.0 GHz, 47 GB).
It built the base revision from synthesis to GDS and the ECO revision on the base's routed database, ran
the sign-off command on both at the release bars (``--release``) and the project's own checks on both, and
wrote and read back both revisions' hand-off views. Every thread count is the Makefile's: 8 up to the clock
trees, 12 for routing and finishing, 8 jobs for each sign-off run and 2 for each hand-off session.

The run started at 22:06:23 and ended at 03:16:26, after 18,603 s (5 h 10 min), with exit 0. Beside it the
machine ran only a measurement of one hand-off build (22:04 to 22:26) and one rendering of the layout
picture (01:25 to 01:32). Both revisions give SIGNOFF PASS at the release bars, 30 checks passed at
``bira_tile`` and 29 at ``bira_tile_eco``. It ran without a stop or a resume.

Steps
-----

``scripts/signoff_all.sh`` wrote each step's start, wall time and exit to ``build/logs/signoff_steps.txt``,
and the machine's used memory every 30 s to ``build/logs/memory.txt``:

.. code-block:: text

   base-synth       start 22:06:23  wall   318 s  exit 0
   eco-prepare      start 22:11:41  wall  2467 s  exit 0
   base-layout      start 22:11:41  wall 11202 s  exit 0
   eco-layout       start 01:18:23  wall  3124 s  exit 0
   base-signoff     start 01:18:23  wall  3549 s  exit 0
   eco-checks       start 02:17:32  wall   532 s  exit 0
   eco-signoff      start 02:17:32  wall  3071 s  exit 0
   handoff          start 02:17:32  wall  3534 s  exit 0
   signoff_all: wall time 18603 s, peak used memory 45540 MB at 01:51:29
   signoff_all: base passed, ECO passed
   signoff_all: release bars; hand-off views of both revisions written and read back

.. list-table::
   :header-rows: 1

   * - Step
     - Beside
     - Wall time
     - Stages (flow logs, elapsed and peak memory)
   * - base-synth
     - nothing
     - 5 min 18 s
     - synthesis 4 min 51 s
   * - base-layout
     - eco-prepare (ECO sources, synthesis, netlist patch and its proofs, store proof: 41 min)
     - 3 h 6 min 42 s
     - floorplan 1 min 45 s, placement 11 min 52 s, clock trees 7 min 6 s, global routing 25 min 17 s,
       detailed routing 2 h 4 min 21 s (35.7 GB), fill and threshold-voltage ECO 6 min 8 s, final report
       8 min 33 s, GDS merge 23 s
   * - eco-layout
     - base-signoff
     - 52 min 4 s
     - layout stage 3 min 36 s, incremental route 31 min 54 s (its detailed route 20 min 24 s, 21.8 GB
       peak, one round, 0 violations), fill and threshold-voltage ECO 6 min 33 s, final report 9 min 25 s,
       GDS merge 30 s
   * - base-signoff
     - eco-layout
     - 59 min 9 s
     - sign-off run of about 51 min (its last check, ``rtl``, ended at 3,072 s), then scan shift, SLVT, utilization and
       four-state
   * - eco-signoff
     - eco-checks (8 min 52 s), handoff
     - 51 min 11 s
     - sign-off run from the ECO's source copy
   * - handoff
     - eco-signoff, eco-checks
     - 58 min 54 s
     - base views 29 min 3 s, ECO views 29 min 51 s

The machine's used memory peaked at 45.5 GB of its 47 GB at 01:51:29, when the ECO's detailed route
(21.8 GB at its peak) ended beside the base sign-off run, about 33 minutes into that run (its routing, DRC
and gate-level checks). It was above 40 GB only in the last 90 seconds of that route (41.9 to 45.5 GB). The plan of never running two
sign-off runs at once, nor one beside the base detailed route, held, but its margin was 1.5 GB.

The base detailed route took 2 h 4 min against 157 min 23 s in route-4b, with the same violation counts pass
by pass (44,145, 8,382, 6,599, 230, 4, then 1 in 28 passes, and 0 in the 34th), and the base's ``6_final.def`` and ``6_final.v`` are byte for byte
those of route-4b. The machine ran 1.3 to 1.8 times faster than in route-4b, stage by stage. A hand-off build
alone, measured before the run on route-4b's database in a folder of its own, took 21 min 42 s with at most
2.1 GB in one process; beside the ECO sign-off run each took 29 to 30 minutes.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict at ``--release``
     - Passed
     - Not applicable
     - Record check
   * - ``bira_tile``
     - SIGNOFF PASS
     - 30
     - ``frozen`` (nothing frozen), ``antenna`` (the kit has no antenna rules), ``levels``, ``faults``
     - 17 of 17 figures within their bars of ``runs/signoff.csv``
   * - ``bira_tile_eco``
     - SIGNOFF PASS
     - 29
     - ``lock`` (the ECO's source copy has no lock beside it), ``antenna``, ``rebuilt``, ``levels``,
       ``faults``
     - 18 of 18

The mutant draw is 29 of 30 (96.7%) in both, with 20 of 20 control mutants, because the probe bench does
not count at a release. The ``equiv`` and ``rtl`` checks prove the routed base equal to its netlist and
RTL (13,933 and 13,891 registers), and the routed ECO equal to the patched RTL's netlist and to the patched
RTL (13,949 and 13,939 registers, 555 of 555 outputs).

Own checks, from the logs of ``base-signoff`` and ``eco-checks``:

.. list-table::
   :header-rows: 1

   * - Check
     - ``bira_tile``
     - ``bira_tile_eco``
   * - scan shift, every stage of the 16 chains
     - pass, 13,916 scan flops, 1,906 shifts; the cut chain fails
     - pass, 13,932 scan flops, 1,912 shifts; the cut chain fails
   * - SLVT at most 28%
     - 19.01% of 93,831 cells; the self-test fails
     - 19.18% of 94,010 cells; the self-test fails
   * - starting utilization 50%, 1.6:1 core
     - 50.12%; the self-test fails
     - 50.12%; the self-test fails
   * - four-state run
     - pass; the broken slave fails
     - pass on the ECO's sources

Frozen figures
--------------

The ECO's sign-off run compares its database with the base's ``6_final.odb`` of this run: ports, clock
tree, placement, pins, pin order, outline and the V7 to M9 layers show 0 changes, and no
``frozen.except`` name stands without a change. Its goals give 282 cells added or moved (at most 300) and
1,305 nets rerouted (at most 1,400); the cells are 282 added, 0 moved, 103 removed and 109 resized. These
equal eco-4's.

Timing against route-4b and eco-4
---------------------------------

Sign-off figures in ps. Hold is the same in ``func`` and ``shift`` at every corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4b
     - release-1 base
     - eco-4
     - release-1 ECO
   * - setup ``func`` SS / TT / FF
     - +18.0 / +232.9 / +333.1
     - +18.0 / +232.9 / +333.1
     - +0.2 / +242.4 / +337.9
     - +0.2 / +242.4 / +337.9
   * - hold SS / TT / FF
     - +15.9 / +8.1 / +2.5
     - +15.9 / +8.1 / +2.5
     - +15.8 / +7.7 / +2.0
     - +15.8 / +7.7 / +2.0
   * - setup ``shift`` SS
     - +7,233.0
     - +7,233.0
     - +7,232.5
     - +7,232.5
   * - worst data slew at SS
     - 315.5
     - 315.5
     - 315.5
     - 315.5
   * - ``core_clk`` port registers from the mean at SS
     - 32.2
     - 32.2
     - 31.4
     - 31.4

The ECO's worst setup path at SS runs from ``g_domain[1].u_domain/u_fail_queue/fail_row[7]`` to
``g_domain[1].u_domain/u_fail_store/local_column[6]`` (+0.2 ps), and the worst hold at FF of both
revisions from ``scan_in[3]`` to a repair register's scan input.

Hand-off views
--------------

Every view of both revisions was written and read back (``build/handoff/bira_tile`` and
``build/handoff/bira_tile_eco``), with no finding:

.. list-table::
   :header-rows: 1

   * - Read back
     - ``bira_tile``
     - ``bira_tile_eco``
   * - clock-to-output of ``rtr_rdata[0]``, SS / TT / FF
     - 359.8 / 274.8 / 227.7 ps
     - 360.2 / 275.1 / 228.0 ps
   * - clock-to-output of ``axi_rdata[0]``, SS / TT / FF
     - 438.4 / 311.5 / 240.6 ps
     - 438.4 / 311.5 / 240.6 ps
   * - ``func`` SDC on the written netlist and SPEF, SS
     - setup +18.0 ps, hold +15.9 ps
     - setup +0.2 ps, hold +15.6 ps
   * - ``shift`` SDC, SS
     - setup +7,234.1 ps, hold +15.9 ps
     - setup +7,231.6 ps, hold +15.6 ps
   * - netlist, abstract and SPEF
     - link and read cleanly
     - link and read cleanly
   * - power netlist
     - links, 0 open supply pins, 34 SRAM supply connections
     - the same

The ECO's ``func`` SDC read back gives +15.6 ps of hold at SS where sign-off gives +15.8 ps, as in eco-4.
The cause of the 0.2 ps difference was not looked into. Sign-off's figure is the one that counts.

What failed or went unchecked
-----------------------------

- Nothing failed. The run was not stopped or resumed.
- The memory margin at the run's peak was 1.5 GB (above).
- The ECO configuration's ``[frozen]`` exception ``g_domain*.u_domain/u_fail_store/_*_`` exempts every
  synthesis-named cell of the four fail stores from sign-off's placement comparison, not only the 103 cells
  that the patch removes. The figure of 0 moved cells rests on the ECO layout stage's own comparison of
  every base cell's place, not on sign-off's. A later release will fix it.
- The lock is not compared in the ECO's sign-off run, because the ECO's source copy has no lock beside it.
  The base run compares it (2 of 2).
- The layout picture ``runs/bira_tile_route.png`` was rendered again from release-1's ``6_final.def`` by
  ``flow/layout_image.py`` and is byte for byte the committed one.
