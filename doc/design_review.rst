Design review
=============

The tile's architecture was worked through case by case before design work, against area and pin counts, timing budgets across boundaries and corners, clocking, the power grid and the design's hazards. Rows 1 to 13 are the findings of that review. Rows 14 to 18 come from a second reading of the same architecture. Each fix is now part of the Lauenburg-BIRA tile specification or the Lauenburg-BIRA tile interface. Rows 19 to 26 come from a review of the first routed tile (run route-2) and of its tests, and their fixes are in the flow and the testbench. Rows 30 to 42 come from a review of release 1.1's plan (outline, channel and column widths, west pin pitch, the grid's feed points and drop, the ECO's space and the clock gates' enables) against the requirements, made before its layout. The review read the plan and placed database of the first 1.1 freeze; a detailed route of that plan was running meanwhile and was stopped, and layout started again from the corrected freeze.

The runs named in the last column exist and pass, except the ECO sign-off run and the whole sign-off run in both modes, which come with the ECO and the routed tile and are the planned cover of their rows. For rows 30 to 42, runs layout-1.1 and signoff-1.1 (the 1.1 base tile's layout and its sign-off run at the record bars) exist and pass; run eco-1.1 exists and misses setup, and the 1.1 ECO revision's sign-off run has not been made, so the rows that name it are not yet covered (``runs/layout_1_1.rst``).

The main testbench cannot plant faults in spare-row flops, because they are flops and not macro cells. The probe bench forces stuck bits onto them, and its spare_rows run holds the spare-row fault case of row 3 on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - March C- reads each cell five times, so a stuck-at-1 cell fails three reads, and with line compares alone 12 isolated cells filled 24 dependents while two cells in one column counted six fails and made it a false must-repair column.
     - serious
     - Each fail is matched exactly against leading and dependent entries, and repeats and fails on must-repair lines are dropped without counting.
     - * bench: faults, case single_cells
       * proof: scripts/prove_store.sh
   * - 2
     - A single fail on row 7 of subarray 0 became a leading entry, a 32-fail wordline on row 7 of subarray 1 joined it as dependents, and either the dependents overflowed or the shared count committed subarray 0's local row.
     - serious
     - Lines are per subarray, and leading entries on one row in different subarrays carry the global-sparse flag from a row-only compare.
     - bench: faults, case wordline_beside_single
   * - 3
     - A one-word spare row swept over 256 addresses reads back the previous address's write, so all spare rows failed on all tiles.
     - serious
     - Spare rows take part at sweep address 0 only, which gives each a full March C-.
     - * bench: clean (no bad spare reported)
       * probe bench: spare_rows, cases spare_rows and spare_rows_every (faulty spare rows marked bad and left unused)
   * - 4
     - Per-entry threshold flags needed 96 four-bit compares (about 770 cells) after the ECO, far over the 300-cell cap, and missed a row already at 10 fails when the free count fell from 8 to 7.
     - serious
     - One limit compare per domain on the gathered total, with no per-entry state that depends on the limit. The ECO count saturates at 0, drops when a subarray already has two must-repair columns, applies at the row's next fail, and ignores bad global columns. ECO cells are counted on the restructured netlist.
     - * ECO sign-off run (bench on the patched RTL, equivalence, frozen)
       * cell count of the ECO synthesis
   * - 5
     - With toggle handshakes, ``aresetn`` during a test reset the AXI toggle so that the core replayed a stale command, and ``rst_n`` alone left the toggle set so that the core replayed the last command after reset.
     - serious
     - Each side clears its own handshake state on either reset, each reset reaches the other side as a level, both resets are held for two ``aclk`` cycles, and a reset acts from the first edge that samples it.
     - bench: resets
   * - 6
     - Holding ``scan_en`` at 0 in func and at 1 in shift broke the rule against an inserted enable with one value in all modes, and with the ICG test enable held at 1 OpenSTA timed no edge through the gates, which left about 8,000 gated flops untimed in shift.
     - serious
     - func holds ``scan_en`` at 0, and shift leaves it free and times it on the 100 MHz clocks, with hold repaired in the flow.
     - signoff run, both modes
   * - 7
     - The space kept for the ECO sits beside the global spare rows, whose gates are closed during insertions, so a new count flop on their leaf would lose its decrements and its reset and fail equivalence.
     - serious
     - New flops hang on a leaf of the fail store's own clock gate, which opens for a test start and each insertion, and the ECO configuration lists them as frozen-table exceptions with that reason.
     - ECO sign-off run (equivalence, frozen)
   * - 8
     - With 1.5 mW added to each macro's Liberty power of about 2.3 mW, the tile draws about 83 mW at TT, and one feed point per bump at a 50 um pitch gives about 5.8% drop.
     - serious
     - Grid sized for about 85 mW, with a denser M8/M9 mesh over the macro columns and feed points on the M9 straps under each 16 um footprint, checked with ``analyze_power_grid`` at the floorplan.
     - * signoff run (ir)
       * grid analysis at the floorplan
   * - 9
     - At 123 x 196 um a 14 um tap rule forced the height to 210 um, the middle column held about 1,320 um2 against about 1,900 um2 needed, and the die estimate left out the flop area.
     - serious
     - The die is computed from the synthesized area, and the middle column and the channels are sized by content (47 um and 15 um in run place-d16). ASAP7 tap insertion puts a tap at both row ends, so the 14 um rule does not apply.
     - * first floorplan
       * signoff run --early
   * - 10
     - A read accepted just before ready fell was remapped with the old repair registers and steered with new ones when a repair write landed within four cycles, and a test start met reads in flight on the single-port macros.
     - minor
     - Closed means ready low and T0 to T4 empty, shown in STATUS.PORT_CLOSED, and repair writes and a test start wait for it.
     - bench: reload
   * - 11
     - A wordline fault fails macro columns 32 and 33 and marked both local spare columns bad although the row goes to a spare row, and in the global macro it retired all 32 global columns.
     - minor
     - A spare column records its first failing row, turns bad only at a second row, and is used only where that row is repaired by a spare row. The loss for a wordline in the global macro is accepted.
     - bench: faults, case wordline_spare_columns
   * - 12
     - A loaded LVT gate costs about 40 ps at SS, so the 985 ps loop budget holds about 24 levels and not 35 to 40.
     - minor
     - The budget is restated as about 24 levels and the level count is checked at the first synthesis.
     - signoff run (setup at SS, func)
   * - 13
     - A dependent entry costs about 310 cells over four domains and the fail queues and scan-shift hold buffers were undercounted, so the tile would place about 56,000 cells at 24 dependents.
     - minor
     - The estimate is raised to about 56,000 and ``DEPENDENT_ENTRIES`` is set at the first synthesis to come nearest 52,000 placed cells.
     - * first synthesis cell count
       * signoff run (size)
   * - 14
     - Stuck-at-1 cells at (row, column) (1,1), (2,2), (3,3), (4,4) and (1,9) to (4,9) of one subarray make each row's first fail a leading entry and each column 9 fail its dependent, so column 9 reaches four fails with no entry holding its count and does not turn must-repair.
     - serious
     - A fail on a line without an owner counts the stored dependents on that line, and a line that passes its limit that way gets a line entry with the must-repair flag.
     - * bench: faults, case dependent_column
       * proof: scripts/prove_store.sh
   * - 15
     - With ``rst_n`` alone falling, a manager that completes AW and W at the first reset edge, where the registered readies are still high, waits forever for a B that the cleared slave does not send, and the router can likewise see a request accepted there.
     - serious
     - A handshake at the first reset edge counts as accepted. AXI transfers accepted at or before it complete with SLVERR, and a router request accepted there is dropped with no write and no response.
     - bench: resets
   * - 16
     - After the ECO, a row stored with eight fails exceeds a limit lowered to 7 by three global columns taken for bitlines, but all later fails on it are repeats, and a compare skipped for repeats does not flag it.
     - serious (ECO revision)
     - The limit compare also runs on repeated fails, without incrementing, which changes no base result and keeps the ECO a change of one constant into the count.
     - * proof: scripts/prove_store.sh
       * ECO sign-off run
   * - 17
     - Row 10 must-repair in all four subarrays took all four local rows in entry order, so rows 20, 21 and 22 in subarrays 0, 1 and 2 found one global row too few and a repairable domain was reported unrepairable.
     - serious
     - A row that is must-repair in two or more subarrays takes a global row first, and assigning a global row releases any local row holding the same address.
     - bench: faults, case multi_subarray_row
   * - 18
     - The port counts as closed during a test, so a fuse-reload write to a local row that the analyzer had already loaded was accepted with OKAY and left the faulty row unrepaired on a tile reported repairable.
     - serious
     - A repair-register write returns SLVERR and changes nothing while BUSY is 1, from the core taking START until DONE, as well as while the port is not closed.
     - bench: review
   * - 19
     - Two gated global-row trees of domain 1 had leaf buffers at the tree builder's branch points, up to 53 um from registers spread over four subarrays, so 13 clock pins read up to 76.6 ps of slew at TT against the kit's 60 ps.
     - sign-off failure
     - Registers farther than 30 um from their leaf buffer get a buffer of their own at their centre, driven from the leaf's input (60 added and 6 moved).
     - run route-3: sign-off clocks
   * - 20
     - 32 data pins passed the 320 ps slew limit at SS once extracted, behind weak drivers on nets of 64 to 114 um, where global routing had estimated 200 to 309 ps (up to 1.65 times less).
     - sign-off failure
     - Slew repair at global route aims 40% under the limit.
     - run route-3: sign-off electrical
   * - 21
     - Setup at SS was met by 2.2 ps at global route and missed by 10.6 ps after extraction, on the analyzer's select fan-out (26 cells, a 48-load buffer).
     - sign-off failure
     - Setup repair at global route keeps 25 ps in hand, and the threshold-voltage ECO on the routed tile stays the last step.
     - run route-3: sign-off slack
   * - 22
     - Hold was +2.4 ps at FF on scan paths into subarray spare-row flops.
     - minor
     - None needed. Hold repair keeps 10 ps in hand after the tree and at global route, and every mode and corner must stay at 0 or better.
     - run route-3: sign-off slack
   * - 23
     - The fail store's clock gate with its clock input inverted survived the mutant check, because it only shifts the store's updates by half a cycle.
     - moderate
     - A clock gate probe in the probe bench fails when a gated clock rises while the core clock is low, and a mirror store on the ungated clock is compared before every rising edge.
     - sign-off mutants (30 of 30)
   * - 24
     - Faults in spare-row flops could not be planted, so a bad spare row was never shown to be marked bad and skipped.
     - moderate
     - The probe bench forces stuck bits onto local and global spare-row flops.
     - probe bench: spare_rows, cases spare_rows and spare_rows_every
   * - 25
     - The global-sparse flag on line entries and 'not covered' in the analyzer's step 3 each had two readings in the specification.
     - moderate
     - Both are settled in the specification as the RTL and model have them. The two design weaknesses this showed are listed in the README.
     - bench: faults, cases global_sparse_line_entry and global_sparse_covered
   * - 26
     - TEST_CYCLES saturation and the ANALYZING status were never exercised.
     - minor
     - The faults run requires a STATUS poll that sees ANALYZING. Saturation cannot be reached from the ports in any test (at most about 200,000 cycles), so the probe bench presets the count.
     - bench: faults; probe bench: test_cycles
   * - 27
     - The floorplan's dead-logic sweep removed the stores' must-repair column counts, which the base revision leaves unread, so the ECO had to copy 212 cells back and added 447 against the 300 allowed.
     - major
     - The floorplan holds the 32 count flops through the sweep, and the outline is fixed at the frozen netlist's, so that the kept cells cannot move it.
     - runs/eco_layout.rst, cell count; run route-4
   * - 28
     - A leaf buffer that took two neighbouring SRAM clock pins read 85.7 ps of clock slew at SS on its registers at global route.
     - moderate
     - Each SRAM clock pin takes a leaf buffer of its own.
     - run route-4: global route reading
   * - 29
     - The ECO's compare of the row total with 2 plus the free count followed the total's adder and failed setup at SS by 302 ps once placed, against the base tile's 20 to 30 ps of slack on the loop.
     - major
     - The ECO's store compares the base count beside its increment, each store takes the patch of the ECO netlist that adds the fewest levels within 290 cells, and the layout stage sizes the new cells and swaps base cells on failing paths to SLVT twins (-2.7 ps on placement parasitics).
     - store proof on the patched pair; ECO bench; runs/eco_layout.rst, trials A to E
   * - 30
     - Sign-off fed the grid at the centred bump alignment only, but the tile repeats across the array at its own pitch, so every alignment of the 50 um bump grid occurs. At the alignment that leaves a rail the fewest landings (8 bumps), with M9 repeating each rail every 10 um, the floorplan grid check read over the 3% limit.
     - serious
     - M9 repeats each rail every 8 um, so a 16 um footprint lands on two straps of its rail, and ``flow/bump_sources.tcl`` feeds sign-off at the alignment, in 1 um steps, with the fewest feed points for each rail (8 bumps, 144 points a rail on the 1.1 die).
     - * grid analysis at the floorplan (``make power-grid``), layout-1.1
       * signoff run (ir), signoff-1.1
   * - 31
     - The ECO patch for domain 3's store failed its equivalence proof on the 1.1 netlist from every donor store (10, 10, 26 and 10 points unproven from domains 0 to 3).
     - serious
     - ``scripts/eco_patch.py`` proves each chosen patch. When a proof fails, a SAT miter of the two netlists with every register exposed gives a state and input on which they differ, the patch is computed again with that counterexample among the vectors, and it is proved again (at most six counterexamples per donor). Only then is the donor left out. In run eco-1.1 domain 3's patch from domain 2 failed with 26 points unproven, and with one counterexample gave 49 cells that were proved.
     - * ``make eco-patch eco-prove``, run eco-1.1 (all five patches proved)
       * the 1.1 ECO revision's sign-off run (equivalence), not yet made
   * - 32
     - The first 1.1 freeze freed every fractional drive but xp33, which left the xp25 and xp2 cells free, weaker than the xp33 that the list meant to bar.
     - moderate
     - xp25 and xp2 are barred with xp33, and the outline is computed again from that netlist (146.502 x 233.010 um).
     - run area-xp-final
   * - 33
     - The clock gates' enables are timed on ideal clocks at placement, and the tree brings each gate's clock in earlier than its registers', so an enable loses 133 to 273 ps after the tree; the store and global-row gates keep an estimated 36 to 68 ps.
     - moderate
     - None in the plan. Setup repair after the tree includes the gates' enable pins, and the reading after the tree decides.
     - * post-tree setup reading, layout-1.1
       * signoff run (setup), signoff-1.1
   * - 34
     - The stores placed at about 57 to 58% density, and the middle column gets 75% of the width that its content needs at 60%, so the ECO's space beside each store gate is 38 to 46 um2.
     - moderate
     - None in the floorplan: the outline follows from 50% starting utilization and 1.6:1, and the middle column takes all the width that the die lost. The ECO's layout decides whether the space serves (at most 300 cells added or moved, none of the base moved).
     - ECO layout, run eco-1.1: 287 cells added and none moved, but setup misses by 65.4 ps on placement parasitics (open)
   * - 35
     - 357 pins read more than 200 ps of slew at placement.
     - moderate
     - None in the plan: slew repair at global route aims 40% under the limit, as in 1.0.1 (row 20).
     - signoff run (electrical), signoff-1.1
   * - 36
     - The analyzer group lost its placed margin against 1.0.1 (+24.3 to -32.2 ps), on an AOI21xp5 driving 11.1 fF with 273 ps of slew.
     - minor
     - None in the plan: the placed figure is within 5% of the period, and setup repair after the tree works on it.
     - post-tree setup reading, layout-1.1
   * - 37
     - The channels would need about 18 um at 60% density but stay at their 15 um cap.
     - minor
     - Accepted as in 1.0.1, where the channels at the same cap routed without overflow. Global route on the 1.1 plan decides.
     - global route overflow, layout-1.1
   * - 38
     - The east strip is about 30% full.
     - minor
     - None: its width is the floor beside the global macro's channel, not set by its content.
     - none needed
   * - 39
     - The specification stated the router pins 0.192 um apart; on the 1.1 west edge two pins stand at least 0.168 um apart after rounding to the 48 nm tracks.
     - minor
     - The specification and the integration notes state the 0.168 um.
     - ``make check-floorplan``, layout-1.1
   * - 40
     - 416 port registers were placed outside the west strip.
     - minor
     - None in the plan: port timing is budgeted from the port registers' mean arrival and their spread, which sign-off checks.
     - signoff run (clocks), signoff-1.1
   * - 41
     - The grid builder warned of 10 missing vias, in band 0 at a macro halo on VSS M6.
     - minor
     - None in the plan; the drop and the deck's rules on the grid are signed off.
     - signoff run (ir, drc), signoff-1.1
   * - 42
     - The outline was checked against the manufacturing grid, the rows and the 1.6:1 ratio.
     - none (no failing case)
     - None needed.
     - ``scripts/outline.tcl``; signoff run (size), signoff-1.1
