Release 1.0.1
=============

Release 1.0.1 is commit c8017dc. It keeps both layouts of release 1.0 and changes how they are judged and
built. The layout stages, their scripts and their thread counts are those of release 1.0, and its release
run, release-1.0.1, gave both revisions' ``6_final.def`` byte for byte as in run release-1. This record
holds the changes, the checks made on release-1's databases before the release run, and the release run.

Changes since release 1.0
-------------------------

- The ECO configuration's ``[frozen]`` exceptions name the 103 cells that the ECO layout stage removed,
  store by store, in a block that ``scripts/eco_frozen.py`` writes from the stage's patch and log. The
  pattern ``g_domain*.u_domain/u_fail_store/_*_``, which exempted every synthesis-named store cell, is gone.
- ``make signoff`` starts the base sign-off run only after the ECO's detailed route has ended. The ECO
  route runs beside the base's own checks and hand-off views, the base sign-off run beside the ECO's
  finishing, own checks and hand-off views, and the ECO sign-off run last.
- ``make ci`` runs its checks in three lanes side by side (``scripts/ci.sh``).
- The threshold-voltage ECO's instance-count and Vt-twin guards have planted faults.
- The faults run reads REVISION after every case against the revision's own value (runs rev-1, rev-0).
- The main bench's survivor at the release bars, the fail store's gate with its clock inverted, is shown
  to change no output port (``scripts/gate_mutant_ports.sh``, runs gate-ports-1 and gate-ports-0); the
  draw at ``--release`` stays 29 of 30 (``doc/checks.rst``).
- ``.ci/run`` in a fresh clone took 12 min 16 s (run ci-1).

Checks on release-1's databases
-------------------------------

Run frozen-1 is ``signoff run signoff/bira_tile_eco.toml --only frozen`` from a copy of release-1's ECO
source folder with the narrowed exceptions, against release-1's base and ECO databases:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 280 s
           note: clock_tree: frozen.except allows 16 changes
           note: placement: frozen.except allows 103 changes

Every item reads 0 changes, and ``listed`` finds no excepted name without a change. The figures are those
of release-1: 282 cells added, 103 removed, 109 resized, 0 moved, 1,305 nets rerouted. Sign-off's
comparison therefore agrees with the ECO layout stage's own, which reported 103 cells removed, 0 base
cells swept and 0 moved. The same check with only the new flops excepted (run frozen-0) failed as
expected, with the 103 removed cells as its placement changes.

The two new guard faults each stopped the finishing stage, run as ``make orfs-do-6_1_fill`` on a copy of
release-1's base ``5_route.odb``:

.. code-block:: text

   eco: fault 'count' planted as eco_fault_buffer
   Error: density_fill.tcl, 18 eco: the instance count changed from 216289 to 216290
   eco: fault 'twin' planted on _1556_
   Error: density_fill.tcl, 18 eco: _1556_ changed from INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_SL, not to a twin of another threshold voltage

Hold of the ECO's hand-off SDC
------------------------------

In release-1 the ECO's ``func`` SDC read back gave +15.6 ps of hold at SS where sign-off gave +15.8 ps. The
cause is the register that every port delay is counted from (``-reference_pin``). Both pick the register
whose clock arrival is nearest the mean, but ``flow/handoff_constraints.tcl`` does it with the SS and FF
corners loaded, while sign-off does it in an SS session alone:

.. list-table::
   :header-rows: 1

   * - Clock
     - Hand-off SDC
     - Sign-off
   * - ``core_clk``
     - ``g_domain[2].u_domain/g_global_row[0].row_data[82]``, early arrival 257.2 ps
     - ``g_domain[2].u_domain/g_subarray[0].u_subarray/result[13]``, 258.4 ps
   * - ``axi_clk``
     - ``u_axi_slave/wdata_port[11]``
     - ``u_axi_slave/wdata_port[4]`` (0.14 ps apart)

Every ``core_clk`` input therefore launches 1.17 ps earlier in the read-back, which brings the hold of
``rtr_wdata[77]`` to ``u_router_port/request_write_data[77]`` from 16.76 to 15.58 ps, below sign-off's worst
path (``result[15]`` to a fail queue entry of domain 2, 15.83 ps). That register-to-register path reads
15.83 ps in the read-back too, term by term. With sign-off's two reference pins put into the hand-off SDC
and nothing else changed, the read-back gives 15.83 ps on sign-off's endpoint. The netlist is byte for byte
sign-off's, the SPEF carries the same values, and swapping in sign-off's Liberty set changed nothing.

The view is not wrong. Both registers sit at the mean arrival at SS, and the hand-off's is the more
pessimistic by 0.24 ps at the worst hold. The view is left as it is. The base's read-back (+15.9 ps) and
sign-off (+15.88 ps) agree on the same path, since there the hand-off's reference is the later one.
Shift mode, the TT and FF read-backs, and the FF arrivals behind the two-corner choice were not looked at in
the run. They were examined after it (section Reference registers of the hand-off SDCs, below), which found
the FF arrivals of the two-corner session wrong and the view with them.

Release run (release-1.0.1)
---------------------------

Run release-1.0.1 is one ``make signoff RELEASE=1`` in a clean checkout of commit c8017dc, with ``build/`` a
link to an empty folder, on a machine of 15 cores (AMD EPYC at 2.45 GHz) and 47 GB. It built the base
revision from synthesis to GDS and the ECO revision on the base's routed database, ran the sign-off command
on both at the release bars (``--release``) and the project's own checks on both, and wrote and read back
both revisions' hand-off views. Every thread count is the Makefile's: 8 up to the clock trees, 12 for
routing and finishing, 8 jobs for each sign-off run and 2 for each hand-off session. The locked limits
stood beside the checkout, so the base run compared them.

The run started at 20:48:55 and ended at 23:32:05, after 9,790 s (2 h 43 min), with exit 0. Nothing else
ran on the machine beside it but a sampler of its used memory every 10 s. Both revisions give SIGNOFF PASS
at the release bars, 30 checks passed at ``bira_tile`` and 29 at ``bira_tile_eco``. It ran without a stop
or a resume.

An earlier start of the same make, in a clean checkout of the same commit on the previous machine (15 cores
at 2.0 GHz), had finished the base layout (base-synth 295 s, eco-prepare 2,791 s, base-layout 11,074 s,
base-checks 350 s, each with exit 0, and the same base ``6_final.def`` as below) when that machine was
replaced, at about 20:46; how far its ECO route and the steps after it had come was not recorded. Its
build folder went with the machine, so run release-1.0.1 is a new run from an empty folder and owes
nothing to the first start.

Steps
-----

``scripts/signoff_all.sh`` wrote each step's start, wall time and exit to ``build/logs/signoff_steps.txt``,
and the machine's used memory every 30 s to ``build/logs/memory.txt``:

.. code-block:: text

   base-synth       start 20:48:55  wall   191 s  exit 0
   eco-prepare      start 20:52:06  wall  1458 s  exit 0
   base-layout      start 20:52:06  wall  6013 s  exit 0
   base-checks      start 22:32:19  wall   206 s  exit 0
   handoff          start 22:32:19  wall   788 s  exit 0
   eco-route        start 22:32:19  wall   830 s  exit 0
   eco-final        start 22:46:09  wall   525 s  exit 0
   eco-checks       start 22:54:54  wall   227 s  exit 0
   eco-handoff      start 22:54:54  wall   782 s  exit 0
   base-signoff     start 22:46:09  wall  1413 s  exit 0
   eco-signoff      start 23:09:42  wall  1343 s  exit 0
   signoff_all: wall time 9790 s, peak used memory 35017 MB at 21:55:57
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
     - 3 min 11 s
     - synthesis 2 min 55 s
   * - base-layout
     - eco-prepare (ECO sources, synthesis, netlist patch and its proofs, store proof 140 s: 24 min 18 s)
     - 1 h 40 min 13 s
     - floorplan 56 s, placement 8 min 26 s, clock trees 4 min 46 s, global routing 14 min 28 s (3.2 GB),
       detailed routing 1 h 3 min 14 s (35.2 GB), fill and threshold-voltage ECO 3 min 16 s, final report
       4 min 23 s, GDS merge 13 s
   * - eco-route
     - base-checks (3 min 26 s), handoff
     - 13 min 50 s
     - layout stage, then the incremental route: one round, detailed route 7 min 27 s (DRT's own figure,
       21.7 GB peak), 0 violations after 7 passes (2,604, 558, 423, 28, 2, 2, 0)
   * - handoff
     - eco-route, then eco-final
     - 13 min 8 s
     - base views
   * - base-signoff
     - eco-final, then eco-checks (3 min 47 s) and eco-handoff
     - 23 min 33 s
     - sign-off run, its last check ``rtl`` ended at 1,402 s
   * - eco-final
     - base-signoff
     - 8 min 45 s
     - fill and threshold-voltage ECO 3 min 38 s (4.1 GB), final report 4 min 45 s, GDS merge 16 s
   * - eco-handoff
     - base-signoff, then eco-signoff
     - 13 min 2 s
     - ECO views
   * - eco-signoff
     - the end of eco-handoff
     - 22 min 23 s
     - sign-off run from the ECO's source copy, its last check ``rtl`` ended at 1,331 s

The machine ran the stages 1.4 to 2.7 times faster than in release-1 (placement 1.4, global routing 1.7,
the base detailed route 2.0, the sign-off runs 2.2 and 2.3 to their last check, the ECO's detailed route
2.7).

The machine's used memory peaked at 35.0 GB at 21:55:57, during the base detailed route, which then ran
alone (eco-prepare had ended at 21:16:24). After the base route it stayed at or under 24.8 GB: 23.5 GB at
most while the ECO route ran beside the base's own checks and hand-off views, 24.8 GB at 22:56:28 with the
base sign-off run beside the ECO's finishing, checks and views, and 24.7 GB in the ECO sign-off run. The
peak is 7.0 GB under the 42 GB goal of ``scripts/signoff_all.sh`` and 12.2 GB under the machine's 47.2 GB.
Release-1's peak of 45.5 GB, the ECO route beside the base sign-off run, did not recur in this order.

Both layouts came out as in release-1. The base's ``6_final.def`` (SHA-1 ``dc0b5cc7efcd``) and
``6_final.v`` (``e39659362a67``) and the ECO's ``6_final.def`` (``68245590c62c``) are byte for byte
release-1's, and the base detailed route went through the same violation counts pass by pass (44,145,
8,382, 6,599, 230, 4, then 1 in 28 passes, and 0 in the 34th). The layout picture
``runs/bira_tile_route.png`` rendered again from this run's ``6_final.def`` (``make image-final``, after
the run) is byte for byte the committed one. That make also merged the base GDS again (11 s); by the file
times the final SDC was written after the first merge, and the cause was not looked into further. The
run's verdicts came before it.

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

The base run compared the locked limits (``lock``, 2 of 2). The mutant draw is 29 of 30 (96.7%) in both,
with 20 of 20 control mutants; the survivor is the one of ``doc/checks.rst``, the fail store's clock gate
with its clock inverted. The ``equiv`` and ``rtl`` checks prove the routed base equal to its netlist and
RTL (13,933 and 13,891 registers), and the routed ECO equal to the patched RTL's netlist and to the patched
RTL (13,949 and 13,939 registers, 555 of 555 outputs), as in release-1.

The ECO's ``frozen`` check, now with the exceptions that name the 103 removed cells, passed 11 of 11 items
against this run's base ``6_final.odb``:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 287 s
           note: clock_tree: frozen.except allows 16 changes
           note: placement: frozen.except allows 103 changes

Every item of its report (ports, clock tree, placement, pins, pin order, outline, and the V7, M8, V8 and M9
layers) reads 0 changes, and ``listed`` finds no excepted name without a change, as in run frozen-1 on
release-1's databases.

Its goals give 282 cells added or moved (at most 300) and 1,305 nets rerouted (at most 1,400), and the ECO
layout stage's own log 282 cells added (16 flops), 0 moved and 103 removed.

Own checks, from the logs of ``base-checks`` and ``eco-checks``:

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
     - 50.12%, 1.5991; the self-test fails
     - 50.12%, 1.5991; the self-test fails
   * - four-state run
     - pass, REVISION reads 00010000; the broken slave fails
     - pass on the ECO's sources

Timing
------

Sign-off figures in ps, each equal to release-1's. Hold is the same in ``func`` and ``shift`` at every
corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bira_tile``
     - ``bira_tile_eco``
   * - setup ``func`` SS / TT / FF
     - +18.0 / +232.9 / +333.1
     - +0.2 / +242.4 / +337.9
   * - hold SS / TT / FF
     - +15.9 / +8.1 / +2.5
     - +15.8 / +7.7 / +2.0
   * - setup ``shift`` SS
     - +7,233.0
     - +7,232.5
   * - worst data slew at SS
     - 315.5
     - 315.5
   * - ``core_clk`` port registers from the mean at SS (at most 58.8)
     - 32.2
     - 31.4
   * - power at TT on the ``workload`` bench run, IR drop
     - 90.8 mW, 1.60%
     - 90.8 mW, 1.60%

The ECO's worst setup path at SS runs from ``g_domain[1].u_domain/u_fail_queue/fail_row[7]`` to
``g_domain[1].u_domain/u_fail_store/local_column[6]`` (+0.2 ps), and the worst hold at FF of both
revisions from ``scan_in[3]`` to a repair register's scan input, as in release-1.

