  // CLOCKS
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic aclk = 1'b0;
  longint cycle = 0;                 // rising clk edges so far
  longint axi_cycle = 0;             // rising aclk edges so far

  // Both clocks change in one assignment. Two statements would let the clk flops update before aclk rises,
  // and the aclk side would then sample the core's new values.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle++;
      if (!aclk)
        axi_cycle++;
      {clk, aclk} = {1'b1, !aclk};
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // PORTS
  logic                 rst_n = 1'b0;
  logic                 aresetn = 1'b0;
  logic                 rtr_req_valid = 1'b0;
  logic                 rtr_req_ready;
  logic                 rtr_req_write = 1'b0;
  logic [ROW_BITS-1:0]  rtr_req_addr = '0;
  logic [LINE_BITS-1:0] rtr_wdata = '0;
  logic                 rtr_rsp_valid;
  logic [LINE_BITS-1:0] rtr_rdata;
  logic                 axi_awvalid = 1'b0;
  logic                 axi_awready;
  logic [11:0]          axi_awaddr = '0;
  logic                 axi_wvalid = 1'b0;
  logic                 axi_wready;
  logic [31:0]          axi_wdata = '0;
  logic [3:0]           axi_wstrb = '0;
  logic                 axi_bvalid;
  logic                 axi_bready = 1'b0;
  logic [1:0]           axi_bresp;
  logic                 axi_arvalid = 1'b0;
  logic                 axi_arready;
  logic [11:0]          axi_araddr = '0;
  logic                 axi_rvalid;
  logic                 axi_rready = 1'b0;
  logic [31:0]          axi_rdata;
  logic [1:0]           axi_rresp;
  logic                 scan_en = 1'b0;
  logic [15:0]          scan_in = '0;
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

  // ERRORS
  int errors = 0;
  longint checks = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 80)
      $display("ERROR cycle %0d: %s", cycle, text);
    else if (errors == 81)
      $display("ERROR further errors are not printed");
  endfunction

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition)
      fail(text);
  endfunction

  `include "tb/bira_tile_monitor.svh"
  `include "tb/bira_tile_drivers.svh"
  `include "tb/bira_tile_runs_traffic.svh"
  `include "tb/bira_tile_runs_faults.svh"
  `include "tb/bira_tile_runs_resets.svh"
  `include "tb/bira_tile_runs_host.svh"
  `include "tb/bira_tile_runs_domains.svh"
  `include "tb/bira_tile_runs_steering.svh"

  // WATCHDOG
  longint watchdog_cycles = 60000;

  always @(posedge clk) begin
    if (cycle >= watchdog_cycles) begin
      $display("ERROR watchdog: no verdict after %0d cycles", cycle);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // MACRO REGISTER
  task automatic check_macros();
    check(unplaced_macros == 0, $sformatf("%0d macro(s) not identified, e.g. %s", unplaced_macros, unplaced_path));
    for (int macro = 0; macro < MACROS; macro++)
      check(macro_claims[macro] == 1, $sformatf("macro %0d claimed %0d times (%s)", macro, macro_claims[macro], macro_path[macro]));
    if (errors != 0) begin
      $display("BENCH FAIL the fault map cannot be placed");
      $finish;
    end
    $display("macros: 16 subarray macros and the global column macro identified, e.g. macro 13 at %s", macro_path[13]);
  endtask

  task automatic finish_run(string test);
    router_stop();
    clock_cycles(12);
    check(flight.size() == 0, $sformatf("%0d read responses still missing at the end", flight.size()));
    $display("run %s: %0d checks, %0d errors, %0d cycles, %0d lines accepted, %0d read responses compared",
             test, checks, errors, cycle, accepted_lines, compared_reads);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask
