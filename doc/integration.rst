Lauenburg-BIRA tile integration notes
=====================================

The tile is a hard block that the accelerator places 2,048 times. Its die is a 1.6:1 rectangle with the long edge west, estimated at about 137 x 219 um. The die is computed from the first synthesis, and the measured size is recorded in runs/. The compute router abuts the west edge, and the host's AXI4-Lite interconnect, the clocks, the resets and scan reach the east edge. The north and south edges have no pins.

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
     - in the order of the tile interface, section West pin order, on M4, 0.192 um apart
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
- Both clock trees start from one point in the east strip. The ``aclk`` pin drives a chain of four
  HB4xp67 delay cells and one BUFx2 ahead of its 112 flops, so that both clocks reach their registers at
  the same mean insertion delay, about 366 ps at SS after the tree (run cts-balanced). The chain scales
  less than the core tree between corners, and ``aclk`` arrives about 24 ps ahead at FF. The chip's
  clock tree sees one BUFx24 input at ``clk`` and one HB4xp67 input at ``aclk``, and must deliver the
  two edges aligned at the pins. Latency and skew of the routed tile are in the sign-off records in
  runs/.

Resets and start-up
-------------------

- ``rst_n`` is synchronous to ``clk`` and ``aresetn`` to ``aclk``, both active low, and each must be held low for at least two ``aclk`` cycles. ``rst_n`` clears the core, including the repair registers. ``aresetn`` clears only the AXI interface and keeps the repair and a running test. The tile interface, section Resets, gives the outcome at the ports.
- After power-on the host either tests the tile or reloads a repair from fuses:

  1. Release both resets.
  2. To test, write CTRL with START = 1 and read STATUS until DONE is 1. STATUS.TILE_REPAIRABLE and the repair registers then give the result to record in fuses. A clean tile takes about 2,600 ``clk`` cycles, and the measured count is in runs/.
  3. To reload, write CTRL with PORT_CLOSE = 1, read STATUS until PORT_CLOSED is 1, write the repair registers, and write CTRL with PORT_CLOSE = 0.
  4. Write each line before it is read, because a test, a reload and ``rst_n`` leave the contents undefined.

- The router port is closed (``rtr_req_ready`` low) during a test and while PORT_CLOSE is 1.

Power
-----

- The tile has one always-on domain with the supply nets VDD and VSS. It takes its supply on M9 from the accelerator's bumps.
- We assume bump landings on a 50 um pitch for each rail with a 16 um pad footprint, landing on the tile's M9 straps. The straps of each rail repeat at less than the footprint, so each landing meets a strap of its rail. A different bump pitch or footprint needs the tile's drop analysed again with those feed points.
- The tile draws about 85 mW at TT (0.7 V), about 121 mA per rail, of which about 64 mW is the 17 macros with 1.5 mW added to each. This rests on the macros' typical-only model and on the cell estimate, so it is an estimate. The measured power on the sustained workload is in runs/.
- The static drop inside the tile is at most 3% per rail (21 mV at 0.7 V), counted from the M9 landing points to the cells and macro pins. Drops add across levels, so the drop in the package, the bumps and any chip-level grid above the tile's M9 must fit the chip's share of its budget.

Scan
----

- 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, shifted at 100 MHz with ``scan_en`` high. One chain holds only the ``aclk`` flops of the AXI slave, and the others hold core flops stitched by location.
- The macros are disabled while ``scan_en`` is high. In functional operation ``scan_en`` must be 0.
- Chain lengths come from the scan insertion of each revision and are recorded in runs/.

Hand-off views
--------------

The Makefile builds the following views for each revision from a clean checkout. None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed tile with the kit's standard cells and macros merged in
   * - LEF
     - an abstract of the routed tile with its pins, obstructions and the VDD and VSS pins on M9
   * - Liberty
     - a timing model of the routed tile at each sign-off corner in functional mode, whose macro figures rest on the typical-only model and are estimates
   * - netlist
     - the final Verilog netlist with the scan chains stitched
   * - SPEF
     - the parasitics extracted from the routed tile
   * - SDC
     - the constraints by mode (``func`` and ``shift``), as used for sign-off

Revisions
---------

Both revisions ship, each with its routed database, GDS and the views above, and each with a sign-off record.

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

The ECO revision is made from the base routed database with at most 300 cells added or moved. Footprint, pins, macros, clock tree and power grid are the same in both, so either GDS can be placed without touching the chip's floorplan. The base revision is used until the ECO's rule is approved against first-silicon fail maps, because the rule changes which tiles test as repairable.
