Closure run route-4
===================

Run route-4 is one ``make signoff`` from a clean checkout of commit 2ea1bbd (build folder empty), on the
frozen RTL of commit d1a353a, with the thread counts of route-3. It carries two changes to the base flow.
Neither changes the netlist that synthesis writes, which is identical to route-3's.

Must-repair column counts kept
------------------------------

Nothing in the base revision reads the fail stores' per-subarray must-repair column counts, so the
floorplan's dead-logic sweep removed them, and the ECO revision, which reads them, had to copy 212
cells back (``runs/eco_layout.rst``). ``flow/floorplan_pre.tcl`` holds the 32 count flops by dont_touch
through the sweep and the scan swap releases them::

    [INFO FLW-0903] floorplan_pre: 32 must-repair column count flops held through the dead logic sweep
    Removed 540 unused instances and 540 unused nets.          (753 in route-3)
    [INFO FLW-0904] scan_swap: 32 must-repair column count flops released

The die was sized by 50% starting utilization of the netlist, so the kept cells would have grown it
past the locked 36,430 um2. The outline is now fixed at the frozen netlist's (``DIE_AREA`` and
``CORE_AREA`` in ``flow/config.mk``), the same 151.285 x 240.760 um as route-3. Starting utilization is
50.12% (``scripts/check_utilization.tcl``), and ``scripts/check_floorplan.tcl`` checks the fixed outline
and fails on a configuration that sizes the die by utilization.

SRAM clock leaves
-----------------

A first start of route-4 at commit 0780d56 read at global route::

    grt reading: clock pin slew 85.7 ps at g_domain[2].u_domain/g_subarray[2].u_subarray/t3_macro[14]$_DFF_P_/CLK

The new placement had put the clock pins of two neighbouring SRAMs, domain 1's subarrays 2 and 3, on one
leaf buffer (``clknet_leaf_270_clk_regs``, BUFx12, 12 sinks over 24 x 67 um), which then drove two SRAM
clock pins and ten registers. ``flow/cts_post.tcl`` now gives each SRAM clock pin a leaf buffer of its
own, the nearest one that has none yet. That start was stopped at the beginning of detailed routing and
route-4 started again from a clean checkout. Its own reading::

    grt reading: clock pin slew 57.9 ps at g_domain[0].u_domain/g_global_row[0].row_data[65]$_DFF_P_/CLK