Hand-off views
--------------

Every view of both revisions was written and read back (``build/handoff/bira_tile`` and
``build/handoff/bira_tile_eco``), with the figures of release-1:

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

The ECO's ``func`` SDC read back gives +15.6 ps of hold where sign-off gives +15.8 ps, for the reason given
above under "Hold of the ECO's hand-off SDC".

What failed or went unchecked
-----------------------------

- Nothing in the run failed, and it was not stopped or resumed. The first start on the previous machine
  ended with that machine, after its base layout (above).
- The mutant draw at ``--release`` is 29 of 30; the survivor and its reason are in ``doc/checks.rst``.
- The lock is not compared in the ECO's sign-off run, because the ECO's source copy has no lock beside it.
- The hand-off SDC's reference pins in ``shift`` mode and at TT and FF were not looked at in the run. They
  were examined after it (below).
- After the run, ``make eco-guard-test`` passed as a whole on a copy of the run's base build folder (run
  guard-1 in ``runs.rst``): each of its four faults stopped the finishing stage, and the clean stage after
  them gave the base's ``6_final.def`` and ``6_final.v`` byte for byte again.

Reference registers of the hand-off SDCs
----------------------------------------

Each port budget in the hand-off SDCs counts from one register clock pin per clock, which the SDC names
with ``-reference_pin``. The file names the pin and carries no latency figure, so at every corner the
timer takes that pin's own clock arrival at that corner. ``flow/handoff_constraints.tcl`` picks the
register nearest the mean arrival at SS and FF in one session with both corners loaded. Sign-off picks it
in each mode and corner session alone, and names a different register at each corner. The release record,
section "Hold of the ECO's hand-off SDC", looked at ``func`` at SS only. We have now measured the arrivals
at the named pins in ``shift`` mode and at TT and FF, on both revisions of run release-1.0.1.

Shift mode
~~~~~~~~~~

In ``shift`` the clock arrives at every register as in ``func``, to 0.01 ps at all three corners,
and both modes' SDCs name the same pins. Sign-off also names the same register in both modes at each
corner. The worst hold read back is the same in both modes at every corner. Nothing in ``shift`` needs a
pin of its own.

FF arrivals in the hand-off session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off session read the SPEF once, without ``-corner``. With two corners defined, the FF nets then
keep the total capacitance that the SS pins give, so the FF arrivals that rank the registers come out
early. The same clock leaf net in the same session, with the SPEF read once and then once for each corner:

.. code-block:: text

   read once      -scene SS   Wire capacitance: 6.03-6.03  Total capacitance: 10.04-11.47
                  -scene FF   Wire capacitance: 5.09-5.11  Total capacitance: 10.04-11.47
   each corner    -scene FF   Wire capacitance: 6.03-6.03  Total capacitance: 10.99-12.39

The session saw a mean FF arrival of 171.39 ps for ``core_clk`` where an FF session alone, and the same
session with the SPEF read for each corner, both give 176.90 ps (base). For ``axi_clk`` it saw 158.03
against 162.67 ps. The register it chose is therefore 0.66 ps (base) and 0.55 ps (ECO) off the true FF
mean, although registers within 0.14 and 0.10 ps of the mean at both corners exist. TT took no part in
the choice. Rerun as written on copies, the session gave both revisions' ``func`` views byte for byte.

.. list-table:: Arrival at the reference pins (``func`` and ``shift``), midway between early and late, ps
   :header-rows: 1

   * - Reference pin (CLK)
     - Corner
     - In the view
     - Mean, measured
     - Difference
   * - base ``u_router_port/rtr_rdata[508]``
     - SS / TT / FF
     - 276.32 / 211.29 / 176.24
     - 276.36 / 211.29 / 176.90
     - -0.05 / 0.00 / -0.66
   * - ECO ``g_domain[2].u_domain/g_global_row[0].row_data[82]``
     - SS / TT / FF
     - 277.04 / 212.15 / 177.98
     - 277.19 / 211.94 / 177.43
     - -0.16 / +0.21 / +0.55
   * - both ``u_axi_slave/wdata_port[11]``
     - SS / TT / FF
     - 286.25 / 206.61 / 162.82
     - 286.37 / 206.55 / 162.67
     - -0.12 / +0.06 / +0.16
   * - base ``u_router_port/rtr_rdata[105]``, corrected
     - SS / TT / FF
     - 276.24 / 211.60 / 177.04
     - 276.36 / 211.29 / 176.90
     - -0.13 / +0.30 / +0.14
   * - ECO ``g_domain[3].u_domain/g_subarray[3].u_subarray/local_column_fail[1]``, corrected
     - SS / TT / FF
     - 277.09 / 212.06 / 177.35
     - 277.19 / 211.94 / 177.43
     - -0.10 / +0.13 / -0.08
   * - both ``u_axi_slave/wdata_port[5]``, corrected
     - SS / TT / FF
     - 286.49 / 206.55 / 162.53
     - 286.37 / 206.55 / 162.67
     - +0.12 / 0.00 / -0.13

