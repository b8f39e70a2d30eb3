Lauenburg-BIRA tile interface
=============================

The tile has two interfaces. The compute router abuts the west edge and reads or writes one 512-bit line per cycle over a valid/ready request channel with a fixed-latency response. The host reaches the control, status and repair registers over an AXI4-Lite slave on the east edge, which also takes the clocks, resets and scan pins. Everything at the ports is given here. The design behind them is given in the Lauenburg-BIRA tile specification.

We number the rising edges of a clock. A signal "driven from edge n" is the output of a flop that takes its value at edge n, so the other side samples it at edge n+1. A transfer is accepted at an edge at which its valid and ready are both high.

Ports
-----

All outputs are driven straight from flops, and all router and AXI inputs are registered at the port before any logic.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - east
     - core clock ``core_clk``, 850 MHz (1,176 ps)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - east
     - core reset, active low, synchronous
   * - ``aclk``
     - in
     - 1
     -
     - east
     - AXI clock ``axi_clk``, ``clk`` divided by two, rising edges aligned with ``clk``
   * - ``aresetn``
     - in
     - 1
     - ``aclk``
     - east
     - AXI reset, active low, synchronous
   * - ``rtr_req_valid``
     - in
     - 1
     - ``clk``
     - west
     - request valid
   * - ``rtr_req_ready``
     - out
     - 1
     - ``clk``
     - west
     - request ready
   * - ``rtr_req_write``
     - in
     - 1
     - ``clk``
     - west
     - 1 for a write, 0 for a read
   * - ``rtr_req_addr``
     - in
     - 8
     - ``clk``
     - west
     - line address
   * - ``rtr_wdata``
     - in
     - 512
     - ``clk``
     - west
     - write line, byte lane L in bits 8L+7:8L
   * - ``rtr_rsp_valid``
     - out
     - 1
     - ``clk``
     - west
     - read response valid, one cycle per read, no backpressure
   * - ``rtr_rdata``
     - out
     - 512
     - ``clk``
     - west
     - read line
   * - ``axi_awvalid``
     - in
     - 1
     - ``aclk``
     - east
     - write address valid
   * - ``axi_awready``
     - out
     - 1
     - ``aclk``
     - east
     - write address ready
   * - ``axi_awaddr``
     - in
     - 12
     - ``aclk``
     - east
     - write byte address
   * - ``axi_wvalid``
     - in
     - 1
     - ``aclk``
     - east
     - write data valid
   * - ``axi_wready``
     - out
     - 1
     - ``aclk``
     - east
     - write data ready
   * - ``axi_wdata``
     - in
     - 32
     - ``aclk``
     - east
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - ``aclk``
     - east
     - byte strobes
   * - ``axi_bvalid``
     - out
     - 1
     - ``aclk``
     - east
     - write response valid
   * - ``axi_bready``
     - in
     - 1
     - ``aclk``
     - east
     - write response ready
   * - ``axi_bresp``
     - out
     - 2
     - ``aclk``
     - east
     - 00 OKAY, 10 SLVERR
   * - ``axi_arvalid``
     - in
     - 1
     - ``aclk``
     - east
     - read address valid
   * - ``axi_arready``
     - out
     - 1
     - ``aclk``
     - east
     - read address ready
   * - ``axi_araddr``
     - in
     - 12
     - ``aclk``
     - east
     - read byte address
   * - ``axi_rvalid``
     - out
     - 1
     - ``aclk``
     - east
     - read data valid
   * - ``axi_rready``
     - in
     - 1
     - ``aclk``
     - east
     - read data ready
   * - ``axi_rdata``
     - out
     - 32
     - ``aclk``
     - east
     - read data
   * - ``axi_rresp``
     - out
     - 2
     - ``aclk``
     - east
     - 00 OKAY, 10 SLVERR
   * - ``scan_en``
     - in
     - 1
     -
     - east
     - scan enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     -
     - east
     - scan chain inputs, read only by the chains stitched after synthesis
   * - ``scan_out``
     - out
     - 16
     -
     - east
     - scan chain outputs, 0 in the RTL and driven by the stitched chains

