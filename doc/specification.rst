Lauenburg-BIRA tile specification
=================================

The tile is a 16 KB line memory for the accelerator's compute router. It holds 256 lines of 512 bits, reads or writes one whole line in each cycle, and repairs its faults. After power-on a march test finds the faulty cells, a fail store in each domain classifies them, and one analyzer assigns spare rows and spare columns. The result stays in repair registers, which steer later accesses around the faults. The host starts the test, reads the result and reloads a repair from fuses over AXI4-Lite.

We build the tile as one flat block, ``bira_tile``, in ASAP7 at 850 MHz (SS, 0.63 V, 100 C), with about 52,000 placed standard cells and 17 SRAM macros. A flat block keeps the insertion loops, the 1,036 router pins and the macros under one placer and one timer, and there are no budgets between levels. A second revision of the same layout, ``bira_tile_eco``, carries the must-repair change described under ECO. Both revisions ship.

The ports, the register map and the protocols are specified in the Lauenburg-BIRA tile interface. Shared sizes and types are in the package ``bira_pkg``.

Memory organisation
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Placed
     - Width
   * - Subarray macro ``fakeram7_256x34``
     - 16
     - subarray s = 0..15 in domain d = s/4
     - 32 data columns and 2 local spare columns (macro columns 32 and 33)
   * - Global column macro ``fakeram7_256x32``
     - 1
     - columns 8d..8d+7 belong to domain d
     - 32
   * - Local spare row
     - 1 per subarray (16)
     - flops
     - 32 data bits
   * - Global spare row
     - 2 per domain (8)
     - flops
     - 128 bits, one 32-bit slice for each subarray of the domain

- Line address a (8 bits) selects row a in all subarrays. Subarray s holds line bits 32s..32s+31, which are router byte lanes 4s..4s+3, so domain d owns line bits 128d..128d+127 and lanes 16d..16d+15.
- A row line is (subarray, row) and a column line is (subarray, column). Lines do not span subarrays.
- A local spare row or local spare column serves only its subarray. A global spare row replaces row r in all four subarrays of its domain. A global spare column replaces one column of any one subarray of its domain, for all 256 rows.
- Column steering replaces a column and does not shift the others. Each of the 32 data bits of a subarray reads its macro column, one of the two local spare columns or one of the domain's eight global columns.
- A row repaired by a spare row is read from the flop row instead of the macro row, and a write reaches both.
- Fails in data columns enter the fail stores. Fails in spares are kept beside the spares (see Spare status).

Access path
-----------

The tile accepts one request at each rising edge of ``clk`` at which ``rtr_req_valid`` and ``rtr_req_ready`` are both high. Reads and writes mix freely. A request accepted at edge T0 passes the stages below, and a read returns its line with ``rtr_rsp_valid`` driven from edge T5.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered at that edge
     - Placed
   * - T0
     - request registers (valid, write, address, 512 write bits)
     - west strip
   * - T1
     - per-domain copies of valid, write and address, the domain's 128 write bits, row-remap hits (address against the local and global spare-row registers)
     - domain band
   * - T2
     - macros sample address, write and write data (through the spare-column write multiplexers), spare-row flops are written
     - macro channels
   * - T3
     - raw capture of 34 macro bits per subarray, the domain's 8 global-column bits, the selected spare-row data and the remap select
     - beside each macro
   * - T4
     - column steering and row-remap select (the domain's 128 read bits and response valid)
     - channel
   * - T5
     - ``rtr_rdata`` and ``rtr_rsp_valid``
     - west strip

- A write reaches the macros and spare-row flops at T2, so a read accepted in the next cycle sees the new data. No bypass is needed.
- ``rtr_req_ready`` is low while ``rst_n`` is low, while a test or analysis is pending or running, and while the host has set CTRL.PORT_CLOSE. Its flop takes ``rst_n & port_open`` at each edge.
- When the port counts as closed is given in the tile interface, section Closing the port. STATUS.PORT_CLOSED shows it. A test start closes the port and waits for it to be closed before the march touches the macros.
- Repair registers change only while the port is closed and no test or analysis is pending or running. A host write at any other time returns SLVERR and changes nothing.
- A test destroys the memory contents. After a test or a reload all lines are undefined until written.

Repair semantics
----------------

For read data of subarray s (in domain d), data bit i and line address a:

1. Row remap. If global row k of the domain is valid and holds a (k = 0 checked first), the bit comes from global spare row k, slice of subarray s. Otherwise, if the local row of subarray s is valid and holds a, the bit comes from the local spare row.
2. Column steering, when no spare row applies. The lowest global column j of the domain that is valid with SUBARRAY equal to s mod 4 and COLUMN equal to i supplies the bit from the global column macro (bit 8d+j). Otherwise local column 0, if valid with COLUMN equal to i, supplies macro bit 32. Otherwise local column 1, if valid with COLUMN equal to i, supplies macro bit 33. Otherwise macro bit i is read.

A write goes to all macros. Local spare column k takes the write bit of the column in its register. Global column j takes the domain's write bit 32 x SUBARRAY + COLUMN of its register. A write whose address hits a spare row by the priority above also writes that spare-row flop (32 bits for a local row, the domain's 128 bits for a global row).

The analyzer does not give one row both a local and a global spare row. Registers written by the host may conflict, and they then resolve by this priority.

Test and analysis
-----------------

Sequence
~~~~~~~~

A CTRL write with START = 1 sets BUSY and closes the port. Once the access stages are empty the control clears the repair registers, fail stores, fail queues, spare status and overflow flags, runs the march and, after the last read has left the queues, the analysis of domains 0, 1, 2 and 3 in turn. It then sets DONE, clears BUSY and reopens the port unless CTRL.PORT_CLOSE is 1.

March engine
~~~~~~~~~~~~

We run March C- over all 17 macros in parallel, one operation per cycle::

   any(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); any(r0)

That is 10 x 256 = 2,560 operations. The elements are numbered 0 to 5 from the left, and the two ``any`` elements run upward. Each read is compared beside its macro and the result is registered at T4.

