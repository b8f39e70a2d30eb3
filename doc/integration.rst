Lauenburg-BIRA tile integration notes
=====================================

The tile is a hard block that the accelerator places 2,048 times. Its die is a 1.6:1 rectangle with the long edge west, 146.502 x 233.010 um (34,136.4 um2) from release 1.1 on (151.285 x 240.760 um in release 1.0 and 1.0.1), fixed from the netlist at RTL freeze and the same in both revisions. The compute router abuts the west edge, and the host's AXI4-Lite interconnect, the clocks, the resets and scan reach the east edge. The north and south edges have no pins.

The ports and their protocols are given in the Lauenburg-BIRA tile interface, and the design behind them in the Lauenburg-BIRA tile specification.

Edges and pins
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Placement
   * - west
     - router request and response
     - 1,036
     - in the order of the tile interface, section West pin order, on M4, spread over the core height on the 48 nm tracks, at least 0.168 um apart
   * - east
     - ``clk``, ``rst_n``, ``aclk``, ``aresetn``
     - 4
     - mid-height, ``clk`` beside ``aclk``
   * - east
     - AXI4-Lite slave
     - 106
     - beside the clocks
   * - east
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - outside the AXI group

- The router must abut the west edge with its pins in the same order. Byte lanes alternate read and write from lane 0 at the south, with the handshake and address group at mid-edge.
- All router and AXI ports are registered inside the tile next to their pins. The tile is timed with 470 ps input and output delay on the router ports and 1,100 ps on the AXI ports, both counted from the mean clock arrival at the port registers. The router may use up to 470 ps of each cycle on its side of each router path, with a driver no weaker than ``BUFx4_ASAP7_75t_R`` and a load of at most 4 fF per pin. The AXI side assumes ``BUFx2_ASAP7_75t_R`` and 8 fF.
- Signals inside the tile use M1 to M7, and M8 and M9 carry its power mesh. No chip-level wiring is planned across the tile.

Clocks
------

- ``clk`` is the core clock (``core_clk``, 850 MHz, 1,176 ps). ``aclk`` is the AXI clock (``axi_clk``, 425 MHz), made by dividing ``clk`` by two outside the tile.
- The two must arrive at the tile's pins with their rising edges aligned. The tile has no synchronizers and times all paths between the clocks as synchronous, with a window of 1,176 ps and the same 35 ps setup and 8 ps hold uncertainty as the core. An offset between the edges at the pins adds to those uncertainties, and an offset larger than the hold uncertainty needs the tile retimed with it.
- In scan shift both clocks run at 100 MHz.
- Both clock trees start from one point in the east strip. The ``aclk`` pin drives a chain of three
  BUFx2 and three HB4xp67 delay cells ahead of its 112 flops, so that both clocks reach their registers
  at the same mean insertion delay. In the base tile of release 1.0 (run release-1) the mean arrival at the
  registers is 276 ps for ``clk`` and 286 ps for ``aclk`` at SS, 211 and 207 ps at TT, and 177 and
  163 ps at FF. The chain scales less than the core tree between corners, which is why ``aclk`` arrives
  14 ps ahead at FF. In release 1.1's base tile (run signoff-1.1) the chain is one BUFx2 and three
  HB4xp67, and the mean arrivals are 279 and 289 ps at SS, 213 and 208 ps at TT, and 177 and 162 ps at FF.
  The chip's clock tree sees two BUFx12 inputs at ``clk`` and one BUFx2 input at ``aclk``, and must
  deliver the two edges aligned at the pins.

Resets and start-up
-------------------

- ``rst_n`` is synchronous to ``clk`` and ``aresetn`` to ``aclk``, both active low, and each must be held low for at least two ``aclk`` cycles. ``rst_n`` clears the core, including the repair registers. ``aresetn`` clears only the AXI interface and keeps the repair and a running test. The tile interface, section Resets, gives the outcome at the ports.
- After power-on the host either tests the tile or reloads a repair from fuses:

  1. Release both resets.
  2. To test, write CTRL with START = 1 and read STATUS until DONE is 1. STATUS.TILE_REPAIRABLE and the repair registers then give the result to record in fuses. A clean tile takes about 2,600 ``clk`` cycles, and the measured count is in runs/.
  3. To reload, write CTRL with PORT_CLOSE = 1, read STATUS until PORT_CLOSED is 1, write the repair registers, and write CTRL with PORT_CLOSE = 0.
  4. Write each line before it is read, because a test, a reload and ``rst_n`` leave the contents undefined.