The slave has no AxPROT inputs and answers only OKAY and SLVERR.

Clocks
------

``clk`` runs at 850 MHz. ``aclk`` is ``clk`` divided by two outside the tile, and each rising edge of ``aclk`` coincides with a rising edge of ``clk``. All paths between the two are timed as synchronous. In shift mode both clocks run at 100 MHz and ``scan_en`` is free.

Resets
------

Both resets are synchronous and active low. A reset takes effect at the first rising edge of its clock at which it is sampled low (the reset edge), and each reset must be held low for at least two ``aclk`` cycles. The core samples ``aresetn`` as a level at ``clk`` edges, and the AXI side samples ``rst_n`` as a level at ``aclk`` edges. No port accepts a transfer while the logic behind it is in reset.

.. list-table:: What each reset alone does
   :header-rows: 1

   * - Part
     - ``rst_n`` alone (reset edge R on ``clk``)
     - ``aresetn`` alone (reset edge Q on ``aclk``)
   * - Router port
     - ``rtr_req_ready`` is driven low from edge R and high again from the first edge at which ``rst_n`` is sampled high. A request accepted at edge R counts as accepted and is dropped (no write, no response). A write accepted before edge R is performed. A read whose T5 edge falls at or after edge R returns nothing, and one whose T5 edge falls before edge R returns normally.
     - unaffected
   * - AXI port
     - The readies are driven low from the first ``aclk`` edge at which ``rst_n`` is sampled low, and may rise again from the first ``aclk`` edge at which both resets are sampled high. A transaction with a transfer accepted at or before that first edge, whose response has not been driven before it, completes with SLVERR (read data 0). This includes a write whose other half is accepted after the reset. No write of such a transaction reaches the core.
     - The slave's interface state and the core's copy of the write handshake are cleared at edge Q. The readies are driven low from edge Q and may rise again from the first ``aclk`` edge at which both resets are sampled high. Transactions in progress get no response. AXI requires the manager to keep its valid signals low while ``aresetn`` is low, so a handshake at edge Q is discarded with the rest.
   * - CTRL, STATUS, TEST_CYCLES, spare status
     - cleared
     - kept
   * - Repair registers
     - cleared
     - kept
   * - Test or analysis in progress
     - aborted, BUSY and DONE cleared
     - continues
   * - Memory contents
     - The macros keep their contents, but the repair registers are cleared, so all lines are undefined until written.
     - kept

A host write that the core had already applied before ``aresetn`` reached it stays applied. Whether a write still in flight at edge Q was applied is not defined, so the host reads the register back after the reset.

Router port
-----------

Requests
~~~~~~~~

A request (``rtr_req_write``, ``rtr_req_addr``, ``rtr_wdata``) is accepted at each rising edge of ``clk`` at which ``rtr_req_valid`` and ``rtr_req_ready`` are both high. The tile does not require ``rtr_req_valid`` or the request fields to stay stable while ready is low. Reads and writes mix freely, one per cycle, and the port sustains one line per cycle with valid held high.

A read accepted at edge T0 is answered with ``rtr_rsp_valid`` and ``rtr_rdata`` driven from edge T0+5, for one cycle. Responses come back in request order and cannot be stalled. A write gives no response.

``rtr_req_ready`` is a flop that takes ``rst_n`` AND port_open at each edge. The port is open when CTRL.PORT_CLOSE is 0 and no test or analysis is pending or running (STATUS.BUSY = 0).

.. list-table:: Example, a write and two reads
   :header-rows: 1

   * - Edge
     - Request sampled
     - Accepted
     - Driven from this edge
   * - 0
     - valid, write, line 5, data A
     - write of line 5
     -
   * - 1
     - valid, read, line 5
     - read of line 5
     -
   * - 2
     - valid, read, line 9
     - read of line 9
     -
   * - 3
     - valid low
     -
     -
   * - 6
     -
     -
     - ``rtr_rsp_valid`` = 1, ``rtr_rdata`` = A
   * - 7
     -
     -
     - ``rtr_rsp_valid`` = 1, ``rtr_rdata`` = line 9
   * - 8
     -
     -
     - ``rtr_rsp_valid`` = 0