The spare rows (16 local, 8 global) take the same operation as the macros at sweep address 0 only, so each one-word spare row gets a full ten-operation March C- at no cost in cycles. Swept over all addresses, a spare row would read back the previous address's write and fail.

For stuck-at cells a stuck-at-1 cell fails the reads of elements 1, 3 and 5 and a stuck-at-0 cell those of elements 2 and 4. All distinct fails have therefore reached their store by the end of element 2, and each stored cell fails again in a later element.

Fail queues
~~~~~~~~~~~

Per domain, the data-column fails of one read form a 128-bit vector (bit b = 32t + c for subarray t of the domain and column c) with its row. Nonzero vectors enter the domain's fail queue, which hands the store one fail per cycle, lowest set bit first. Fails therefore reach a store in march read order.

The march stops sending operations in any cycle in which a domain shows a fail at T4 or holds a nonempty queue, and it resumes when all are clear. The stop is combinational, so the failing read and the reads still in the access stages behind it, five at most, reach the queue. The queue holds ``FAIL_QUEUE_DEPTH`` = 5 vectors, and an assertion checks that it does not overflow. A clean tile does not stall.

Spare status
~~~~~~~~~~~~

Spare-row and spare-column fails go to ``bira_spare_status`` and not to the store.

- A spare row is marked bad at any fail.
- A spare column (macro column 32 or 33 of a subarray, or one of the domain's global columns) records the row of its first fail and is marked bad at a fail on a different row.

A wordline fault fails macro columns 32 and 33 on one row, so the local spare columns keep one recorded row and stay usable wherever that row gets a spare row. A wordline fault in the global macro limits its columns in the same way, in all domains, and we accept that loss.

Fail store
~~~~~~~~~~

Each domain has one store with ``LEADING_ENTRIES`` = 24 leading entries and ``DEPENDENT_ENTRIES`` dependent entries (24 planned, 16 to 40 accepted, set as described under Size). It takes one fail per cycle whatever the size.

The split into leading (pivot) and dependent (nonpivot) entries and the local-sparse, global-sparse and must-repair flags follow "Fast Built-In Redundancy Analysis Based on Sequential Spare Line Allocation", Section III-B. The fail counts and the parent pointer follow "An Area-efficient Built-in Redundancy Analysis for Embedded Memories with Optimal Repair Rate using 2-D Redundancy", Section II-B, Tables I and II.

.. list-table:: Leading entry
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
     - Counterpart in the papers
   * - valid
     - 1
     - entry in use
     - PE (Table I), pivot enable flag (Section III-B)
   * - subarray
     - 2
     - subarray within the domain
     - memory fault location (Section III-B)
   * - row, column
     - 8, 5
     - address of the fail
     - RA, CA (Table I)
   * - owns_row, owns_column
     - 1, 1
     - which lines the entry owns (both, unless a line entry)
     - none, added for lines held only by dependents
   * - row_count
     - 4
     - fails on the row line, saturating at 15
     - RFC (Table I)
   * - column_count
     - 3
     - fails on the column line, saturating at 7
     - CFC (Table I)
   * - local_row, local_column
     - 1, 1
     - a dependent shares the row or the column in this subarray
     - local sparse faulty line (Section III-B)
   * - global_row
     - 1
     - the row was matched in another subarray by the row compare of step 7c, which a leading entry owning both lines makes when it is allocated
     - global sparse faulty line (Section III-B)
   * - must_repair_row, must_repair_column
     - 1, 1
     - the line has passed its limit
     - MR, MC (Table I)

The analyzer keeps its allocation in separate registers, so the entries hold no repair result (RR and RC of Table I). The store keeps no fault-from-child flag (FFC), because the analyzer scans the dependents directly.

.. list-table:: Dependent entry
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
     - Counterpart in Table II
   * - valid
     - 1
     - entry in use
     - CE
   * - leader
     - 24
     - one-hot pointer to the leading entry
     - PCP
   * - shares_row
     - 1
     - 1 when the dependent shares its leader's row and stores its column, 0 when it shares the column and stores its row
     - SF
   * - address
     - 8
     - the address part that is not shared
     - RCA

The pointer is one-hot so that the exact-match compare and the must-repair free need no decoder in the insertion loop. Per subarray the store also keeps a 2-bit saturating count of must-repair columns, and per domain an overflow flag. Nothing in the base revision reads the must-repair column counts, so the floorplan step keeps them from its dead-logic sweep by name. The ECO reads them.

A resolved dependent address is the leader's subarray and row with column address[4:0] when shares_row is 1, and the leader's subarray and column with row address when shares_row is 0.

A domain has 6 row-direction spares (4 local, 2 global) and 16 column-direction spares (8 local, 8 global). The bounds given with Tables I and II, Rs + Cs parent entries and Rs(Cs - 1) + Cs(Rs - 1) child entries, would then be 22 leading and 170 dependent entries. We keep 24 leading entries and 16 to 40 dependents, and rely on the must-repair free and on early termination (Section II-B of the area-efficient paper). A domain whose fails need more than 24 independent lines is reported unrepairable, even where its global rows could have covered 25 to 28 such lines, and we accept that loss.

Insertion rules
~~~~~~~~~~~~~~~

Row lines are (t, r) and column lines (t, c), with t the subarray within the domain. A leading entry normally owns both its row line and its column line. A line entry owns one of them. Leading entries are allocated at the lowest free index and are freed only by a clear. Dependents are allocated at the lowest free index and are freed only by a must-repair line.

One fail f = (t, r, c) is inserted in one cycle when ``fail_valid`` is high:

1. If the overflow flag is set, f is dropped.
2. The row owner is the valid leading entry with owns_row, subarray t and row r. The column owner is the valid leading entry with owns_column, subarray t and column c. Each exists at most once.
3. If the row owner has must_repair_row, or the column owner has must_repair_column, f is dropped without counting.
4. f is a repeat when it equals the (subarray, row, column) of a valid leading entry or the resolved address of a valid dependent.
5. The totals include f, with inc = 0 for a repeat and 1 otherwise. row_total is the row owner's row_count + inc when a row owner exists, and otherwise the number of valid dependents whose resolved address lies on row line (t, r), plus inc. column_total is formed in the same way from column_count and column line (t, c). Sums saturate at the field width.
6. new_row_mr = row_total > ``ROW_LIMIT`` (10) and new_column_mr = column_total > ``COLUMN_LIMIT`` (3). Both compares are made once per domain on the gathered totals, in one small block, and not per entry. They are also made for a repeat.
7. In the same cycle:

   a. If f is not a repeat, the row owner's row_count and the column owner's column_count each rise by one (saturating), for each owner that exists.
   b. If new_row_mr, the row owner (if any) gets must_repair_row, and all valid dependents whose resolved address lies on row line (t, r) are freed. If new_column_mr, the column owner (if any) gets must_repair_column, the must-repair column count of subarray t rises by one (saturating at 3), and all dependents on column line (t, c) are freed.
   c. At most one leading entry or one dependent is allocated:

      - With no row owner and no column owner, f gets a leading entry owning both lines, with row_count = row_total, column_count = column_total, must_repair_row = new_row_mr and must_repair_column = new_column_mr. Its global_row is 1 if any valid leading entry with owns_row holds row r in a different subarray, and those entries also get global_row. With no free leading entry the domain overflows. A repeat always has an owner, so it does not reach this case.
      - With new_row_mr and no row owner (so a column owner exists), f gets a line entry with owns_row = 1, owns_column = 0, must_repair_row = 1, row_count = row_total and column_count = 0. With new_column_mr and no column owner, f gets a line entry with owns_column only, must_repair_column = 1 and column_count = column_total. When both are needed there is no owner at all, which is the first case. With no free leading entry the domain overflows.
      - A line entry starts with global_row = 0, and its allocation makes no row compare. A row line entry owns its row, so it is matched, and gets global_row, when a later fail on the same row in another subarray gets a leading entry owning both lines. A column line entry owns no row and never has global_row. Its row always has a row owner in its own subarray, which takes part in the compare instead.
      - Otherwise, if f is not a repeat and neither line turned must-repair, f becomes a dependent of the row owner (shares_row = 1, address = c) if one exists, else of the column owner (shares_row = 0, address = r). The row owner gets local_row and the column owner gets local_column, for each that exists. With no free dependent the domain overflows.
      - A fail whose line turned must-repair is not stored as a dependent, because the line covers it.

8. A clear empties all entries and counts and clears the overflow flag.

A fail that completes a must-repair line takes no dependent entry, but it needs a line entry when its line has no owner, and without a free leading entry the domain overflows. Once a domain overflows it is unrepairable and its further fails are dropped.

The global-sparse flag therefore depends on the order of arrival. A single fail on row r of subarray 0 followed by a row line entry on row r of subarray 1 leaves both entries without the flag, while the same two in the other order both carry it. In the first order the single fail is covered by a spare of its own, where a global row could have covered it together with the row line. The case global_sparse_line_entry holds both orders.

The loop exists twice, as ``bira_fail_store_reference`` (plain, frozen once it passes the testbench) and ``bira_fail_store`` (restructured for timing, shipped). Both implement these rules and have identical ports.

Analyzer
~~~~~~~~

One analyzer serves the four domains in turn after the march. A domain whose store overflowed is unrepairable and its repair registers are not written. A domain with an empty store is repairable with no spares and takes a few cycles.

The allocation state of a domain starts empty and holds a local row per subarray, two local columns per subarray, two global rows and eight global columns. We use these terms:

- row_covered(t, r) holds when the local row of t holds r or a global row holds r.
- column_covered(t, c) holds when a local column of t holds c or a global column holds (t, c).
- covered(t, r, c) is row_covered(t, r) or column_covered(t, c).
- A spare row is usable if it is not bad. A spare column (a local column of t, or a global column used for t) is usable if it is not bad and either has no recorded fail row or row_covered(t, recorded row) holds when it is allocated. Free means not yet assigned.

The steps, in order:

1. Must-repair rows. The leading entries are scanned in index order, and the distinct rows with must_repair_row are collected into a table of up to 6 rows, each with a mask of subarrays. A seventh distinct row makes the domain unrepairable. Then

   a. each table row with two or more subarrays in its mask, in table order, takes a free usable global row (k = 0 first) if there is one, and
   b. for each table row in order and each subarray t of its mask in order 0 to 3 that is not yet row-covered, the local row of t is taken if it is free and usable, else a free usable global row, else the domain is unrepairable.

   Whenever a global row is assigned to row r, any local row of the domain holding r is released.
2. Must-repair columns. The leading entries with must_repair_column are scanned in index order. If column_covered(t, c) does not hold, local column 0 and then 1 of t is taken if free and usable, else global column 0 to 7 if free and usable, else the domain is unrepairable.
3. Global-sparse rows. The leading entries with global_row for which row_covered(t, r) does not hold are scanned, and their distinct rows are collected with the sum of the row_count of those entries (a table of up to 12 rows). An entry whose own cell is covered by a column, for instance by a must-repair column committed in step 2, is still scanned (case global_sparse_covered), because it stands for its row line and its row_count includes the dependents on that row. A row whose scanned entries all lie on committed columns thus takes a global row that it no longer needs, which can leave a later fail without one. If the free usable global rows are at least as many as the rows, each row takes one in table order. Otherwise rows are taken in order of the largest sum (ties to the earlier table position) until no free usable global row is left.
4. Local-sparse lines. The leading entries are scanned in index order. If local_row is set and the entry is not covered, the local row of t is taken if free and usable. Then, if local_column is set and the entry is still not covered, a free usable local column of t is taken (k = 0 first).
5. Remaining fails. The leading entries and then the dependents are scanned in index order. Each valid entry whose (t, r, c) is not covered takes the first of a free usable local column of t (k = 0, 1), the local row of t, a free usable global column (j = 0 to 7) and a free usable global row (k = 0, 1). If none is left, the domain is unrepairable. This step also covers the dependents left without a covered leader by earlier assignments.
6. If the domain is repairable, its repair registers are loaded with the allocation (``repair_load`` for one cycle) and repairable[d] is set.

The order follows the sequential allocation of "Fast Built-In Redundancy Analysis Based on Sequential Spare Line Allocation", Section III-C, with the must-repair commit in front. The tile has no common spares. Its global columns each serve one subarray, so only rows can be global-sparse. The paper's first rule for short global spares, which prefers a pivot with global-sparse lines in both directions, has nothing to choose here, and its second rule reduces to serving the rows with the most fails first (step 3).

A domain must finish within 256 cycles with a full store. The store's read port is registered, so a schedule that reads one entry per cycle takes 24 reads for each of steps 1 to 4 and 24 + ``DEPENDENT_ENTRIES`` for step 5, which is at most 160 reads at 40 dependents. With a few cycles of read latency per step, the two selections of step 3 and the load, a full store takes about 200 cycles.

Test time
~~~~~~~~~

A clean tile takes the drain (2 cycles, or up to 8 with router requests in flight), the clear, 2,560 march operations, the last reads through T1 to T4, and four analyses of a few cycles each. That is about 2,600 cycles from the start command reaching the core to DONE, within the 3,000 required. The testbench measures it as ``FIGURE clean_test_cycles`` and the result goes into runs/.

Fails lengthen a test by about one cycle each, because each fail holds the march while it leaves its queue, and the four queues drain in parallel. The march makes 1,280 reads, so a domain takes at most 1,280 x 128 = 163,840 fails, and even a tile with every data cell stuck finishes in under 200,000 cycles. TEST_CYCLES saturates at 2^24 - 1 = 16,777,215, so no test reaches the saturation from the ports.

Repair registers
----------------

Per subarray there is a local row (VALID, 8-bit ROW) and two local columns (VALID, 5-bit COLUMN each). Per domain there are two global rows (VALID, ROW) and eight global columns (VALID, 2-bit SUBARRAY, 5-bit COLUMN). That is 144 + 192 + 72 + 256 = 664 bits. They sit in the domain bands next to the steering that decodes them, in ``bira_repair_registers``, and are loaded by the analyzer or written by the host. The AXI4-Lite map, with control, status, test cycle count, revision and spare status, is given in the Lauenburg-BIRA tile interface, section Register map.

Clocks, resets, scan and clock gating
-------------------------------------

- ``clk`` carries ``core_clk`` at 1,176 ps. ``aclk`` carries ``axi_clk`` at 2,352 ps and is ``clk`` divided by two outside the tile, with rising edges aligned. Both clocks are created on their ports with a common origin, so all paths between them are timed as synchronous and there are no synchronizers.
- Signals from the ``aclk`` side to the core are levels or toggles and not single-cycle pulses, because the core does not know the ``aclk`` phase. Host writes cross as a held address, data and strobe with a request toggle, and come back as an acknowledge toggle with the response. The AXI side reads core registers directly over timed paths.
- All resets are synchronous and active low, so that all flops can become ASAP7 scan flops (SDFH has no asynchronous reset). Datapath flops have no reset. A reset takes effect at the first rising edge of its clock at which it is sampled low. Each side clears its own handshake state on either reset, and each reset reaches the other side as a level. Both resets are held for at least two ``aclk`` cycles. What each reset alone does is given in the tile interface, section Resets.
- Integrated clock gates sit behind the wrapper ``bira_clock_gate`` (``ICGx1_ASAP7_75t_L``) on each fail store, each spare row, the march engine, the analyzer and the repair registers. ``scan_en`` drives their test enable. Each gate enable includes ``!rst_n``, so that synchronous resets act. The fail store's gate opens for ``!rst_n``, a clear or a fail.
- SRAM macros sit behind ``bira_sram_subarray`` and ``bira_sram_global``. Macro chip enable is forced low while ``scan_en`` is high and on the first ``clk`` edge after it falls. At that edge the flops still hold shifted data, which can read as a write; a flop in each wrapper, ``shift_exit``, holds the previous ``scan_en`` and is kept off the scan chains so that it has captured ``scan_en`` itself.
- Modes are ``func`` and ``shift``. In ``func`` the SDC holds ``scan_en`` at 0 by case analysis. In ``shift`` both clocks run at 100 MHz and ``scan_en`` is left free and timed as an input, so that both shift and capture paths are timed and repaired for hold in the flow. Sign-off refuses an inserted enable that keeps one value in all modes, and OpenSTA passes no edge through an ICG whose test enable is held at 1.
- Scan uses 16 chains. Core flops are stitched by location, and the ``aclk`` flops (about 110, all in the AXI slave) form a separate chain, so that no chain mixes clocks. Flops are swapped to SDFH and stitched by an odb script, because the flow's ``scan_replace`` crashes on ASAP7. With about 15,300 flops the 15 core chains hold about 1,000 flops each.

Timing budgets
--------------

The core period is 1,176 ps (``axi_clk`` 2,352 ps), with 35 ps setup and 8 ps hold uncertainty. We derate cells and nets by 5% and the macros by 10%, because their Liberty is typical only (0.7 V, 25 C). Figures below that rest on the macro model are estimates.

Insertion loop
~~~~~~~~~~~~~~

The insertion loop cannot be pipelined, because two fails on one line in consecutive cycles would both become leading entries and a must-repair would be missed. Its budget is one cycle from the store's flops back to the same flops. An SDFH flop at SS has a clock-to-output of about 70 ps and a setup of about 30 ps. With the 5% late derate on the whole path, the logic and wire get

   (1,176 - 35 - 30) / 1.05 - 70 = 988 ps,

about 985 ps before clock skew. A loaded LVT gate at SS costs about 40 ps, so the loop holds about 24 levels, fan-out buffering included. We split them as follows for the restructured loop, and the first synthesis checks the count.

.. list-table::
   :header-rows: 1

   * - Step
     - Levels
   * - distribution of the fail's subarray, row and column to all entries
     - 3
   * - line and exact-match compares, dependents resolved through their one-hot leader pointer
     - 6
   * - owners, repeat and dependents on each line (OR and count reductions)
     - 3
   * - gathered totals (one-hot multiplexer of the owner's counts, or the dependent count, plus inc)
     - 5
   * - limit compares, one block per domain
     - 2
   * - update, free and allocate enables fanned back to the entries
     - 5
   * - total
     - 24

The first free leading and dependent slots are computed from the valid bits as they stand at the start of the cycle, so allocation adds only an enable. No per-entry state depends on the limit, which keeps the ECO small.

Macro paths
~~~~~~~~~~~

The macros have 218 ps clock to output (240 ps derated) and 50 ps setup and hold. The T2 to T3 path therefore spends about 300 ps of its 1,141 ps, and the capture flops sit beside each macro. The hold time of 50 ps needs about five hold buffers on each macro input if the macro clock pins arrive with the flops that drive them. We connect the macro clock pins early on the register tree after clock tree synthesis, so that they arrive sooner, which halves that count.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the port registers, so the insertion delay of the tree cancels and only the spread of the port registers around their mean counts against the budget. Sign-off checks that spread.

- Router ports have 470 ps input and output delay (the router abuts). An input has 1,176 - 470 - 35 - 30 = 641 ps before derating from the pin to its T0 register. An output has 1,176 - 470 - 35 = 671 ps for the T5 register's clock to output, the output buffer and the wire to the pin. Each router port is therefore registered at T0 or T5 in the west strip with no logic between flop and pin. The environment drives the inputs with ``BUFx4_ASAP7_75t_R`` and loads the outputs with 4 fF.
- AXI4-Lite ports have 1,100 ps input and output delay on ``axi_clk``, which leaves 2,352 - 1,100 - 35 = 1,217 ps on each side. They are registered at the port in the east strip, driven by ``BUFx2_ASAP7_75t_R`` and loaded with 8 fF.
- The minimum input and output delays are 0 ps, so hold at the port registers is met by the pin wire and, where needed, hold buffers.

Cross-clock window
~~~~~~~~~~~~~~~~~~

Each rising edge of ``aclk`` coincides with a rising edge of ``clk``. A path from a core flop to an AXI flop may start at a ``clk`` edge halfway through an ``aclk`` period and is then captured 1,176 ps later. A path from an AXI flop to a core flop is captured at the next ``clk`` edge, also 1,176 ps later. The tightest setup window between the domains is therefore 1,176 ps, the same as the core period, with the same uncertainty and derates. The hold check between the domains is made at a shared edge, so the skew between the two clock trees counts in full. Both trees start from one point in the east strip to keep it small.

Threshold voltage
~~~~~~~~~~~~~~~~~

We use LVT first (flops, clock buffers and most logic) and SLVT only where timing repair needs it, at most 28% of the cells. A project script measures the share on the final netlist.

Floorplan
---------

The die is a 1.6:1 rectangle with the long edge west, sized for 50% starting utilization, that is standard-cell area plus macro area over core area. ``scripts/outline.tcl`` computes it once from the frozen synthesis, and it is then fixed in the flow configuration, so that later flow changes, such as the counts kept for the ECO, cannot move it. Release 1.0 and 1.0.1 used 151.285 x 240.760 um (36,423.4 um2). Release 1.1 keeps 10,312.5 um2 of standard cells and 6,352.1 um2 of macros, so its core is 144.342 x 230.850 um (2,673 sites by 855 rows, 50.01%, 1.599:1), and with 1.08 um to each die edge the die is 146.502 x 233.010 um (34,136.4 um2), 6.3% smaller. The estimate below fixed the arrangement, and the widths that follow it are derived again from the synthesized areas by ``flow/macro_place.tcl``.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 16 subarray macros, 8.93 x 42.0 um each
     - 6,001
   * - global column macro, 8.36 x 42.0 um
     - 351
   * - about 15,300 flops (see Size) at 0.36 um2 (``SDFHx1``)
     - 5,580
   * - about 38,200 other cells at about 0.08 um2
     - 3,060
   * - total
     - 14,990

At 50% the core needs about 30,000 um2, and 1.6:1 gives about 137 x 219 um. Four macro rows of 42 um take 168 um of that height, which leaves about 13 um in each band for halos and the routing between bands.

- Four domain bands, each about 55 um high, are stacked south to north. Domain d sits beside its lanes 16d..16d+15 on the west edge, so that a domain's data does not cross another band.
- In each band the four subarray macros form two pairs that face each other across one logic channel (subarrays 4d and 4d+1, and 4d+2 and 4d+3). The macro LEF has its pins on the west edge, so the east macro of a pair is placed R0 and the west macro MY. The result is a 4 x 4 macro grid with two vertical channels.
- A channel holds both subarrays' write multiplexers, capture, compare, steering and remap select, the local spare rows and the hold buffers on the macro pins. That is about 220 um2 of cells per channel, so at 60% density a channel is about 9 um wide, and we give it about 12 um.
- The domain's fail store, fail queue and global spare rows sit in a middle column between the two pairs, at the same distance from both channels. They take about 1,100 um2 of cells, so at no more than 60% density they need about 1,800 um2, or about 33 um over a band's height. We make the middle column about 38 um wide. The store's density stays at or below 60%, which leaves room for the ECO cells beside the store's clock gate.
- The west strip, about 10 um wide, holds the 1,036 T0 and T5 registers for the router pins, with the address and handshake group at mid-height so that the address fans out evenly to both halves of the tile.
- The east strip, about 29 um wide, holds the global column macro at mid-height (R0, pins facing west), the AXI slave, control, march engine and analyzer. ``clk`` and ``aclk`` enter beside them, so both trees start from one point.
- Macros sit on the manufacturing grid with their halos. ASAP7's tap insertion puts a tap at both ends of each row, so the short rows beside macros keep their taps, and the early sign-off run confirms it. Channels hold only logic that serves the macros beside them, with soft blockages if the placer fills them.
- Signals use M1 to M7. Router pins are on M4 (horizontal) along the west edge, on every fourth 48 nm track (0.192 um), so the 1,036 pins take about 199 um of the edge.

In release 1.1 ``flow/macro_place.tcl`` derives the columns from the new core and the cells of the scan-swapped netlist. The bands are 57.7 um high. A pair's logic would need about 18 um at 60% density with the halos, so the channels stay at their 15 um cap, as in 1.0.1. The middle column would need 56.3 um at 60% and gets 42.2 um, and the east strip keeps its floor of 8 um beside the global macro's 10 um channel. The die lost 4.8 um of width against 1.0.1, and all of it came out of the middle column (47.0 um in 1.0.1), whose content shrank by about 10%. The west edge is 230.9 um of core height for 1,036 router pins, one pin every 0.223 um, and after rounding to the 48 nm tracks two pins stand at least 0.168 um apart, not the 0.192 um stated above.

Power
-----

The grid has M1 and M2 rails, M5 straps over the rows and the macros (reaching the macros' M4 supply pins), connections on M6 and M7, and an M8/M9 mesh that is denser over the macro columns, where most of the current is drawn. M8 and M9 carry only power.

The accelerator feeds the tile from its bumps onto our M9. We assume bump landings on a 50 um pitch for each rail with a 16 um pad footprint. The M9 straps of each rail repeat at less than 16 um, so that each footprint lands on a strap of its rail wherever the bump grid falls. Sign-off gets the feed as points on the M9 straps under each footprint, not as whole straps. Over about 137 x 219 um that gives 8 to 15 landings per rail, depending on how the bump grid falls. The tile repeats across the array at its own pitch, so every alignment occurs. Sign-off therefore takes each rail at the alignment of the bump grid, in 1 um steps, that leaves it the fewest feed points. On the 1.1 die that is 8 bumps a rail, and M9 repeats each rail every 8 um, so that each 16 um footprint lands on two straps of its rail (144 feed points a rail). Release 1.0.1 was fed at the centred alignment with 10 um M9 pitch.

The static drop is at most 3% per rail, that is 21 mV at the typical 0.7 V, with each macro taken at 1.5 mW. Sign-off adds the 1.5 mW to the power that the macro's Liberty already gives, which is 2 x 1.345 pJ of clock-pin energy per cycle, about 2.3 mW at 850 MHz, because the macros are clocked in each cycle of the workload. The 17 macros thus draw about 64 mW. With about 20 mW of standard cells we size the grid for about 85 mW at TT, or about 121 mA per rail and 8 to 15 mA per landing. These figures rest on the typical-only macro model and the cell estimate, so they are estimates. We check the grid with ``analyze_power_grid`` at the floorplan, and sign-off measures the drop at the workload's power.

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (estimate, 24 dependents)
   * - access path (port and stage registers, spare-row flops, steering, write multiplexers, macro hold buffers)
     - 15,000
   * - march engine, compares, fail queues, spare status
     - 7,000
   * - fail stores, 4 x (24 leading + 24 dependent)
     - 19,000
   * - analyzer
     - 3,000
   * - repair registers and decode
     - 3,200
   * - AXI slave and control
     - 600
   * - port buffers, scan-shift hold buffers, clock tree and repair buffers
     - 8,000
   * - total
     - about 56,000

The flops follow from the state that the units hold.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
   * - router port (T0 522, T5 513, ready)
     - 1,036
   * - T1, T3 and T4 stages of four domains and the global macro's T1 copy
     - 2,890
   * - spare rows (16 x 32, 8 x 128)
     - 1,536
   * - fail queues (4 x 5 x 136 and pointers)
     - 2,750
   * - spare status and march
     - 700
   * - fail stores, per domain 24 x 30 + ``DEPENDENT_ENTRIES`` x 34 + 9
     - 5,092 at 16, 6,180 at 24
   * - analyzer, repair registers, control and AXI slave
     - 1,320
   * - total
     - about 15,300 at 16, 16,400 at 24

Each dependent entry costs about 310 cells over the four domains (4 x 34 flops plus their compares and update logic). ``DEPENDENT_ENTRIES`` therefore moves the total by about 7,400 cells across its range of 16 to 40. It is set once, at the first synthesis, to the value in that range that brings the tile nearest 52,000 placed cells. Placed cells are the synthesized cells plus the buffers that placement, clock tree and hold repair add (8,000 in the estimate), and tap cells are not counted. At the estimate above the rule asks for 24 - 13 = 11 entries, below the range, so the setting would be 16 and the tile would place about 53,500 cells. If the tile is still off 52,000 at that setting, the planned size is corrected, and no logic is added to reach it.

The first synthesis measured far more than the estimate. At 24 dependents the tile synthesized to 90,215 cells and placed 87,411 (run place-d24). We therefore set ``DEPENDENT_ENTRIES`` to 16, the lowest accepted value, which synthesized to 87,721 and placed 85,536 cells with 13,884 flops (run place-d16). The measured cost of one dependent entry is about 85 cells in one store, about 340 over the four domains. The largest parts are the fail stores (about 6,100 cells each at 16 dependents), the 16 subarray slices (1,490 to 1,630 cells each, mostly column steering) and the fail queues (about 1,970 cells each). The corrected planned size is about 86,000 placed cells before the clock tree and hold repair.

Synthesized area
~~~~~~~~~~~~~~~~

The tables below give the synthesized standard-cell area by unit and by kind for release 1.0.1 (commit c8017dc, run release-1.0.1) and release 1.1. ``scripts/area_table.py`` makes them from the hierarchical synthesis netlist with the LEF footprints (``make area-table``). Macros are left out. The access path is the domain stage logic of four domains, the router port, the global macro's wrapper and the tile top. The spare rows are the 16 x 32 local and 8 x 128 global spare-row flops with their clock gates.

.. list-table:: Synthesized standard-cell area by unit
   :header-rows: 1

   * - Unit
     - Instances
     - 1.0.1 cells
     - 1.0.1 area (um2)
     - 1.1 cells
     - 1.1 area (um2)
   * - fail store
     - 4
     - 24,675
     - 3,349.3
     - 24,221
     - 2,897.4
   * - subarray slice
     - 16
     - 23,288
     - 2,788.6
     - 25,260
     - 2,567.9
   * - access path
     - 4 + 3
     - 15,396
     - 1,677.0
     - 14,896
     - 1,465.9
   * - fail queue
     - 4
     - 7,996
     - 1,429.2
     - 7,400
     - 1,307.9
   * - repair registers
     - 4
     - 4,723
     - 610.9
     - 4,516
     - 585.9
   * - analyzer
     - 1
     - 3,880
     - 486.0
     - 3,696
     - 409.8
   * - spare status
     - 4
     - 3,632
     - 473.9
     - 3,600
     - 446.7
   * - spare rows
     - 24 rows
     - 1,560
     - 454.2
     - 1,560
     - 454.2
   * - AXI slave
     - 1
     - 2,085
     - 212.5
     - 2,027
     - 184.1
   * - control
     - 1
     - 288
     - 32.0
     - 288
     - 29.5
   * - march engine
     - 1
     - 198
     - 23.4
     - 199
     - 20.7
   * - total
     -
     - 87,721
     - 11,537.0
     - 87,663
     - 10,370.0

A cell that drives a flop's D pin and takes that flop's own output back, directly or through one cell that feeds only it, counts as an enable multiplexer. Any other cell with two or more inputs that drives a D pin counts as a select multiplexer.

.. list-table:: Synthesized standard-cell area by kind
   :header-rows: 1

   * - Kind
     - 1.0.1 cells
     - 1.0.1 area (um2)
     - 1.1 cells
     - 1.1 area (um2)
   * - flops
     - 13,993
     - 4,080.4
     - 13,993
     - 4,080.4
   * - clock gates
     - 54
     - 14.2
     - 54
     - 14.2
   * - enable multiplexers
     - 8,865
     - 830.5
     - 5,454
     - 490.2
   * - select multiplexers
     - 3,141
     - 365.4
     - 2,769
     - 293.2
   * - other logic
     - 61,668
     - 6,246.6
     - 65,393
     - 5,492.2
   * - total
     - 87,721
     - 11,537.0
     - 87,663
     - 10,370.0

Logic other than flops and clock gates is 65% of the area. In 1.0.1 synthesis could map it only to full-size cells, because the platform bars every fractional drive strength (``xp33``, ``xp5``, ``xp67``). Release 1.1 frees ``xp5`` and ``xp67`` and keeps the weaker ``xp33``, ``xp25`` and ``xp2`` barred. The RTL is unchanged. The floorplan keeps 11,465.0 um2 of standard cells in 1.0.1 and 10,312.5 um2 in 1.1 after the dead-logic sweep, 10.1% less (``scripts/check_utilization.tcl``). The flops are unchanged, so the logic around them carries the whole saving. The record of the area work is ``runs/area_recovery.rst``.

ECO
---

After netlist freeze the row rule changes. A row turns must-repair when its fails exceed 2 plus the domain's global columns still free.

- Each domain gains a 4-bit count of free global columns, set to 8 by a clear (test start). It drops by one, saturating at 0, when a must-repair column is flagged in a subarray whose must-repair column count is already 2 or more, because that subarray's local columns are taken. Bad global columns are not subtracted.
- ``ROW_LIMIT`` becomes 2 + free in the limit compare. The compare for a fail uses the count as it stands before that fail's own update.
- The compare runs on each fail that reaches step 6 of the insertion rules, repeats included, so a row already above a lowered limit turns must-repair at its next fail, even when that fail is a repeat. For stuck-at cells all distinct fails arrive in elements 1 and 2 of the march and each stored cell fails again in elements 3 to 5, so a row with stored fails gets another fail after the count has settled. In the base revision a repeat cannot raise a total, so running the compare on repeats changes no base result.
- ``REVISION`` reads 0x0001_0001 in the ECO revision.

The base RTL keeps the row limit compare in one small block on row_total, so the ECO patch in eco/ changes one constant into the count. The change is about 30 gates and 4 flops per domain, about 136 cells in all, on the insertion loop. We count the ECO's cells on the restructured netlist before freeze.

A compare of the total with 2 + free after the total's adder added about 300 ps to the loop once placed, against the base tile's 20 to 30 ps of slack. The restructured store therefore compares the base count, which arrives before the total, with the limit, and ORs in the increment where the base count equals the limit. A saturated base count never increments, so this equals the reference's compare of the total for every count. The four stores are one RTL module, so each base store may take its patch from any of the four synthesized ECO stores. Each takes the one that adds the fewest logic levels to the nets it replaces, within 290 cells in all, among the patches whose proof passes. The check vectors that build a patch pass it only where they reach, so a store whose chosen patch fails its proof takes its next choice. The patch then adds 276 cells, 16 of them flops.

The ECO is a script on the base routed database. It synthesizes the patched RTL, copies the changed cones, places the new cells in the space kept free beside each store, hangs the new flops on a leaf of the fail store's own clock gate and stitches them into the nearest chain, sizes the new cells and swaps base cells on failing paths to their SLVT twins, and routes globally in incremental mode. The detailed router then rebuilds every signal wire along the guides, and the clock wires stay. The fail store's gate opens for a test start and for each insertion, unlike the spare-row gates nearby, whose closed clock would lose the decrements and the reset. Macros, pins, clock tree and power grid are frozen, and at most 300 cells are added or moved. The ECO's sign-off configuration has the same limits, a frozen table, and lists the new flops as its exceptions with that reason. Make applies the patch to a copy, so the base RTL and scripts stay as they are and rebuild the base database.

Both revisions ship, each with its routed database and GDS and each signed off. The base revision is used until the ECO's rule is approved against first-silicon fail maps, because it changes which tiles test as repairable.

Verification
------------

Reference model
~~~~~~~~~~~~~~~

A Python model of the store (cycle by cycle), the analyzer and the cycle counts generates fault maps and the expected repair registers into tests/cases/, which the testbench reads. The file formats are given in the tile interface, section Test case files.

Testbench
~~~~~~~~~

The self-checking testbench in SystemVerilog runs on Verilator, in at most 12 runs and 40 s in all. Its macro models take stuck-at faults from the case files, keyed by macro number. It reaches the tile at its ports only, so that it also runs on the netlists.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - workload
     - Mixed reads and writes to random lines with ``rtr_req_valid`` held high, each read checked against a line model. Prints ``FIGURE line_rate`` (lines accepted per cycle) and gives the activity for power.
   * - clean
     - A test on a fault-free tile ends with DONE, TILE_REPAIRABLE, no bad spare and all repair registers 0. Prints ``FIGURE clean_test_cycles``.
   * - faults
     - Each case of tests/cases/index.txt is planted, tested and compared word by word with its expected registers, and then all lines of a repairable tile are written and read back through the repair. STATUS is polled back to back during each test and must show TESTING, then ANALYZING in every case whose stores hold fails (never both, and ANALYZING only with BUSY and PORT_CLOSED).
   * - reload
     - The port is closed with reads in flight, repair writes before PORT_CLOSED return SLVERR, a fuse reload is written, and the reopened port reads through the reloaded repair.
   * - resets
     - Each reset alone in mid-traffic, mid-test and mid-handshake (including a handshake at the first reset edge), and an access in the first cycle after each.
   * - axi
     - AW before W, W before AW and both together, ``bready`` and ``rready`` held low, SLVERR for unmapped and read-only addresses, and a read and a write to one address at one edge.
   * - review
     - Repair-register writes during the march and during the analysis return SLVERR and change nothing, and the analyzer's result stands.
   * - steering
     - Host-written repair registers over stuck data columns and rows, so that every spare takes every value of its fields and each line reads back only if the register is decoded right.
   * - domains
     - Each case of tests/cases/index.txt moved by one, two or three domains (one run each) gives the same registers there, and random fault maps placed in all four domains give four equal results.

.. list-table:: Cases of the faults run
   :header-rows: 1

   * - Case
     - Faults
   * - clean
     - none
   * - single_cells
     - isolated stuck-at-0 and stuck-at-1 cells, about 20 per domain, repairable
   * - local_sparse
     - several fails on one row or one column of one subarray
   * - global_sparse
     - fails on one row in different subarrays of a domain
   * - wordline
     - a whole row of a subarray (must-repair row)
   * - wordline_beside_single
     - a wordline in one subarray beside a single fail on the same row of another
   * - bitline
     - a whole column of a subarray (must-repair column)
   * - store_overflow
     - more independent fails in a domain than leading entries
   * - unrepairable
     - more must-repair lines than spares
   * - spare_columns
     - faults in local spare columns and global columns
   * - wordline_spare_columns
     - a wordline across macro columns 32 and 33
   * - dependent_column
     - all fails of a column stored as dependents
   * - multi_subarray_row
     - a must-repair row in all four subarrays plus rows 20, 21 and 22 in subarrays 0, 1 and 2
   * - dependent_row
     - all fails of a row stored as dependents of column leaders
   * - late_entries
     - entries late in the store: the 24th leading entry, a row at its limit in the tenth, six must-repair and six global-sparse rows
   * - full_dependents
     - all dependent entries taken before the first repeated fail
   * - global_sparse_line_entry
     - a single fail and a row line entry on one row of two subarrays, in both orders of arrival
   * - global_sparse_covered
     - global-sparse rows whose leading entries lie on must-repair columns, in domain 3 taking both global rows before eleven single fails need them (unrepairable)

A second testbench, the probe bench ``bira_tile_probe_tb``, binds checkers into the RTL, which the first may not do. Sign-off runs it in its coverage and mutant checks. The mutant check simulates a flattened netlist in which only the clock gate cells keep their module, so there the probe bench checks the clock gates alone and says so.

- A probe in every clock gate cell requires each rising edge of a gated clock to fall on a rising edge of ``clk``.
- A mirror in each domain, a ``bira_fail_store_reference`` on the ungated ``clk`` that takes the inputs of the domain's store, is compared with the store's valid entries, counts, flags and outputs before every rising edge. A store whose updates move by half a cycle, or whose gate misses a clear, differs from it.
- Stuck bits from the spare-row cases are forced onto the spare-row flops.
- TEST_CYCLES is forced to a preset for one cycle, because no test runs long enough to saturate it (see Test time).

.. list-table:: Runs of the probe bench
   :header-rows: 1

   * - Run
     - What it checks
   * - store_mirror
     - Each case of tests/cases/index.txt, tested back to back without a reset and compared with its expected registers, while the mirrors and the clock gate probes check every cycle.
   * - spare_rows
     - Each case of tests/cases/spare_row_index.txt with its spare-row faults in place: the expected registers, every planted row marked in SPARE_ROW_BAD and none of them in use, and all lines of the repairable domains read back with the faults still forced.
   * - test_cycles
     - TEST_CYCLES preset to 0xFFFF00 during the march stops at 0xFFFFFF and holds it past DONE, counts on from a preset of 0x800000, and is cleared by the next start.

.. list-table:: Cases of the spare_rows run
   :header-rows: 1

   * - Case
     - Faults
   * - spare_rows
     - a bad local row beside a must-repair row, a bad global row beside a row in two subarrays, a must-repair row with no usable spare row left, and bad rows beside rows that would have used them
   * - spare_rows_every
     - one stuck bit in each of the 24 spare rows, with column repairs, a must-repair row and a global-sparse row

Project scripts and proof
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``scripts/prove_store.sh`` proves a miter of ``bira_fail_store`` and ``bira_fail_store_reference`` equal at every port on every cycle. An undecided or timed-out proof fails.
- A scan shift simulation through all chains, in shift mode.
- A short four-state simulation in Icarus in which no control output is unknown after reset.
- The SLVT share of the final netlist.
- The placed design and the flow settings held to the floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation, chains, routing layers).

Each of these checks is shown to fail once on a bad input before it is trusted.

Sign-off
~~~~~~~~

``signoff run`` checks each revision with its configuration (``bira_tile`` and ``bira_tile_eco``). It covers the testbench on RTL and netlists, coverage and mutants, equivalence, crossings, setup and hold in both modes at the slow and fast corners, port budgets, electrical limits, placement, routing, the grid and static IR drop, DRC and LVS. CI runs the lock, design, testbench, coverage and mutant checks, the four-state run, the flow through placement, the floorplan, SLVT and utilization checks, and the early run on the placed database. The figures of each run go into runs/.