- The router sends no requests until step 2 or 3 has finished, because until then the port is open without a repair.
- The router port is closed (``rtr_req_ready`` low) during a test and while PORT_CLOSE is 1.

Power
-----

- The tile has one always-on domain with the supply nets VDD and VSS. It takes its supply on M9 from the accelerator's bumps.
- We assume bump landings on a 50 um pitch for each rail with a 16 um pad footprint, landing on the tile's M9 straps. From release 1.1 the M9 straps of each rail repeat every 8 um, so each landing meets two straps of its rail, and the drop is signed off at the alignment of the bump grid that leaves each rail the fewest landings (8), so it holds wherever the grid falls on the tile. A different bump pitch or footprint needs the tile's drop analysed again with those feed points.
- The tile draws about 85 mW at TT (0.7 V), about 121 mA per rail, of which about 64 mW is the 17 macros with 1.5 mW added to each. This rests on the macros' typical-only model and on the cell estimate, so it is an estimate. The measured power on the sustained workload is in runs/.
- The static drop inside the tile is at most 3% per rail (21 mV at 0.7 V), counted from the M9 landing points to the cells and macro pins. Drops add across levels, so the drop in the package, the bumps and any chip-level grid above the tile's M9 must fit the chip's share of its budget.

Scan
----

- 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, shifted at 100 MHz with ``scan_en`` high. One chain holds only the ``aclk`` flops of the AXI slave, and the others hold core flops stitched by location.
- The macros are disabled while ``scan_en`` is high. In functional operation ``scan_en`` must be 0.
- Chain lengths come from the scan insertion of each revision and are recorded in runs/.

Hand-off views
--------------

``make signoff RELEASE=1`` writes and reads back the views of both revisions, beside the ECO revision's sign-off run. ``make handoff`` writes the views of one routed revision into ``build/handoff/REVISION/`` from its ``6_final.odb`` and ``6_final.gds``, so the revision must have been routed and finished first. The base revision ``bira_tile`` is the default, and ``make eco-handoff`` writes the ECO revision's into ``build/handoff/bira_tile_eco/``. None of the views is committed. Every file is named after the cell ``bira_tile``, which both revisions keep.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Made by
   * - ``bira_tile.gds``
     - the routed tile with the kit's standard cells and macros merged in
     - a copy of the flow's ``6_final.gds``
   * - ``bira_tile.lef``
     - an abstract with the signal pins on M4, the VDD and VSS pins on the M9 straps, and obstructions over the whole tile on M1 to M9
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``bira_tile_SS.lib``, ``bira_tile_TT.lib``, ``bira_tile_FF.lib``
     - a timing model at each sign-off corner in functional mode, in ps and fF
     - ``write_timing_model``, one OpenROAD session for each corner, with that corner's Liberty and the SPEF below
   * - ``bira_tile.v``
     - the final netlist with the scan chains stitched, without fillers, decaps and taps
     - ``write_verilog``
   * - ``bira_tile_power.v``
     - the same netlist with every physical cell and the VDD and VSS connections, for LVS at the chip
     - ``write_verilog -include_pwr_gnd``
   * - ``bira_tile.spef``
     - the parasitics of the routed tile, for every corner
     - ``extract_parasitics`` with the platform's ``rcx_patterns.rules``
   * - ``bira_tile_func.sdc``, ``bira_tile_shift.sdc``
     - the constraints by mode as used for sign-off, in ps and fF
     - ``write_sdc`` after the mode's SDC is read on the routed tile

We write the views with the following settings:

- The clocks are propagated through the routed tree, so every arc of a timing model counts from the clock pin and includes the tile's own insertion delay. The models carry the minimum and maximum clock tree path of ``clk`` and ``aclk``, and the chip's tree must balance against them.
- Each model is written in its own session, because with several corners loaded ``write_timing_model`` can give the fast model the slow corner's clock-to-output delay, which would hide hold misses at the chip.
- The models are written from ``constraints/bira_tile_views.sdc``, which is the functional mode without the port drivers. ``write_timing_model`` counts the clock port's driving cell into every arc, and the chip's own driver would then be counted twice. The tool also sets the port delays, loads and derates aside while it builds a model, so the models contain no OCV derate and the chip applies its own.
- ASAP7 has one set of extraction rules, so one SPEF serves SS, TT and FF. It is read for each corner (``read_spef -corner``).
- The SDCs are read after the clock tree, as the flow does from clock tree synthesis on. Each port budget then counts from the register nearest the mean clock arrival at SS and FF, which the SDC names with ``-reference_pin``. The written files keep the port drivers, loads, derates and case analysis, and they need no other file of this project. The SRAM derates name the Liberty cells ``fakeram7_256x32`` and ``fakeram7_256x34`` in libraries of the same names.
- The SRAM figures in every timing view rest on the macros' typical-only model and are estimates.

