`timescale 1ns / 1ps

module bira_tile_scan_tb;
  `include "scan_chains.svh"

  localparam int SHIFTS = 2 * LONGEST + 64;

  // CLOCK AND PORTS
  // Both clocks take the 100 MHz shift clock, since the chains never mix them.
  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clock = ~clock;

  bira_tile dut (
    .clk           (clock),
    .rst_n         (1'b1),
    .aclk          (clock),
    .aresetn       (1'b1),
    .rtr_req_valid (1'b0),
    .rtr_req_ready (),
    .rtr_req_write (1'b0),
    .rtr_req_addr  (8'h00),
    .rtr_wdata     (512'h0),
    .rtr_rsp_valid (),
    .rtr_rdata     (),
    .axi_awvalid   (1'b0),
    .axi_awready   (),
    .axi_awaddr    (12'h000),
    .axi_wvalid    (1'b0),
    .axi_wready    (),
    .axi_wdata     (32'h0),
    .axi_wstrb     (4'h0),
    .axi_bvalid    (),
    .axi_bready    (1'b0),
    .axi_bresp     (),
    .axi_arvalid   (1'b0),
    .axi_arready   (),
    .axi_araddr    (12'h000),
    .axi_rvalid    (),
    .axi_rready    (1'b0),
    .axi_rdata     (),
    .axi_rresp     (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT AND COMPARE
  // Every stage inverts, so stage k holds the bit sent k shifts ago inverted k + 1 times, and scan_out
  // holds the bit sent length - 1 shifts ago inverted length times. Each chain gets its own pattern, so
  // a crossed chain shows too.
  logic [30:0] pattern [CHAINS];
  logic [SHIFTS-1:0] sent [CHAINS];
  int port_mismatches [CHAINS];
  int first_port_mismatch [CHAINS];
  int stage_mismatches [CHAINS];
  int first_stage_mismatch [CHAINS];

  initial begin
    int failed;
    int last;
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 31'h5A5A_0001 + 31'(chain) * 31'h0101_3579;
      port_mismatches[chain] = 0;
      first_port_mismatch[chain] = -1;
      stage_mismatches[chain] = 0;
      first_stage_mismatch[chain] = LONGEST;
    end

    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = {pattern[chain][29:0], pattern[chain][30] ^ pattern[chain][27]};
        scan_in[chain] = pattern[chain][0];
        sent[chain][shift] = pattern[chain][0];
      end

      @(posedge clock);
      @(negedge clock);

      for (int chain = 0; chain < CHAINS; chain++) begin
        last = LENGTH[chain] - 1;
        if (shift >= last) begin
          expected = sent[chain][shift - last] ^ LENGTH[chain][0];
          if (scan_out[chain] !== expected) begin
            if (port_mismatches[chain] == 0)
              first_port_mismatch[chain] = shift;
            port_mismatches[chain]++;
          end
        end
        for (int index = 0; index <= last && index <= shift; index++) begin
          expected = sent[chain][shift - index] ^ !index[0];
          if (stage[chain][index] !== expected) begin
            stage_mismatches[chain]++;
            if (index < first_stage_mismatch[chain])
              first_stage_mismatch[chain] = index;
          end
        end
      end
    end

    // SUMMARY
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (port_mismatches[chain] == 0 && stage_mismatches[chain] == 0) begin
        $display("chain %2d: %4d stages, %4d shifts, scan_out and every stage match: PASS",
                 chain, LENGTH[chain], SHIFTS);
      end
      else if (stage_mismatches[chain] == 0) begin
        failed++;
        $display("chain %2d: %4d stages, %4d shifts, %4d scan_out mismatches from shift %0d, every stage matches: FAIL",
                 chain, LENGTH[chain], SHIFTS, port_mismatches[chain], first_port_mismatch[chain]);
      end
      else begin
        failed++;
        $display("chain %2d: %4d stages, %4d shifts, %4d scan_out mismatches, %0d stage mismatches from stage %0d: FAIL",
                 chain, LENGTH[chain], SHIFTS, port_mismatches[chain], stage_mismatches[chain],
                 first_stage_mismatch[chain]);
      end
    end
    if (failed != 0)
      $fatal(1, "scan shift: %0d of %0d chains fail", failed, CHAINS);
    $display("scan shift: all %0d chains pass", CHAINS);
    $finish;
  end

endmodule