Read data
~~~~~~~~~

A read returns the line as last written, through the repair held in the repair registers. The priority of spare rows and spare columns, which decides the data when host-written registers conflict, is given in the tile specification, section Repair semantics. After power-on, after a test, after a reload and after ``rst_n`` all lines are undefined until written.

Closing the port
~~~~~~~~~~~~~~~~

The port is closed when ``rtr_req_ready`` is low, every accepted write has passed its T2 edge and every accepted read has been answered. STATUS.PORT_CLOSED shows this. It rises at most 6 cycles after ready falls, so the host polls it. A test start closes the port by itself. For a fuse reload the host closes it as follows:

1. Write CTRL with PORT_CLOSE = 1.
2. Read STATUS until PORT_CLOSED = 1.
3. Write the repair registers.
4. Write CTRL with PORT_CLOSE = 0. Ready rises, and later requests use the reloaded repair.

Register map
------------

The slave decodes 12-bit byte addresses of 32-bit registers and ignores address bits 1:0. Only the words below are mapped. Any other address reads 0 with SLVERR and refuses a write with SLVERR. A write to a read-only register returns SLVERR and changes nothing. Unused bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - CTRL
     - RW
     - test start and port close
   * - 0x004
     - STATUS
     - RO
     - progress and result
   * - 0x008
     - TEST_CYCLES
     - RO
     - length of the last test
   * - 0x00C
     - REVISION
     - RO
     - revision of the tile
   * - 0x010
     - SPARE_ROW_BAD
     - RO
     - spare rows found faulty
   * - 0x014
     - LOCAL_COLUMN_BAD
     - RO
     - local spare columns found faulty
   * - 0x018
     - GLOBAL_COLUMN_BAD
     - RO
     - global columns found faulty
   * - 0x100 + 4s
     - LOCAL_ROW[s], s = 0..15
     - RW*
     - local spare row of subarray s
   * - 0x140 + 4s
     - LOCAL_COLUMN[s], s = 0..15
     - RW*
     - two local spare columns of subarray s
   * - 0x180 + 8d + 4k
     - GLOBAL_ROW[d][k], d = 0..3, k = 0..1
     - RW*
     - global spare row k of domain d
   * - 0x1C0 + 32d + 4j
     - GLOBAL_COLUMN[d][j], d = 0..3, j = 0..7
     - RW*
     - global column j of domain d

RW* marks a repair register. A write to one is applied, by the byte lanes that ``axi_wstrb`` enables, only if STATUS.PORT_CLOSED is 1 and STATUS.BUSY is 0 when the core handles it. Otherwise it returns SLVERR and changes nothing. Reads are always allowed. ``rst_n`` and a test start clear all repair registers. The analyzer loads a domain's registers when its analysis ends, and an unrepairable domain's registers read 0.

CTRL (0x000)
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Function
   * - 0
     - START
     - 0
     - Writing 1 starts a test. Reads 0.
   * - 1
     - PORT_CLOSE
     - 0
     - 1 closes the router port, 0 lets it open when no test is pending or running.

Both fields are in byte lane 0, so a CTRL write with ``axi_wstrb[0]`` = 0 changes nothing and returns OKAY. A write with START = 1 while BUSY is 1 returns SLVERR and starts nothing, but its PORT_CLOSE value is still applied. Otherwise START = 1 sets BUSY, and the test runs as given in the tile specification, section Sequence.

STATUS (0x004)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Function
   * - 0
     - BUSY
     - 0
     - A test is pending, draining, marching or analysing. Set when the core takes START, cleared when DONE is set.
   * - 1
     - DONE
     - 0
     - A test has finished since reset. Cleared at a start.
   * - 2
     - PORT_CLOSED
     - 0
     - The router port is closed (see Closing the port).
   * - 3
     - TESTING
     - 0
     - The march is running.
   * - 4
     - ANALYZING
     - 0
     - The analyzer is running.
   * - 7:5
     -
     - 0
     - unused
   * - 11:8
     - REPAIRABLE[3:0]
     - 0
     - Domain d is repairable (bit 8+d). Valid when DONE is 1.
   * - 15:12
     - OVERFLOW[3:0]
     - 0
     - The fail store of domain d overflowed (bit 12+d). Cleared at a start.
   * - 16
     - TILE_REPAIRABLE
     - 0
     - DONE is 1 and all four domains are repairable.
   * - 31:17
     -
     - 0
     - unused

After a start, PORT_CLOSED rises once the port has closed and stays 1 until BUSY falls.

TEST_CYCLES (0x008)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Function
   * - 23:0
     - CYCLES
     - 0
     - ``clk`` cycles from the start command reaching the core to DONE, saturating at 0xFFFFFF. Valid when DONE is 1, and not defined while BUSY is 1.

REVISION (0x00C)
~~~~~~~~~~~~~~~~

Reads 0x0001_0000 in the base revision and 0x0001_0001 in the ECO revision.

Spare status (0x010 to 0x018)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All three are cleared by ``rst_n`` and at a start, set during the march and valid when DONE is 1.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Function
   * - SPARE_ROW_BAD
     - 15:0
     - bit s, the local spare row of subarray s failed
   * - SPARE_ROW_BAD
     - 23:16
     - bit 16+2d+k, global spare row k of domain d failed
   * - LOCAL_COLUMN_BAD
     - 31:0
     - bit 2s+k, local spare column k of subarray s failed on two different rows
   * - GLOBAL_COLUMN_BAD
     - 31:0
     - bit 8d+j, global column j of domain d failed on two different rows

LOCAL_ROW[s] (0x100 + 4s)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Function
   * - 7:0
     - ROW
     - 0
     - line address replaced by the local spare row
   * - 8
     - VALID
     - 0
     - the local spare row is in use

LOCAL_COLUMN[s] (0x140 + 4s)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Function
   * - 4:0
     - COLUMN0
     - 0
     - data column replaced by local spare column 0 (macro column 32)
   * - 5
     - VALID0
     - 0
     - local spare column 0 is in use
   * - 12:8
     - COLUMN1
     - 0
     - data column replaced by local spare column 1 (macro column 33)
   * - 13
     - VALID1
     - 0
     - local spare column 1 is in use

GLOBAL_ROW[d][k] (0x180 + 8d + 4k)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Function
   * - 7:0
     - ROW
     - 0
     - line address replaced in all four subarrays of domain d
   * - 8
     - VALID
     - 0
     - the global spare row is in use

GLOBAL_COLUMN[d][j] (0x1C0 + 32d + 4j)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Function
   * - 4:0
     - COLUMN
     - 0
     - data column replaced
   * - 6:5
     - SUBARRAY
     - 0
     - subarray within the domain (subarray 4d + SUBARRAY)
   * - 7
     - VALID
     - 0
     - the global column is in use (bit 8d+j of the global column macro)

AXI4-Lite behaviour
-------------------

- The slave holds one write and one read at a time, and the two proceed independently. A new AW or W is accepted only after the previous write's B has been accepted, and a new AR only after the previous R has been accepted.
- The slave registers every valid at the port and raises the matching ready for one cycle after it has seen the registered valid, so a transfer is accepted at the third ``aclk`` edge after its valid is first driven, or, if that is later, at the second ``aclk`` edge after the previous B or R handshake of its kind. The readies are low while the slave is idle.
- AW and W may arrive in either order or at the same edge. The slave accepts each (``axi_awready`` and ``axi_wready`` are flops) and, once it holds both, passes the write to the core as a toggle handshake. The core applies or refuses it and answers with a toggle. ``axi_bvalid`` then rises with OKAY or SLVERR, at most 8 ``aclk`` cycles after the edge at which the slave holds both halves. The exact count is not defined.
- A read accepted at edge A is answered with ``axi_rvalid``, ``axi_rdata`` and ``axi_rresp`` driven from edge A+1, carrying the register as it stood just before edge A+1.
- B and R hold their values until ``axi_bready`` or ``axi_rready`` is high at an edge.
- The slave may raise a ready before or after its valid, so a testbench must not depend on either. The readies are low while either reset is low, as given under Resets.

