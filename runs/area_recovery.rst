Area recovery for release 1.1
=============================

Release 1.0.1 synthesized to 11,537.0 um2 of standard cells, and its floorplan kept 11,465.0 um2 of them
after the dead-logic sweep, beside 6,352.1 um2 of macros. The tables in the specification's Size section
(Synthesized area) show where it goes. Flops are 35% and cannot shrink without a change of function.
Logic other than flops and clock gates is 65%, and all of it was mapped to full-size cells, because the
platform bars every fractional drive strength (``xp33``, ``xp5``, ``xp67``). The gate for layout was at
least 8% off the floorplan's standard-cell figure, that is at most 10,548 um2.

We judged four synthesis settings on the unchanged RTL, each in a build folder of its own, and took the
two best to placement at the outline that each gave (``scripts/outline.tcl``). Placed timing is the
``report-place`` figure at SS with ideal clocks, placement parasitics, scan flops, clock gates, 5% OCV
and 35 ps uncertainty. The 1.0.1 placed figures were read by the same script from release-1.0.1's
``3_place.odb``.

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Standard cells at synthesis (um2)
     - Placed setup WNS / TNS (ps)
     - Result
   * - release-1.0.1
     - as released
     - 11,537.0
     - +24.3 / 0
     - reference
   * - area-abc
     - ``ABC_AREA = 1``
     - 13,073.1 (+13.3%)
     - not run
     - rejected, larger: the platform's area script still maps for delay and buffers
   * - area-period
     - ``ABC_CLOCK_PERIOD_IN_PS`` 3,000 and 20,000
     - 11,537.0 at both (Yosys total 17,728.7 as in 1.0.1)
     - not run
     - rejected, the netlist's area did not move
   * - area-xp-all
     - every fractional drive freed
     - 9,948.4 (-13.8%)
     - -56.4 / -2,330
     - rejected, the ``xp33`` cells' weak drive fails setup at placement
   * - area-xp
     - every fractional drive but ``xp33`` freed
     - 10,265.8 (-11.0%)
     - +44.6 / 0
     - rejected: the pattern left the ``xp25`` and ``xp2`` cells free, weaker than ``xp33``
   * - area-xp-final
     - ``xp5`` and ``xp67`` freed, ``xp33``, ``xp25`` and ``xp2`` barred
     - 10,370.0 (-10.1%)
     - -32.2 / -264.8
     - taken

Run area-xp was first taken, but its ``*xp33*`` pattern left free the ``xp25`` and ``xp2`` cells too
(NAND4xp25, NOR5xp2 and others, 4,928 cells and 462 um2 once placed), which are weaker than the ``xp33`` cells
that the comment meant to bar, and they sat on the worst analyzer, fail-queue and subarray paths. Run
area-xp-final bars them as well, and its netlist is the one of release 1.1.

The change is one line of the Makefile's ``DONT_USE`` list, so the RTL, the ECO patch and the store's proof
are untouched, and sign-off's ``equiv`` covers the new netlist. Its saving at the gate, as
``check_utilization.tcl`` counts it, is 1,152.5 um2:

.. code-block:: text

   1.0.1  starting utilization 50.12%: 17817.1 um2 of 87198 synthesized instances
   1.1    design area 16664.6 um2 of 87151 instances (scripts/outline.tcl), 10,312.5 um2 of standard cells

10,312.5 um2 is 10.05% below 11,465.0 um2, so the gate is passed. The flops are the same 13,993, so the whole
saving is in the logic: the enable multiplexers fell from 830.5 to 490.2 um2, the select multiplexers from
365.4 to 293.2 and the other logic from 6,246.6 to 5,492.2. Every unit shrank except the spare rows, which
are flops and gates only. The fail stores gave the most (452 um2 over four), then the access path (211)
and the subarray slices (221).

At placement the worst path is the analyzer's table update at -32.2 ps, 56.5 ps below 1.0.1's +24.3 ps and
so within 5% of the period. An ``AOI21xp5`` there drives 11.1 fF at 273 ps of slew, which the timing repair
after the clock tree sizes up. Every other group keeps positive slack.

.. list-table::
   :header-rows: 1

   * - Endpoints (setup, placed, SS)
     - 1.0.1 (ps)
     - 1.1, run area-xp-final (ps)
   * - fail store
     - +112.9
     - +113.0
   * - fail queue
     - +160.8
     - +151.8
   * - subarray slices
     - +221.5
     - +267.8
   * - analyzer
     - +24.3
     - -32.2
   * - domain stage registers
     - +260.1
     - +199.1
   * - router port
     - +447.4
     - +400.7
   * - clock gate enables
     - +237.4
     - +223.3

The outline follows from the new netlist at 50% starting utilization and a 1.6:1 core: core 144.342 x
230.850 um (2,673 sites, 855 rows, 50.01%), die 146.502 x 233.010 um, 34,136.4 um2, 6.3% smaller than
1.0.1's 36,423.4 um2. It is fixed in ``flow/config.mk`` and ``signoff/bira_tile.toml`` holds it as a goal.

The RTL was not changed. The places the area table points to, such as clock gates in front of the fail
store's address registers in place of their enable multiplexers, or the column decode that each of the 16
slices repeats, were not tried, because each needs a proof at the unit's ports and the synthesis change
alone passes the gate with room.

What is known to be open: the platform barred the fractional cells for difficult pin access, and a public
report on OpenROAD's tracker saw two router violations left on another design once they were freed. We keep
``xp33`` barred, and the routed runs of release 1.1 are the check of the rest.
