Release 1.0.1
=============

Release 1.0.1 keeps both layouts of release 1.0 and changes how they are judged and built. The layout
stages, their scripts and their thread counts are those of release 1.0, so the base's ``6_final.def`` and
the ECO's wires should come out as in run release-1. Its release run has not been made yet. This record
holds the changes and the checks made on release-1's databases before it.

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
Shift mode, the TT and FF read-backs, and the FF arrivals behind the two-corner choice were not looked at.
