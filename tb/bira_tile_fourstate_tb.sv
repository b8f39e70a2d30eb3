`timescale 1ps / 1ps

module bira_tile_fourstate_tb;
  import bira_pkg::*;

  localparam int HALF_PERIOD_PS = 588;                  // clk at 1,176 ps, aclk at twice that
  localparam int RESET_AXI_CYCLES = 4;
  localparam int IDLE_CYCLES = 16;
  localparam int WAIT_LIMIT = 40;                       // cycles for any handshake or response
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int RESPONSE_LATENCY = 5;
  localparam logic [ROW_BITS-1:0] WRITTEN_LINE = 8'h5A;
  localparam logic [ROW_BITS-1:0] UNWRITTEN_LINE = 8'hC3;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;

  // CLOCKS
  logic   clk = 1'b0;
  logic   aclk = 1'b0;
  longint clock_edge = 0;                               // rising clk edges so far

  // Both clocks change in one assignment. Two statements would let the clk flops update before aclk rises,
  // and the aclk side would then sample the core's new values.
  initial begin
    forever begin
      #HALF_PERIOD_PS;
      clock_edge++;
      {clk, aclk} = {1'b1, ~aclk};
      #HALF_PERIOD_PS;
      clk = 1'b0;
    end
  end

  // PORTS
  // Fields that the interface ignores while their valid is low start unknown and return to unknown after
  // each transfer, so that any use of them in control logic shows up as an unknown output.
  logic                 rst_n = 1'b0;
  logic                 aresetn = 1'b0;
  logic                 rtr_req_valid = 1'b0;
  logic                 rtr_req_ready;
  logic                 rtr_req_write = 1'bx;
  logic [ROW_BITS-1:0]  rtr_req_addr = 'x;
  logic [LINE_BITS-1:0] rtr_wdata = 'x;
  logic                 rtr_rsp_valid;
  logic [LINE_BITS-1:0] rtr_rdata;
  logic                 axi_awvalid = 1'b0;
  logic                 axi_awready;
  logic [11:0]          axi_awaddr = 'x;
  logic                 axi_wvalid = 1'b0;
  logic                 axi_wready;
  logic [31:0]          axi_wdata = 'x;
  logic [3:0]           axi_wstrb = 'x;
  logic                 axi_bvalid;
  logic                 axi_bready = 1'b0;
  logic [1:0]           axi_bresp;
  logic                 axi_arvalid = 1'b0;
  logic                 axi_arready;
  logic [11:0]          axi_araddr = 'x;
  logic                 axi_rvalid;
  logic                 axi_rready = 1'b0;
  logic [31:0]          axi_rdata;
  logic [1:0]           axi_rresp;
  logic                 scan_en = 1'b0;
  logic [15:0]          scan_in = 'x;                   // read only by the stitched chains
  logic [15:0]          scan_out;

  bira_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .rtr_req_valid (rtr_req_valid),
    .rtr_req_ready (rtr_req_ready),
    .rtr_req_write (rtr_req_write),
    .rtr_req_addr  (rtr_req_addr),
    .rtr_wdata     (rtr_wdata),
    .rtr_rsp_valid (rtr_rsp_valid),
    .rtr_rdata     (rtr_rdata),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // FAILURE
  logic   checking = 1'b0;                              // both resets have acted
  longint checked_cycles = 0;

  task fail(input string message);
    $display("FOURSTATE FAIL: %s (clk edge %0d, %0t ps)", message, clock_edge, $time);
    $fatal(1, "four-state check failed");
  endtask

  task automatic expect_known(input logic [LINE_BITS-1:0] value, input string name);
    if ($isunknown(value))
      fail($sformatf("%s is unknown", name));
  endtask

  initial begin
    #(2 * HALF_PERIOD_PS * WATCHDOG_CYCLES);
    fail("watchdog expired");
  end

  // OUTPUT MONITOR
  // Outputs are flops, so the falling edge sees what the next rising edge will present.
  localparam int RESPONSES_KEPT = 4;

  longint               response_edge [RESPONSES_KEPT];
  logic [LINE_BITS-1:0] response_line [RESPONSES_KEPT];
  int                   responses = 0;

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      expect_known(rtr_req_ready, "rtr_req_ready");
      expect_known(rtr_rsp_valid, "rtr_rsp_valid");
      expect_known(axi_awready, "axi_awready");
      expect_known(axi_wready, "axi_wready");
      expect_known(axi_bvalid, "axi_bvalid");
      expect_known(axi_arready, "axi_arready");
      expect_known(axi_rvalid, "axi_rvalid");
      expect_known(scan_out, "scan_out");
      if (axi_bvalid)
        expect_known(axi_bresp, "axi_bresp with axi_bvalid high");
      if (axi_rvalid)
        expect_known(axi_rresp, "axi_rresp with axi_rvalid high");
      if (rtr_rsp_valid) begin
        if (responses < RESPONSES_KEPT) begin
          response_edge[responses] = clock_edge;
          response_line[responses] = rtr_rdata;
        end
        responses++;
      end
    end
  end

  // AXI
  // AXI inputs change at the falling clk edge inside the high phase of aclk, half a clk cycle away from
  // every clock edge.
  task automatic axi_step();
    @(posedge aclk);
    @(negedge clk);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    waited = 0;
    while (axi_arready !== 1'b1) begin
      axi_step();
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("read of %03h never accepted", address));
    end
    axi_step();
    axi_arvalid = 1'b0;
    axi_araddr = 'x;

    axi_rready = 1'b1;
    waited = 0;
    while (axi_rvalid !== 1'b1) begin
      axi_step();
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("read of %03h never answered", address));
    end
    data = axi_rdata;
    response = axi_rresp;
    axi_step();
    axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    int   waited;
    logic address_taken;
    logic data_taken;
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = 1'b1;
    waited = 0;
    while (axi_awvalid || axi_wvalid) begin
      address_taken = axi_awvalid && axi_awready === 1'b1;
      data_taken = axi_wvalid && axi_wready === 1'b1;
      axi_step();
      if (address_taken) begin
        axi_awvalid = 1'b0;
        axi_awaddr = 'x;
      end
      if (data_taken) begin
        axi_wvalid = 1'b0;
        axi_wdata = 'x;
        axi_wstrb = 'x;
      end
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("write of %03h never accepted", address));
    end

    axi_bready = 1'b1;
    waited = 0;
    while (axi_bvalid !== 1'b1) begin
      axi_step();
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("write of %03h never answered", address));
    end
    response = axi_bresp;
    axi_step();
    axi_bready = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    expect_known(data, $sformatf("axi_rdata of %s", register_name(address)));
    if (response !== RESPONSE_OKAY)
      fail($sformatf("read of %s answered %b", register_name(address), response));
  endtask

  // ROUTER
  // Called at a falling clk edge; returns at the falling edge after the edge that accepted the request.
  task automatic router_send(input logic write, input logic [ROW_BITS-1:0] address, input logic [LINE_BITS-1:0] data,
                             output longint accepted_edge);
    int waited;
    rtr_req_valid = 1'b1;
    rtr_req_write = write;
    rtr_req_addr = address;
    rtr_wdata = data;
    waited = 0;
    while (rtr_req_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("router request for line %02h never accepted", address));
    end
    @(negedge clk);
    accepted_edge = clock_edge;
    rtr_req_valid = 1'b0;
    rtr_req_write = 1'bx;
    rtr_req_addr = 'x;
    rtr_wdata = 'x;
  endtask

  // Checks that response number index answers the read accepted at accepted_edge exactly on time.
  task automatic router_response(input int index, input longint accepted_edge, input logic [ROW_BITS-1:0] address,
                                 output logic [LINE_BITS-1:0] line);
    if (responses <= index)
      fail($sformatf("read of line %02h never answered", address));
    if (response_edge[index] != accepted_edge + RESPONSE_LATENCY)
      fail($sformatf("read of line %02h answered %0d edges after acceptance", address,
                     response_edge[index] - accepted_edge));
    line = response_line[index];
  endtask

  function automatic logic [LINE_BITS-1:0] line_pattern(input logic [ROW_BITS-1:0] address);
    logic [LINE_BITS-1:0] line;
    for (int word = 0; word < LINE_BITS / 32; word++)
      line[32*word +: 32] = 32'h9E37_79B9 * (word + 1) ^ {24'd0, address};
    return line;
  endfunction

  // SEQUENCE
  function automatic logic mapped(input logic [11:0] address);
    return address <= 12'h018 || (address >= 12'h100 && address <= 12'h19C) || (address >= 12'h1C0 && address <= 12'h23C);
  endfunction

  initial begin
    logic [1:0]           response;
    logic [31:0]          data;
    int                   registers;
    logic [LINE_BITS-1:0] line;
    longint               write_edge;
    longint               read_edge;
    longint               unwritten_edge;

    // RESET
    // Both resets are low from the start. Every control output must be known once each reset has been
    // sampled at two aclk edges, and stay known from then on.
    repeat (2) @(posedge aclk);
    @(negedge clk);
    checking = 1'b1;
    repeat (RESET_AXI_CYCLES - 2) axi_step();
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("reset released at clk edge %0d, outputs known for %0d cycles", clock_edge, checked_cycles);

    // REGISTER READS
    // Every mapped register, the repair registers included, reads a known reset value.
    registers = 0;
    for (int address = 0; address <= 'h23C; address += 4) begin
      if (mapped(12'(address))) begin
        expect_register(12'(address), data);
        registers++;
        if (address == 'h004 || address == 'h00C)
          $display("%s reads %08h", register_name(12'(address)), data);
      end
    end
    $display("%0d mapped registers read OKAY with known data", registers);

    // CTRL WRITE
    // Writing zero to CTRL changes nothing, but it runs the write handshake through the core.
    axi_write(12'h000, 32'd0, 4'b0001, response);
    if (response !== RESPONSE_OKAY)
      fail($sformatf("write of CTRL answered %b", response));
    $display("CTRL written with 00000000, response %b", response);

    // ROUTER WRITE AND READS
    // The line never written reads unknown data from the macros, but its response valid must be known.
    @(negedge clk);
    router_send(1'b1, WRITTEN_LINE, line_pattern(WRITTEN_LINE), write_edge);
    router_send(1'b0, WRITTEN_LINE, 'x, read_edge);
    router_send(1'b0, UNWRITTEN_LINE, 'x, unwritten_edge);
    repeat (RESPONSE_LATENCY + 2) @(negedge clk);
    if (responses != 2)
      fail($sformatf("%0d router responses for two reads", responses));

    router_response(0, read_edge, WRITTEN_LINE, line);
    expect_known(line, $sformatf("rtr_rdata of line %02h", WRITTEN_LINE));
    if (line !== line_pattern(WRITTEN_LINE))
      fail($sformatf("line %02h read back %h", WRITTEN_LINE, line));
    $display("router line %02h written at clk edge %0d, read back at T0+%0d", WRITTEN_LINE, write_edge,
             RESPONSE_LATENCY);

    router_response(1, unwritten_edge, UNWRITTEN_LINE, line);
    $display("router line %02h never written, answered at T0+%0d with %0d of %0d data bits known", UNWRITTEN_LINE,
             RESPONSE_LATENCY, LINE_BITS - count_unknown(line), LINE_BITS);

    // STATUS AFTER TRAFFIC
    repeat (IDLE_CYCLES) @(negedge clk);
    expect_register(12'h004, data);
    $display("STATUS reads %08h after the router traffic", data);
    if (responses != 2)
      fail($sformatf("%0d router responses for two reads", responses));

    $display("FOURSTATE PASS: no control output unknown in %0d clk cycles from the reset", checked_cycles);
    $finish;
  end

  function automatic string register_name(input logic [11:0] address);
    case (address)
      12'h000: return "CTRL";
      12'h004: return "STATUS";
      12'h008: return "TEST_CYCLES";
      12'h00C: return "REVISION";
      12'h010: return "SPARE_ROW_BAD";
      12'h014: return "LOCAL_COLUMN_BAD";
      12'h018: return "GLOBAL_COLUMN_BAD";
      default: ;
    endcase
    if (address < 12'h140)
      return $sformatf("LOCAL_ROW[%0d]", (address - 12'h100) / 4);
    if (address < 12'h180)
      return $sformatf("LOCAL_COLUMN[%0d]", (address - 12'h140) / 4);
    if (address < 12'h1C0)
      return $sformatf("GLOBAL_ROW[%0d][%0d]", (address - 12'h180) / 8, (address - 12'h180) % 8 / 4);
    return $sformatf("GLOBAL_COLUMN[%0d][%0d]", (address - 12'h1C0) / 32, (address - 12'h1C0) % 32 / 4);
  endfunction

  function automatic int count_unknown(input logic [LINE_BITS-1:0] line);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < LINE_BITS; bit_index++)
      if ($isunknown(line[bit_index]))
        count++;
    return count;
  endfunction

endmodule

// CELL AND MACRO MODELS
// The kit's latch-based clock gate. An enable that is unknown at a rising clock edge after the reset
// would clock its flops with an unknown edge, so it fails the check.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open;

  always @*
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;

  always @(posedge CLK)
    if (bira_tile_fourstate_tb.checking && $isunknown(open))
      bira_tile_fourstate_tb.fail($sformatf("%m: clock gate enable unknown"));

endmodule

// The macros as the kit models them, with writes that replace the word. The bench's fault-injecting models
// rest on a package that Icarus cannot read. The kit's model wipes the whole array on an unknown enable,
// write or address; here that fails the check.
module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [33:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [33:0] memory [256];

  always @(posedge clk) begin
    if (bira_tile_fourstate_tb.checking && ($isunknown(ce_in) || ce_in && $isunknown({we_in, addr_in})))
      bira_tile_fourstate_tb.fail($sformatf("%m: enable %b, write %b, address %h", ce_in, we_in, addr_in));
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];

  always @(posedge clk) begin
    if (bira_tile_fourstate_tb.checking && ($isunknown(ce_in) || ce_in && $isunknown({we_in, addr_in})))
      bira_tile_fourstate_tb.fail($sformatf("%m: enable %b, write %b, address %h", ce_in, we_in, addr_in));
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