The mean is taken over every register of the clock, as sign-off takes it (13,821 registers of
``core_clk`` in the base, 13,837 in the ECO, and 112 of ``axi_clk``). The ``axi_clk`` figures of the two
revisions differ by at most 0.01 ps, and the table gives the base's.

Fix
~~~

``flow/handoff_constraints.tcl`` now reads the SPEF once for each corner (``read_spef -corner``), as
``flow/eco_route.tcl`` already does. Rerun on copies, it writes SDCs that differ from the release views
only in the reference pins, which are the three corrected pins of the table. They sit within 0.14 ps of the
mean at SS and FF and within 0.30 ps at TT. The timing models are written in sessions of one corner, where
a SPEF read without ``-corner`` annotates that corner correctly, so ``flow/handoff_timing.tcl`` stays as it
is.

Read-back against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Worst hold, ``func``, ps (``shift`` gives the same)
   :header-rows: 1

   * - Revision, corner
     - Sign-off
     - Release view
     - Corrected view
   * - base SS / TT / FF
     - +15.88 / +8.08 / +2.51
     - +15.88 / +9.26 / +2.40
     - +15.88 / +8.93 / +2.68
   * - ECO SS / TT / FF
     - +15.83 / +7.72 / +1.98
     - +15.58 / +8.26 / +2.63
     - +15.83 / +9.33 / +2.86

With the corrected pins the ECO's SS read-back gives +15.83 ps, equal to sign-off, so the 15.6/15.8 ps
difference of the release record goes away. Its cause was the FF arrivals above, not the second corner
as such. Setup moves by at most 1.4 ps either way and stays far from its limit at TT and FF.

At TT and FF the worst hold of both revisions is a port path (``scan_in[3]`` to
``g_domain[1].u_domain/u_repair_registers/value[33]``), and its slack moves with the early arrival of the
reference register. The choice rests on the midpoint of early and late arrival, and registers at the same
midpoint differ in early arrival. At FF the ECO's registers within 0.7 ps of the mean midpoint reach the
clock early between 164.32 and 166.82 ps. Sign-off's register at each corner is one of them, so one SDC
for all three corners cannot reproduce sign-off's TT and FF port figures exactly. The corrected ECO view
reads 0.88 ps more hold at FF than sign-off (early arrival 165.95 ps at its register against 165.08 ps at
sign-off's) and 1.61 ps more at TT. The release view read between 0.11 ps less and 1.18 ps more. Sign-off's
figures remain the tile's.

What was run
~~~~~~~~~~~~

Every session ran in OpenROAD 26Q2 on 2 threads, on copies of the release run's ``6_final.odb`` of each
revision with the SPEF that ``make handoff`` extracted for it, at most two at a time.

- Per revision, mode and corner, one session with that corner's Liberty alone, first with the mode's SDC
  (which picks the pin as sign-off does) and then with the written view. The mode sessions gave sign-off's
  setup and hold at every corner (base setup +18.02, +232.94 and +333.10 ps at SS, TT and FF), and the
  release views gave the hand-off check's SS figures. Each session logged the arrival at every register
  clock pin and the worst slack from and to each port group.
- ``flow/handoff_constraints.tcl`` as released, and with the SPEF read for each corner, for ``func`` on
  both revisions, with the arrivals that each session saw at SS and FF. Then the edited script for both
  modes and revisions, and its SDCs read back at SS, TT and FF.

Not checked
~~~~~~~~~~~

- ``make handoff`` was not run again with the edit, and the views of release 1.0.1 are unchanged. The
  hand-off check reads the SDCs at SS only, so it cannot show a fault of this kind at TT or FF.
- The timing models carry no reference pin, because ``write_timing_model`` sets the port delays aside.
  Their minimum and maximum clock tree path figures were not compared with the tree.
- One SDC for each mode and corner, written in sessions of one corner, would give sign-off's register at
  every corner. It was not tried.