Where requests meet
-------------------

Where two requests can meet on one address or resource, the outcome is as follows. "Free" means the order is not defined and a testbench must accept either outcome.

.. list-table::
   :header-rows: 1

   * - Situation
     - Outcome
   * - Router write, then a read of the same line in the next or any later cycle
     - The read returns the new data. The write reaches the macros and spare-row flops at its T2 edge, before the read does.
   * - Router read, then a write of the same line in the next cycle
     - The read returns the old data.
   * - Two router writes to one line
     - The later one stands.
   * - Router traffic on a line repaired by a spare row or spare column
     - As above. Spare rows and spare columns are written in the same cycle as the macros.
   * - Test start with router requests in flight
     - Requests accepted while ready was still high complete normally (writes performed, reads answered at T0+5). The march starts once the port is closed. How many cycles after the AXI write ready falls is free.
   * - Router request held at an edge where ready falls
     - It is accepted if ready was high at that edge. Otherwise it waits until ready rises after the test or after PORT_CLOSE is cleared.
   * - Fuse reload with router requests in flight
     - Requests accepted before ready fell complete with the repair registers as they were. A repair write handled before PORT_CLOSED is 1 returns SLVERR and changes nothing.
   * - CTRL write of PORT_CLOSE while BUSY is 1
     - Applied with OKAY. With 0 the port opens when the test ends, with 1 it stays closed after the test.
   * - CTRL write with START = 1 and PORT_CLOSE = 1, BUSY = 0
     - Both applied. The port stays closed after the test, so a reload can follow without a window for router traffic.
   * - CTRL write with START = 1 while BUSY is 1
     - SLVERR. No new test, the running one continues, PORT_CLOSE is applied.
   * - Repair-register write while BUSY is 1
     - SLVERR, nothing changes. BUSY is set from the moment the core takes START until DONE, so a host write cannot meet the analyzer's load or the clear at the start.
   * - Write to a read-only register or an unmapped address while a test runs
     - SLVERR, nothing changes (as at any other time).
   * - AXI read during a test
     - OKAY with the current value. The repair registers are cleared once the port has drained after the start, and a domain's registers hold its result from the end of its analysis. REPAIRABLE, spare status and TEST_CYCLES are valid once DONE is 1.
   * - AXI read and write to the same address accepted at the same edge
     - The read returns the value before the write.
   * - AXI read accepted after a write's handshakes and before its B
     - Free. The read returns the old or the new value.
   * - AXI read accepted after a write's B
     - The read returns the value that the write left.
   * - ``rst_n`` in mid-traffic
     - A request accepted at edge R is dropped. Writes accepted before R are performed. Reads with T5 before R are answered, the others are not. Ready is low from R.
   * - ``rst_n`` during a test
     - The test is aborted. STATUS, the repair registers and the spare status read 0 after the reset, and the port opens.
   * - ``rst_n`` in mid-handshake on AXI
     - Transfers accepted at or before the first ``aclk`` edge that samples ``rst_n`` low complete with SLVERR, read data 0, and change nothing. Their B or R may come while ``rst_n`` is still low.
   * - ``aresetn`` in mid-traffic or during a test
     - The router port and the test are unaffected. AXI transactions in progress are dropped without a response.
   * - ``aresetn`` in mid-handshake
     - A handshake at edge Q is discarded. Whether a write in flight was applied is free.
   * - Both resets together
     - The effects of both.
   * - Router access in the first cycle after ``rst_n``
     - With H the first edge that samples ``rst_n`` high, ready is high from edge H and a request is accepted at edge H+1. It sees no repair, because the repair registers are cleared.
   * - AXI access in the first cycle after ``rst_n``
     - The readies stay low while either reset is sampled low. A transfer offered in the first cycle after the reset ends is accepted after the usual latency of the slave, at the third ``aclk`` edge after its valid is first driven. Registers read their reset values.
   * - AXI access in the first cycle after ``aresetn``
     - As above. The core registers and a running test are unchanged.