Global route and detailed route
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - route-4
   * - slowest register clock pin at global route (SS)
     - 56.3 ps
     - 57.9 ps
   * - slew repair at global route (40% margin)
     - 665 nets, 1,130 buffers
     - 586 nets, 1,158 buffers
   * - setup / hold WNS at global route
     - +27.0 / +1.2 ps
     - +24.9 / +10.0 ps
   * - overflow
     - 0 (M2 40.1%, M3 52.1%)
     - 0 (M2 40.2%, M3 52.0%)
   * - detailed-route iterations to 0 violations
     - 6
     - 34 (one violation stood from the 6th to the 33rd)
   * - wire length
     - 851,824 um
     - 852,574 um
   * - the finishing stage's threshold-voltage ECO
     - nothing to swap (+32.0 ps setup)
     - 2 cells swapped, setup +3.7 -> +18.0 ps, hold +4.4 ps (the flow's extraction)

Detailed routing went from 44,145 violations through 8,382, 6,599, 230 and 4 to one in the sixth
iteration, which stood until the 33rd and then cleared.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Elapsed
     - Peak memory (MB)
   * - synthesis (1_1 to 1_synth)
     - 8
     - 4 min 33 s
     - 727
   * - floorplan, macros, taps, grid (2_1 to 2_4)
     - 8
     - 1 min 9 s
     - 1,031
   * - placement with scan swap and stitching (3_1 to 3_5)
     - 8
     - 8 min 5 s
     - 1,898
   * - clock trees, leaf split and repair (4_1)
     - 8
     - 5 min 1 s
     - 2,102
   * - global routing and repair (5_1)
     - 12
     - 17 min 33 s
     - 3,233
   * - detailed routing (5_2)
     - 12
     - 76 min 40 s
     - 35,561
   * - fill cells, threshold-voltage ECO, final report (5_3, 6_1, 6_report)
     - 12
     - 9 min 35 s
     - 3,988
   * - whole sign-off run
     - 8 jobs
     - about 31 min
     - not read
   * - ``make signoff`` in all (``time -v``)
     -
     - 4 h 7 min, of which 97 min held (below)
     - 35,561

Sign-off
--------

The make was stopped by hand (SIGSTOP) once its finishing stage had started and continued 97 minutes
later, after the ECO revision's detailed route on route-4's database had ended, because the two would
not have fitted in the machine's 47 GB together. Nothing in the build changed in between. The sign-off
run and the project's own checks then ran as part of the same make::

    signoff run signoff/bira_tile.toml -j 8 --out build/signoff/bira_tile --record
    SIGNOFF PASS bira_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record

    PASS: all 16 chains shift, 1906 shifts with every stage in place, 126 s
    scan-shift: the cut chain fails as it must
    check_slvt: PASS SLVT 19.01% of 93831 cells, limit 28%
    check_utilization: PASS
    check-targets: both self-tests fail as they must
    FOURSTATE PASS: no control output unknown in 859 clk cycles from the reset
    fourstate: the broken slave fails as it must

The make then went on to its ECO half, which at commit 2ea1bbd still held the first ECO patch; it was
stopped at that point, and the ECO revision was built from the later flow (``runs/eco_layout.rst``).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - route-3
     - route-4
   * - setup WNS ``func`` SS / TT / FF
     - +32.0 / +260.7 / +322.5 ps
     - +18.0 / +232.9 / +333.1 ps (2 Vt swaps)
   * - setup WNS ``shift`` SS / TT / FF
     - +7,227 / +7,388 / +7,476 ps
     - +7,233 / +7,393 / +7,484 ps
   * - hold WNS, both modes, SS / TT / FF
     - +17.7 / +10.9 / +1.2 ps
     - +15.9 / +8.1 / +2.5 ps
   * - clock-pin slew at TT, worst
     - 45.5 ps
     - 53.2 ps (limit 60), a global-row register of domain 0
   * - ``core_clk`` port registers from their mean at SS
     - 44.2 ps
     - 32.2 ps (limit 58.8)
   * - data slew worst SS / TT / FF
     - 252.7 / 220.9 / 222.4 ps
     - 315.5 / 242.5 / 249.5 ps (limit 320)
   * - cells, cell area, utilization
     - 95,083, 13,457 um2, 56.4%
     - 93,831, 13,376 um2, 56.2%
   * - IR drop, worst rail
     - 1.35%
     - 1.60%
   * - power at TT, bench ``workload``
     - 91.1 mW
     - 90.8 mW
   * - DRC / LVS
     - 0 / pass
     - 0 / pass

Rebuild at commit 45bf8b5 (run route-4b)
----------------------------------------

Route-4 was rebuilt by ``make signoff`` in a clean checkout of commit 45bf8b5 with an empty build folder,
on a replacement machine of the same kind (15 cores at 2.0 GHz, 47 GB). No base input differs between
2ea1bbd and 45bf8b5. The rebuild gave route-4's figures wherever they were read: +24.9 / +10.0 ps at
global route, 0 overflow, 34 detailed-route iterations down to 0 violations (44,145, 8,382, 6,599, 230,
4, then 1 from the 6th to the 33rd), +18.0 ps in the flow's last report, and 93,831 cells. Its sign-off
run (``--record``) gave SIGNOFF PASS at ``bira_tile``, 29 passed, and wrote the same 15 figures to
``runs/signoff.csv`` as route-4, so the file did not change. The project's own checks passed on its
``6_final.odb``: scan shift 16 of 16 chains with 13,916 scan flops (the cut chain failed as it must),
SLVT 19.01%, starting utilization 50.12% (both self-tests failed as they must), and the four-state run
(the broken slave failed as it must). The make was stopped once the ECO half began, because the ECO's
detailed route could not end within the hours left.

.. list-table::
   :header-rows: 1

   * - Stage (threads)
     - route-4
     - route-4b
   * - synthesis (8)
     - 4 min 33 s
     - 8 min 32 s
   * - floorplan (8)
     - 1 min 9 s
     - 2 min 13 s
   * - placement (8)
     - 8 min 5 s
     - 18 min 7 s
   * - clock trees (8)
     - 5 min 1 s
     - 9 min 6 s
   * - global routing (12)
     - 17 min 33 s
     - 27 min 1 s
   * - detailed routing (12)
     - 76 min 40 s
     - 157 min 23 s (35.8 GB)
   * - finishing and GDS (12)
     - 9 min 35 s
     - 10 min 45 s (fill, threshold-voltage ECO, report, GDS merge)
   * - sign-off run (8 jobs)
     - about 31 min
     - 42 min, beside a ``--release`` run on 4 jobs

On the same database, ``signoff run signoff/bira_tile.toml -j 4 --release`` (started beside the make's
sign-off run, 80 min) gave SIGNOFF PASS with 30 passed, its record check 17 of 17, and ``make handoff``
wrote and read back every view with route-4's figures (clock-to-output of ``rtr_rdata[0]`` 359.8 ps at
SS, the ``func`` SDC +18.0 ps setup and +15.9 ps hold at SS, 93,848 instances in the netlist).

From the empty folder to the GDS the make took 3 h 54 min, against about 2 h 30 min for route-4
without its hold. The replacement machine is about twice as slow in placement and detailed routing.

What is left
------------

- The worst data slew, 315.5 ps at SS on ``g_domain[2].u_domain/u_repair_registers/_1472_/A3``, is
  4.5 ps under the limit. The repair's 40% margin at global route was not changed.
- Hold at FF is +2.5 ps; the flow read +4.4 ps on its own extraction before the finishing ECO.