The target fails when a view is missing or empty. It then checks each view once, in fresh sessions, and fails on any finding:

- The three models read back, and the clock-to-output delay of ``rtr_rdata[0]`` and ``axi_rdata[0]`` falls from SS to TT to FF and stays below the core period.
- ``bira_tile.v`` links with the kit's LEF and SS Liberty. The abstract reads back with exactly the netlist's ports as signal pins, VDD and VSS, and obstructions.
- The SPEF reads back, and every driver with a load is annotated. The drivers without one are the outputs of the clock tree's dummy loads and the unread AXI inputs.
- Each SDC reads on the netlist without a warning, and the worst SS slack it gives is printed for comparison with sign-off.
- ``bira_tile_power.v`` links, and every cell other than an SRAM has its supply pins on VDD and VSS. The SRAMs' Liberty has no supply pins, so only their two supply connections each are counted in the file.

The logs of every session are kept in ``build/handoff/REVISION/logs/``.

Revisions
---------

Release 1.0 (commit ec3842a) ships both revisions, each with its routed database, GDS and the views above. The release run, release-1, built both from a clean checkout by ``make signoff RELEASE=1``. Both give SIGNOFF PASS at the release bars (30 checks passed for ``bira_tile``, 29 for ``bira_tile_eco``), and the views of both were written and read back. The figures in this section are from release-1.

Release 1.0.1 (commit c8017dc) ships the same two layouts: its release run, release-1.0.1, built both again from a clean checkout by ``make signoff RELEASE=1``, and both revisions' ``6_final.def`` are byte for byte release-1's. Both give SIGNOFF PASS at the release bars with the same counts, and every hand-off view was written and read back with release-1's figures (``runs/release_1_0_1.rst``). It changes how the ECO is judged (its frozen comparison names each removed cell) and how both are built, not what is handed off.

Release 1.1 is in preparation and not released. It changes the footprint and nothing else that the integrator sees: the die becomes 146.502 x 233.010 um (34,136.4 um2), and with it the pin positions along the same edges in the same order (west pins at least 0.168 um apart), the M9 straps (every 8 um per rail) and the clock insertion given above. Ports, protocols, registers, reset values, the REVISION values, the port budgets, the clock and power assumptions and the list of views stay as in release 1.0.1. Its base tile is signed off at the record bars (run signoff-1.1) and its views were written and read back (``rtr_rdata[0]`` clock-to-output 433.4 / 331.1 / 274.7 ps at SS / TT / FF, against 359.8 / 274.8 / 227.7 ps in release 1.0.1, within the same port budget); its ECO revision is not yet signed off. Until release 1.1 is made, place release 1.0.1.

Use the base revision ``bira_tile`` until the ECO's must-repair rule is approved against first-silicon fail maps, because the rule changes which tiles test as repairable. The ECO revision ``bira_tile_eco`` is ready to replace it: footprint, pins, macros, clock tree and power grid are the same in both, so either GDS can be placed without touching the chip's floorplan. Its timing margins are thinner than the base's: setup +0.2 ps at SS against +18.0 ps, and hold +2.0 ps at FF against +2.5 ps (sign-off, ``func``).

.. list-table::
   :header-rows: 1

   * - Level
     - REVISION register
     - Must-repair row rule
   * - ``bira_tile``
     - 0x0001_0000
     - more than 10 fails (2 local and 8 global columns)
   * - ``bira_tile_eco``
     - 0x0001_0001
     - more than 2 plus the domain's global columns still free

The two revisions report alike for every fail map in which no subarray has more than two must-repair columns, because only a third or later must-repair column in a subarray lowers the free count. Beyond that the ECO revision flags a row as must-repair at fewer fails, so its STATUS.TILE_REPAIRABLE and repair registers can differ from the base revision's for the same fail map. Software tells the two apart by the REVISION register. Every other register, field and reset value is the same in both.

The ECO revision is made from the base routed database with at most 300 cells added or moved: 282 cells added (16 flops of the free-column counts and 4 scan-enable buffers among them) and none moved, and only the nets that the patch touches and the base nets whose wire crosses a new cell routed again (1,305 nets). Its scan chains hold the 16 new flops, so chain lengths differ from the base's. ``make signoff RELEASE=1`` writes the views of both revisions, into ``build/handoff/bira_tile`` and ``build/handoff/bira_tile_eco``, and ``make eco-handoff`` writes the ECO's alone.