Test case files
---------------

The testbench reads the cases that the reference model writes into tests/cases/. Each case NAME has two files for ``$readmemh``, one 32-bit hex word per line and no comments. tests/cases/index.txt lists one case name per line, in the order of the run. tests/cases/spare_row_index.txt lists the cases with faults in spare-row flops in the same way, which only the probe bench can plant.

``NAME.faults.hex`` holds up to 2,048 fault words and then the word 00000000, which ends the list.

.. list-table:: Fault word
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 1
   * - 30
     - stuck value, 0 or 1
   * - 28:24
     - macro, 0 to 15 for subarray macros, 16 for the global column macro, 17 for the local spare rows, 18 for the global spare rows
   * - 23:16
     - row; for macro 17 the subarray s, for macro 18 the slice 8d + 4k + t of global row k of domain d that serves subarray t of the domain
   * - 13:8
     - macro column, 0 to 33 for a subarray macro, 0 to 31 for the global macro and for a bit of a spare row or slice
   * - others
     - 0

A stuck cell reads its stuck value whatever was written. A stuck spare-row bit is a stuck flop output.

``NAME.expect.hex`` holds 76 words, each as the AXI read of that register returns it after the test.

.. list-table:: Expected words
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - bits 3:0 REPAIRABLE[3:0], bits 7:4 OVERFLOW[3:0] (STATUS bits 11:8 and 15:12)
   * - 1 to 16
     - LOCAL_ROW[0..15]
   * - 17 to 32
     - LOCAL_COLUMN[0..15]
   * - 33 to 40
     - GLOBAL_ROW in address order (d, then k)
   * - 41 to 72
     - GLOBAL_COLUMN in address order (d, then j)
   * - 73
     - SPARE_ROW_BAD
   * - 74
     - LOCAL_COLUMN_BAD
   * - 75
     - GLOBAL_COLUMN_BAD

Fails reach a domain's store in march read order, that is the elements up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and the final r0, which runs upward. Within one read the lowest bit comes first, with bit b = 32t + c for subarray t of the domain and column c.

West pin order
--------------

All 1,036 router pins sit on the west edge in the router's order. Byte lanes alternate read and write from lane 0 at the south, with the request and response handshake group at mid-edge. Slots run from south to north, and within a slice the bits are placed low bit first, so bit 8L of a lane is the southern pin of its slot. The table below is generated by ``scripts/pin_order_table.py``, which prints it, and the pin placement script reads it.

====  ==================
Slot  Pins
====  ==================
1     rtr_rdata[7:0]
2     rtr_wdata[7:0]
3     rtr_rdata[15:8]
4     rtr_wdata[15:8]
5     rtr_rdata[23:16]
6     rtr_wdata[23:16]
7     rtr_rdata[31:24]
8     rtr_wdata[31:24]
9     rtr_rdata[39:32]
10    rtr_wdata[39:32]
11    rtr_rdata[47:40]
12    rtr_wdata[47:40]
13    rtr_rdata[55:48]
14    rtr_wdata[55:48]
15    rtr_rdata[63:56]
16    rtr_wdata[63:56]
17    rtr_rdata[71:64]
18    rtr_wdata[71:64]
19    rtr_rdata[79:72]
20    rtr_wdata[79:72]
21    rtr_rdata[87:80]
22    rtr_wdata[87:80]
23    rtr_rdata[95:88]
24    rtr_wdata[95:88]
25    rtr_rdata[103:96]
26    rtr_wdata[103:96]
27    rtr_rdata[111:104]
28    rtr_wdata[111:104]
29    rtr_rdata[119:112]
30    rtr_wdata[119:112]
31    rtr_rdata[127:120]
32    rtr_wdata[127:120]
33    rtr_rdata[135:128]
34    rtr_wdata[135:128]
35    rtr_rdata[143:136]
36    rtr_wdata[143:136]
37    rtr_rdata[151:144]
38    rtr_wdata[151:144]
39    rtr_rdata[159:152]
40    rtr_wdata[159:152]
41    rtr_rdata[167:160]
42    rtr_wdata[167:160]
43    rtr_rdata[175:168]
44    rtr_wdata[175:168]
45    rtr_rdata[183:176]
46    rtr_wdata[183:176]
47    rtr_rdata[191:184]
48    rtr_wdata[191:184]
49    rtr_rdata[199:192]
50    rtr_wdata[199:192]
51    rtr_rdata[207:200]
52    rtr_wdata[207:200]
53    rtr_rdata[215:208]
54    rtr_wdata[215:208]
55    rtr_rdata[223:216]
56    rtr_wdata[223:216]
57    rtr_rdata[231:224]
58    rtr_wdata[231:224]
59    rtr_rdata[239:232]
60    rtr_wdata[239:232]
61    rtr_rdata[247:240]
62    rtr_wdata[247:240]
63    rtr_rdata[255:248]
64    rtr_wdata[255:248]
65    rtr_req_valid
66    rtr_req_ready
67    rtr_req_write
68    rtr_req_addr[7:0]
69    rtr_rsp_valid
70    rtr_rdata[263:256]
71    rtr_wdata[263:256]
72    rtr_rdata[271:264]
73    rtr_wdata[271:264]
74    rtr_rdata[279:272]
75    rtr_wdata[279:272]
76    rtr_rdata[287:280]
77    rtr_wdata[287:280]
78    rtr_rdata[295:288]
79    rtr_wdata[295:288]
80    rtr_rdata[303:296]
81    rtr_wdata[303:296]
82    rtr_rdata[311:304]
83    rtr_wdata[311:304]
84    rtr_rdata[319:312]
85    rtr_wdata[319:312]
86    rtr_rdata[327:320]
87    rtr_wdata[327:320]
88    rtr_rdata[335:328]
89    rtr_wdata[335:328]
90    rtr_rdata[343:336]
91    rtr_wdata[343:336]
92    rtr_rdata[351:344]
93    rtr_wdata[351:344]
94    rtr_rdata[359:352]
95    rtr_wdata[359:352]
96    rtr_rdata[367:360]
97    rtr_wdata[367:360]
98    rtr_rdata[375:368]
99    rtr_wdata[375:368]
100   rtr_rdata[383:376]
101   rtr_wdata[383:376]
102   rtr_rdata[391:384]
103   rtr_wdata[391:384]
104   rtr_rdata[399:392]
105   rtr_wdata[399:392]
106   rtr_rdata[407:400]
107   rtr_wdata[407:400]
108   rtr_rdata[415:408]
109   rtr_wdata[415:408]
110   rtr_rdata[423:416]
111   rtr_wdata[423:416]
112   rtr_rdata[431:424]
113   rtr_wdata[431:424]
114   rtr_rdata[439:432]
115   rtr_wdata[439:432]
116   rtr_rdata[447:440]
117   rtr_wdata[447:440]
118   rtr_rdata[455:448]
119   rtr_wdata[455:448]
120   rtr_rdata[463:456]
121   rtr_wdata[463:456]
122   rtr_rdata[471:464]
123   rtr_wdata[471:464]
124   rtr_rdata[479:472]
125   rtr_wdata[479:472]
126   rtr_rdata[487:480]
127   rtr_wdata[487:480]
128   rtr_rdata[495:488]
129   rtr_wdata[495:488]
130   rtr_rdata[503:496]
131   rtr_wdata[503:496]
132   rtr_rdata[511:504]
133   rtr_wdata[511:504]
====  ==================

East edge
---------

The east edge holds 143 pins. The clocks enter at mid-height beside the global column macro and the AXI slave, so that both clock trees start from one point.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Count
     - Position
   * - clocks and resets
     - ``clk``, ``rst_n``, ``aclk``, ``aresetn``
     - 4
     - mid-height, ``clk`` and ``aclk`` side by side
   * - AXI4-Lite write
     - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - 56
     - beside the clocks, next to the AXI slave
   * - AXI4-Lite read
     - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - 50
     - beside the clocks, next to the AXI slave
   * - scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - along the east edge, outside the AXI group
